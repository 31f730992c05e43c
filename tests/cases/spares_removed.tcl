# ============================================================================
# spares_removed.tcl : most spare clusters deleted
# ============================================================================
# Expected failure: spare share
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_} [$inst getName] -> cluster] && [scan $cluster %d] >= 4} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "$removed spare cells deleted outside clusters c00 to c03"
