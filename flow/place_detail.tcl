# ============================================================================
# place_detail.tcl : legal placement and placed timing
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_stage

detailed_placement
mirror_cells
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place

# ----------------------------------------------------------------------------
# Static drop estimate
# ----------------------------------------------------------------------------
# Fed from the top straps (M6 in the partition, M9 at the top) with the
# timer's default activity. The figure is an estimate until a workload gives
# power.
set supply [dict get $corner_supply slow]
foreach {layer resistance} $supply_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
sta::redirect_file_begin $report_dir/3_place_power.rpt
report_power -digits 4
sta::redirect_file_end
analyze_power_grid -net VDD -source_type STRAPS -corner slow
analyze_power_grid -net VSS -source_type STRAPS -corner slow

save_stage
