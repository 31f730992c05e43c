# ============================================================================
# route_detail.tcl : detailed routing, antenna check and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set stage_corners $stage_corners_late
set ::clock_tree_built 1
load_stage
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Global routing stores its guides in the database, so the router reads them
# from the saved stage.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

check_antennas -report_file $report_dir/5_2_route_antenna.rpt

# Saved ahead of extraction, which drops the router's patches
save_stage

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The extractor's own annotation reaches no corner of a two-corner session,
# which left 22,074 drivers without parasitics and setup 146 ps too good. The
# SPEF is written and read back once for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
foreach corner $stage_corners {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
sta::redirect_file_begin $report_dir/5_2_route_annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
puts [exec head -n 2 $report_dir/5_2_route_annotation.rpt]

report_stage 5_2_route
report_corners 5_2_route
