# ============================================================================
# views.tcl : partition timing view of one corner
# ============================================================================
# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.

source $::env(FLOW_DIR)/load.tcl
set corner $::env(VIEW_CORNER)
set stage_corners [list $corner]
read_libraries
read_db $::env(IN_DB)

set ::timing_views 1
set ::clock_tree_built 1
source $kit_dir/setRC.tcl
read_sdc constraints/$top_module.func.sdc
read_spef -corner $corner $::env(SPEF)
set_propagated_clock [all_clocks]

report_checks -path_delay min_max -digits 1
write_timing_model -library_name ${top_module}_$corner -scene $corner $::env(OUT_DB)
