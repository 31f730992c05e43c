# ============================================================================
# check_straps.tcl : spine straps joined to the outer rails
# ============================================================================
# Run in openroad with DB (a top database from the power grid stage on).
# FAULT may name a case from tests/cases, applied to the database first.

set db_file     $::env(DB)
set strap_layer M5
set supply_nets {VDD VSS}
set failures 0

read_db $db_file
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "applying fault case $::env(FAULT)"
  source $::env(FAULT)
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# ----------------------------------------------------------------------------
# Rows and spine
# ----------------------------------------------------------------------------
# Partitions are the block instances, in two rows by their lower edge.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
if {[dict size $rows] != 2} {
  fail "partitions stand in [dict size $rows] rows, not 2"
  puts "RESULT FAIL ($failures checks)"
  exit 1
}
set lower_row [dict get $rows [lindex [lsort -integer [dict keys $rows]] 0]]
set upper_row [dict get $rows [lindex [lsort -integer [dict keys $rows]] 1]]

set spine_bottom [tcl::mathfunc::max {*}[lmap inst $lower_row {[$inst getBBox] yMax}]]
set spine_top    [tcl::mathfunc::min {*}[lmap inst $upper_row {[$inst getBBox] yMin}]]
foreach name {lower upper} {
  foreach inst [set ${name}_row] {
    set box [$inst getBBox]
    puts [format "%-6s %-16s %-3s %10s %10s %10s %10s" $name [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
puts "spine from [um $spine_bottom] to [um $spine_top] um"
if {$spine_top <= $spine_bottom} {
  fail "the rows overlap"
}

# ----------------------------------------------------------------------------
# Shapes by net
# ----------------------------------------------------------------------------
# Rails are the followpins on their highest layer. Vias are kept with their
# bottom layer, and straps are the strap layer's stripes.
proc net_shapes {net} {
  global strap_layer
  set rails {}
  set straps {}
  set vias {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lappend vias [list [[$via getBottomLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set layer [$box getTechLayer]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend rails [$layer getRoutingLevel] $shape
      } elseif {[$layer getName] eq $strap_layer && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps $shape
      }
    }
  }
  if {![dict size $rails]} {
    return [list {} {} $straps $vias]
  }
  set level [tcl::mathfunc::max {*}[dict keys $rails]]
  return [list $level [dict get $rails $level] $straps $vias]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# A strap and a rail are joined when the strap crosses the whole rail and a
# via stands on every layer between them within the crossing.
proc joined {strap rail rail_level strap_level vias} {
  lassign $strap sx0 sy0 sx1 sy1
  lassign $rail rx0 ry0 rx1 ry1
  if {$sy0 > $ry0 || $sy1 < $ry1 || $sx0 < $rx0 || $sx1 > $rx1} {
    return 0
  }
  set crossing [list $sx0 $ry0 $sx1 $ry1]
  for {set level $rail_level} {$level < $strap_level} {incr level} {
    set layer [[[ord::get_db_tech] findRoutingLayer $level] getName]
    set found 0
    foreach via $vias {
      if {[lindex $via 0] eq $layer && [overlaps [lrange $via 1 end] $crossing]} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Straps against rails
# ----------------------------------------------------------------------------
set strap_level [[$tech findLayer $strap_layer] getRoutingLevel]
foreach net_name $supply_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "$net_name: no such net"
    continue
  }
  lassign [net_shapes $net] rail_level rails straps vias
  if {$rail_level eq ""} {
    fail "$net_name: no followpin rails"
    continue
  }
  set rail_layer [[$tech findRoutingLayer $rail_level] getName]

  # Straps crossing the spine, pieces at one x merged
  set columns {}
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$y0 < $spine_top && $y1 > $spine_bottom} {
      dict lappend columns "$x0 $x1" $strap
    }
  }
  set xs [lsort -integer [lmap key [dict keys $columns] {lindex $key 0}]]

  # Even pitch over the whole spine, so that a missing strap shows
  set gaps {}
  for {set i 1} {$i < [llength $xs]} {incr i} {
    dict incr gaps [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]]}]
  }
  set pitch 0
  dict for {gap count} $gaps {
    if {$pitch == 0 || $count > [dict get $gaps $pitch]} {
      set pitch $gap
    }
  }
  set uneven {}
  dict for {gap count} $gaps {
    if {$gap > $pitch} {
      lappend uneven $gap
    }
  }
  if {[llength $uneven]} {
    fail "$net_name: $strap_layer straps over the spine leave gaps of [lmap gap $uneven {um $gap}] um against a pitch of [um $pitch] um"
  }

  set checked 0
  set short 0
  set spine_straps 0
  puts ""
  puts [format "%-4s %9s %10s %10s %12s %12s  %s" net "x (um)" "y0 (um)" "y1 (um)" \
    "lower rail" "upper rail" "$rail_layer to $strap_layer"]
  dict for {key pieces} $columns {
    lassign $key x0 x1
    set pieces [lsort -integer -index 1 $pieces]
    set y0 [lindex $pieces 0 1]
    set y1 [lindex $pieces 0 3]
    set broken 0
    foreach piece [lrange $pieces 1 end] {
      if {[lindex $piece 1] > $y1} {
        set broken 1
      }
      set y1 [expr {max($y1, [lindex $piece 3])}]
    }
    set strap [list $x0 $y0 $x1 $y1]

    # Outer rails: the lowest and highest of the net's rails inside the
    # spine that cross this strap
    set lower ""
    set upper ""
    foreach rail $rails {
      lassign $rail rx0 ry0 rx1 ry1
      if {$ry0 < $spine_bottom || $ry1 > $spine_top || $rx0 > $x0 || $rx1 < $x1} {
        continue
      }
      if {$lower eq "" || $ry0 < [lindex $lower 1]} {
        set lower $rail
      }
      if {$upper eq "" || $ry0 > [lindex $upper 1]} {
        set upper $rail
      }
    }
    # Straps between the rows are cut to the spine, the others run on
    # through the channels and strips.
    if {$y0 < $spine_bottom || $y1 > $spine_top} {
      set place through
    } else {
      set place spine
      incr spine_straps
    }
    incr checked

    set problems {}
    if {$lower eq ""} {
      lappend problems "no $net_name rail in the spine"
    } else {
      foreach side {lower upper} {
        set rail [set $side]
        if {![joined $strap $rail $rail_level $strap_level $vias]} {
          if {$side eq "lower"} {
            set miss [expr {$y0 - [lindex $rail 1]}]
          } else {
            set miss [expr {[lindex $rail 3] - $y1}]
          }
          lappend problems "not joined to the $side rail (short by [um [expr {max($miss, 0)}]] um)"
        }
      }
    }
    if {$broken} {
      lappend problems "broken within the spine"
    }
    set status [expr {[llength $problems] ? "SHORT" : "joined"}]
    if {[llength $problems]} {
      incr short
    }
    set lower_y [expr {$lower eq "" ? "-" : [um [expr {([lindex $lower 1] + [lindex $lower 3]) / 2}]]}]
    set upper_y [expr {$upper eq "" ? "-" : [um [expr {([lindex $upper 1] + [lindex $upper 3]) / 2}]]}]
    puts [format "%-4s %9s %10s %10s %12s %12s  %-7s %-7s %s" $net_name [um [expr {($x0 + $x1) / 2}]] \
      [um $y0] [um $y1] $lower_y $upper_y $place $status [join $problems ", "]]
  }

  set summary "$net_name straps joined to the outer rails: $checked $strap_layer straps cross the spine ($spine_straps cut to it, [expr {$checked - $spine_straps}] running through), pitch [um $pitch] um, $short not joined to both"
  if {$spine_straps == 0} {
    fail "$net_name: no $strap_layer straps over the spine"
  } elseif {$short} {
    fail $summary
  } else {
    puts "PASS $summary"
  }
}

puts ""
if {$failures} {
  puts "RESULT FAIL ($failures checks)"
  exit 1
}
puts "RESULT PASS"
