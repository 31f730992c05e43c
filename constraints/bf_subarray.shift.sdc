# ============================================================================
# bf_subarray.shift.sdc : subarray partition, scan shift mode
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 10000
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Shift mode holds the test enable high, so every scan flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The same 45% share of the 10 ns shift period on every port.
source /opt/signoff/sdc.tcl
set outside   [at_mean_arrival clk]
set top_share [expr {round(0.45 * $period)}]

set inputs [get_ports {rst_n bc_valid bc_commit bc_cfg bc_data[*] spare_in[*] scan_in[*]}]
set_input_delay {*}$outside -max $top_share $inputs
set_input_delay {*}$outside -min 0          $inputs

set outputs [get_ports {sa_valid sa_data[*] spare_out[*] scan_out[*]}]
set_output_delay {*}$outside -max $top_share $outputs
set_output_delay {*}$outside -min 0          $outputs
