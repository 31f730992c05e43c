# ============================================================================
# treherne_bf.shift.sdc : beamformer top level, scan shift mode
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set period 10000
create_clock -name clk      -period $period [get_ports clk]
create_clock -name tref_clk -period $period [get_ports tref_clk]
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Shift mode holds the test enable high, so every scan flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tref [at_mean_arrival tref_clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port takes 45% of the 10 ns shift period on its own clock.
set share [expr {round(0.45 * $period)}]

set core_inputs [get_ports {in_valid in_data[*] status_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -max $share $core_inputs
set_input_delay {*}$core -min 0      $core_inputs

set core_outputs [get_ports {status_valid status_data[*] out_valid[*] out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -max $share $core_outputs
set_output_delay {*}$core -min 0      $core_outputs

set tref_in [get_ports {tref_strobe scan_in[4]}]
set_input_delay  {*}$tref -max $share $tref_in
set_input_delay  {*}$tref -min 0      $tref_in
set_output_delay {*}$tref -max $share [get_ports {scan_out[4]}]
set_output_delay {*}$tref -min 0      [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# Resets and the strobe crossing
# ----------------------------------------------------------------------------
# Both resets are asynchronous at their pins and enter a synchronizer on
# their own clock, and tref_rst_n also clears the strobe capture registers
# directly. Their paths are bounded by one shift period and have no hold
# check, so the crossing stays timed.
set async_resets [get_ports {rst_n tref_rst_n}]
set_max_delay $period -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# The captured strobe level crosses from tref_clk to clk through a
# three-stage synchronizer. Its path is bounded by one shift period and has
# no hold check.
set_max_delay $period -ignore_clock_latency -from [get_clocks tref_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tref_clk] -to [get_clocks clk]
