# ============================================================================
# ci_macro_r90.tcl : delay-line SRAM turned to R90
# ============================================================================
# Expected failure: macros are fixed
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
  }
}
