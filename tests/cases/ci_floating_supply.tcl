# ============================================================================
# ci_floating_supply.tcl : one register with its VDD pin left open
# ============================================================================
# Expected failure: every supply pin is on its supply net
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
