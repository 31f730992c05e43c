# ============================================================================
# floorplan_pin_layer.tcl : partition settings with signal pins on M4
# ============================================================================
# Expected failure: settings hold the targets
source flow/settings/bf_subarray.tcl
set pin_layer M4
