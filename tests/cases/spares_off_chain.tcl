# ============================================================================
# spares_off_chain.tcl : one spare flop taken off its scan chain
# ============================================================================
# Expected failure: spare flops on the scan chains
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    puts "scan input of [$inst getName] left floating"
    [$inst findITerm SI] disconnect
    break
  }
}
