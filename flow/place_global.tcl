# ============================================================================
# place_global.tcl : timing-driven global placement and final pin order
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_stage

# At the partition, a first pass without the pins finds where the logic
# wants to sit. The pins are then ordered along their edges by it, and the
# final pass follows them. The top's pins keep the floorplan's order.
if {$pins_follow_placement} {
  global_placement -skip_io -density $place_density
  place_edge_pins
}

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage 3_1_place_global

save_stage
