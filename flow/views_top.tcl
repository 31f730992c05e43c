# ============================================================================
# views_top.tcl : top level timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set corner $::env(VIEW_CORNER)
set stage_corners [list $corner]

# Partition views of the revision that the top holds
if {[info exists ::env(PARTITION_DIR)] && $::env(PARTITION_DIR) ne ""} {
  set partition_views {}
  foreach view_corner {slow typical fast} {
    dict set partition_views $view_corner $::env(PARTITION_DIR)/${partition}_$view_corner.lib
  }
}
read_libraries
read_db $::env(IN_DB)

# The SDC is the functional one with the clock ports left ideal, written by
# make, because a model with the clock driver's delay in every arc would
# count it twice under the chip's own tree.
set ::timing_views 1
set ::clock_tree_built 1
source $kit_dir/setRC.tcl
read_sdc $::env(VIEW_SDC)
read_spef -corner $corner $::env(SPEF)
set_propagated_clock [all_clocks]

report_checks -path_delay min_max -digits 1
write_timing_model -library_name ${top_module}_$corner -scene $corner $::env(OUT_DB)
