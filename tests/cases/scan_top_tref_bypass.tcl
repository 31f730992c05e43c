# ============================================================================
# scan_top_tref_bypass.tcl : one tref_clk flop skipped in chain 4
# ============================================================================
# Expected failure: scan shift through every chain
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match *strobe_capture* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set previous ""
  foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set previous [$iterm getInst]
    }
  }
  if {$previous ne ""} {
    puts "scan input of [$inst getName] moved past [$previous getName]"
    [$inst findITerm SI] connect [[$previous findITerm SI] getNet]
    break
  }
}
