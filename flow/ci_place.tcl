# ============================================================================
# ci_place.tcl : landing gate on the globally placed partition
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failed 0

proc verdict {check problems} {
  global failed
  if {[llength $problems]} {
    set failed 1
    puts "ci: FAIL $check ([llength $problems])"
    foreach problem [lrange $problems 0 19] {
      puts "ci:   $problem"
    }
  } else {
    puts "ci: PASS $check"
  }
}

# A fault case from tests/cases/ is applied here when one is named.
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "ci: applying fault case $::env(FAULT)"
  source $::env(FAULT)
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
set problems {}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend problems [string trim $line]
  }
}
verdict "every constraint matches an object" $problems

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
utl::teeStringBegin
check_setup -verbose
set setup_report [utl::teeStringEnd]
set problems {}
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne ""} {
    lappend problems [string trim $line]
  }
}
verdict "check_setup is clean" $problems

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

set core   [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  set name   [$inst getName]
  set box    [$inst getBBox]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  if {$status ni {FIRM LOCKED COVER}} {
    lappend problems "$name is $status, not fixed"
  }
  if {$orient ni $macro_orientations} {
    lappend problems "$name is in $orient, outside $macro_orientations"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]
        && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      lappend problems "$name overlaps row [$row getName]"
      break
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin]
        && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
if {![llength $macros]} {
  lappend problems "no macro found in the database"
}
verdict "macros are fixed, inside the core, apart and in [join $macro_orientations { or }]" $problems

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $kind || ![$net isSpecial]} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $kind net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "check_power_grid $net: $message"
  }
}
verdict "every supply pin is on its supply net and grid" $problems

if {$failed} {
  puts "ci: RESULT FAIL"
  exit 1
}
puts "ci: RESULT PASS"
