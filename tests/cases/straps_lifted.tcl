# ============================================================================
# straps_lifted.tcl : one spine VSS strap lifted off the lower rail
# ============================================================================
# Expected failure: VSS straps joined to the outer rails
set block [ord::get_db_block]
set tops    {}
set bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tops    [[$inst getBBox] yMax]
    lappend bottoms [[$inst getBBox] yMin]
  }
}
set spine_bottom [tcl::mathfunc::min {*}$tops]
set spine_top    [tcl::mathfunc::max {*}$bottoms]

# The strap nearest the die's centre line has its lower end moved up by four
# rows, past its own rail.
set lift   [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set chosen ""
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"
        && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre)}]
      if {$chosen eq "" || $distance < $best} {
        set chosen [list $wire $box]
        set best   $distance
      }
    }
  }
}
lassign $chosen wire box
set lifted [list [$box xMin] [expr {[$box yMin] + $lift}] [$box xMax] [$box yMax]]
set layer  [$box getTechLayer]
odb::dbSBox_destroy $box
odb::dbSBox_create $wire $layer {*}$lifted STRIPE
puts "lifted the VSS strap at $lifted"
