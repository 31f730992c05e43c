# ============================================================================
# spares_unclocked.tcl : one spare flop with a floating clock pin
# ============================================================================
# Expected failure: spare flops clocked by
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [regexp {^S?DF} [[$inst getMaster] getName]]} {
    puts "clock pin of [$inst getName] left floating"
    [$inst findITerm CLK] disconnect
    break
  }
}
