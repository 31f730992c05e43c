# ============================================================================
# bf_subarray.func.sdc : subarray partition, functional mode
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 941
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the cells' derate.
set sram_masters [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late  1.10 -cell_delay $sram_masters

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
# A BUFx4 stands for the top's repeater in front of every input, the clock
# too, and 10 fF for the top's wire of about 50 um and one repeater input
# behind every output. The timing views leave the clock port ideal, because
# the model would count the clock driver's delay into every arc, while the
# top drives the pin from its own tree.
if {[info exists ::timing_views]} {
  set driven_inputs [all_inputs -no_clocks]
} else {
  set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Functional mode holds the test enable low, so scan muxes and the clock
# gates' test inputs stay static.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every partition port meets a top register within one period. Each level
# takes 45% of it (423 ps), and the remaining 10% (94 ps) covers the 28 ps
# setup uncertainty and the clock skew between the two registers.
source /opt/signoff/sdc.tcl
set outside   [at_mean_arrival clk]
set top_share [expr {round(0.45 * $period)}]

# Broadcast, reset and spares from the top's spine registers
set from_top [get_ports {rst_n bc_valid bc_commit bc_cfg bc_data[*] spare_in[*]}]
set_input_delay {*}$outside -max $top_share $from_top
set_input_delay {*}$outside -min 0          $from_top

# Subarray output and spares to the top's strip registers
set to_top [get_ports {sa_valid sa_data[*] spare_out[*]}]
set_output_delay {*}$outside -max $top_share $to_top
set_output_delay {*}$outside -min 0          $to_top

# Scan ports, budgeted alike so that the flow times them with scan_en free
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $top_share $scan_inputs
set_input_delay {*}$outside -min 0          $scan_inputs
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0          [get_ports {scan_out[*]}]
