# ============================================================================
# floorplan_slvt_share.tcl : partition with 40% of its cells swapped to SLVT
# ============================================================================
# Expected failure: SLVT share
source flow/settings/bf_subarray.tcl

proc fault_after_read {} {
  set db    [ord::get_db]
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base] || [incr index] % 5 >= 2} {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
