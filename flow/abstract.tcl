# ============================================================================
# abstract.tcl : partition abstract for the top floorplan
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $::env(IN_DB)

# The abstract keeps the partition's own shapes. With every layer blocked
# whole, the detailed router found no access point for the bc_cfg pin
# (DRT-0073) in any copy. The top keeps its wires off the partition by
# routing blockages of its own.
write_abstract_lef $::env(OUT_DB)
