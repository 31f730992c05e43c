# ============================================================================
# spares_untied.tcl : one spare tie cell cut from its loads
# ============================================================================
# Expected failure: every spare input tied
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match TIELO* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm L]
    puts "tie [$inst getName] cut from [llength [[$iterm getNet] getITerms]] pins"
    $inst setDoNotTouch 0
    $iterm disconnect
    break
  }
}
