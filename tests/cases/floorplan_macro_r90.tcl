# ============================================================================
# floorplan_macro_r90.tcl : partition settings with the codebook in R90
# ============================================================================
# Expected failure: settings hold the targets
source flow/settings/bf_subarray.tcl
dict set macro_plan fakeram_256x128 orient R90
lappend macro_orientations R90
