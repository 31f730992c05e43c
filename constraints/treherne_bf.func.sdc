# ============================================================================
# treherne_bf.func.sdc : beamformer top level, functional mode
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set period      941
set tref_period 8138
create_clock -name clk      -period $period      [get_ports clk]
create_clock -name tref_clk -period $tref_period [get_ports tref_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
# A BUFx4 stands for the neighbour's output stage at every input, the clocks
# too, and 10 fF for a short wire and one repeater input at every output.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Functional mode holds the test enable low, so scan muxes and the clock
# gates' test inputs stay static.
set_case_analysis 0 [get_ports scan_en]

# Port budgets count from the mean clock arrival at the port registers. The
# project's flat timing script sets outside_latency instead, and times the
# ports against a clock that reaches the neighbours' registers that late, as
# their trees are built to 595 ps.
source /opt/signoff/sdc.tcl
if {[info exists ::outside_latency]} {
  create_clock -name clk_outside -period $period
  set_clock_latency $::outside_latency [get_clocks clk_outside]
  set_clock_uncertainty -setup 28 [get_clocks clk_outside]
  set_clock_uncertainty -hold  8  [get_clocks clk_outside]
  set core {-clock clk_outside}
} else {
  set core [at_mean_arrival clk]
}
set tref [at_mean_arrival tref_clk]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------
# Ingress from the abutting channelizer
set ingress [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -max 380 $ingress
set_input_delay {*}$core -min 0   $ingress

# Status link
set_input_delay  {*}$core -max 420 [get_ports status_ready]
set_input_delay  {*}$core -min 0   [get_ports status_ready]
set status_out [get_ports {status_valid status_data[*]}]
set_output_delay {*}$core -max 420 $status_out
set_output_delay {*}$core -min 0   $status_out

# Subarray outputs to the DAC interface across the die
set outputs [get_ports {out_valid[*] out_data[*]}]
set_output_delay {*}$core -max 470 $outputs
set_output_delay {*}$core -min 0   $outputs

# Scan ports on the core chains take 45% of the period, as the partition's
# ports do.
set scan_share [expr {round(0.45 * $period)}]
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$core -max $scan_share $core_scan_in
set_input_delay  {*}$core -min 0           $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -max $scan_share $core_scan_out
set_output_delay {*}$core -min 0           $core_scan_out

# ----------------------------------------------------------------------------
# Timing reference interfaces
# ----------------------------------------------------------------------------
# The timing unit launches the strobe on tref_clk and takes 45% of its
# period, as do the tref_clk scan ports.
set tref_share [expr {round(0.45 * $tref_period)}]
set tref_in [get_ports {tref_strobe scan_in[4]}]
set_input_delay  {*}$tref -max $tref_share $tref_in
set_input_delay  {*}$tref -min 0           $tref_in
set_output_delay {*}$tref -max $tref_share [get_ports {scan_out[4]}]
set_output_delay {*}$tref -min 0           [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# Resets and the strobe crossing
# ----------------------------------------------------------------------------
# Both resets are asynchronous at their pins and enter a synchronizer on
# their own clock, and tref_rst_n also clears the strobe capture registers
# directly. Their paths are bounded by one core period and have no hold
# check, so the crossing stays timed.
set async_resets [get_ports {rst_n tref_rst_n}]
set_max_delay $period -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# The captured strobe level is the only signal from tref_clk to clk and
# enters a three-stage synchronizer. Its path is bounded by one core period
# and has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_clocks tref_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tref_clk] -to [get_clocks clk]
