# ============================================================================
# respin_cell_moved.tcl : one spare gate moved by a site
# ============================================================================
# Expected failure: no cell added or moved
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_nand2_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setDoNotTouch 0
    $inst setLocation [expr {$x + 54}] $y
    puts "moved [$inst getName]"
    break
  }
}
