# ============================================================================
# respin_spares_over.tcl : 31 more spare gates wired to a logic net
# ============================================================================
# Expected failure: fault case: 33 spare cells taken
set block [ord::get_db_block]
set source [$block findNet saturation_event]
set count 0
foreach inst [$block getInsts] {
  if {$count == 31 || ![regexp {^spare_c\d+_(nand2|nor2|and2|or2)_} [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm A]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $source
  incr count
}
puts "$count spare gates wired to [$source getName]"
