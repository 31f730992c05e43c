# ============================================================================
# scan_bypassed_flop.tcl : one scan flop skipped in its chain
# ============================================================================
# Expected failure: scan shift through every chain
set block [ord::get_db_block]
set flops [lsort [lmap inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  $inst getName
}]]
foreach name [lrange $flops 100 end] {
  set victim [$block findInst $name]
  set previous ""
  foreach iterm [[[$victim findITerm SI] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set previous [$iterm getInst]
    }
  }
  if {$previous ne ""} {
    puts "scan input of $name moved past [$previous getName]"
    [$victim findITerm SI] connect [[$previous findITerm SI] getNet]
    break
  }
}
