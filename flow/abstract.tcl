# ============================================================================
# abstract.tcl : partition abstract for the top floorplan
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $::env(IN_DB)

# Every layer that holds a shape is blocked whole, so that the top routes
# over the partition on M7 only.
write_abstract_lef -bloat_occupied_layers $::env(OUT_DB)
