# ============================================================================
# check_respin.tcl : metal-only change against its start database
# ============================================================================
# Run in openroad with START and DB (databases of one level), CHANGE (its
# name in the report) and LIMIT (spare cells the change may take, 30 unless
# another level of the change took some). FAULT may name a case from
# tests/cases, applied to DB first.

set limit   [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 30}]
set change  $::env(CHANGE)
set failures 0

proc result {check problems} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $check"
    foreach problem [lrange $problems 0 14] {
      puts "     $problem"
    }
    if {[llength $problems] > 15} {
      puts "     and [expr {[llength $problems] - 15}] more"
    }
  } else {
    puts "PASS $check"
  }
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START)
set start [[$start_db getChip] getBlock]
read_db $::env(DB)
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "applying fault case $::env(FAULT)"
  source $::env(FAULT)
}
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ ""} $name]
}

# ----------------------------------------------------------------------------
# Cells and places
# ----------------------------------------------------------------------------
proc cell_state {block} {
  set found {}
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $found
}

set before [cell_state $start]
set after  [cell_state $block]
set problems {}
set counts {added 0 removed 0 resized 0 moved 0}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    dict incr counts added
    lappend problems "[plain $name] added ([lindex $state 0])"
    continue
  }
  lassign [dict get $before $name] master location orient
  if {[lindex $state 0] ne $master} {
    dict incr counts resized
    lappend problems "[plain $name] changed from $master to [lindex $state 0]"
  }
  if {[lindex $state 1] ne $location || [lindex $state 2] ne $orient} {
    dict incr counts moved
    lappend problems "[plain $name] moved from $location $orient to [lrange $state 1 2]"
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    dict incr counts removed
    lappend problems "[plain $name] removed"
  }
}
result [format "no cell added or moved (%d cells; %d added, %d removed, %d resized, %d moved)" \
  [dict size $after] {*}[dict values $counts]] $problems

# ----------------------------------------------------------------------------
# Spare cells taken
# ----------------------------------------------------------------------------
# A spare is a cell whose functional inputs are all on tie cells. A change
# may take spares, and may move the inputs of other cells to other nets, but
# every other cell keeps the net that it drives.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_spare {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK}
        || [$mterm getName] in {CLK SI SE}} {
      continue
    }
    incr inputs
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return [expr {$inputs > 0}]
}

proc connections {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set found [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $found
}

set taken {}
set rewired {}
set problems {}
foreach inst [$block getInsts] {
  set old [$start findInst [$inst getName]]
  if {$old eq "NULL" || [connections $old] eq [connections $inst]} {
    continue
  }
  if {[is_spare $old]} {
    if {![is_spare $inst]} {
      lappend taken "[plain [$inst getName]] [[$inst getMaster] getName]"
    }
    continue
  }
  if {[string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [[$iterm getMTerm] getName]
      if {[dict get [connections $old] $pin] ne [dict get [connections $inst] $pin]} {
        lappend problems "[plain [$inst getName]] ([[$inst getMaster] getName]) is not a spare and drives a new net"
      }
    }
  }
  lappend rewired [plain [$inst getName]]
}
if {[llength $taken] > $limit} {
  lappend problems "[llength $taken] spare cells taken, at most $limit"
}
foreach line [lsort $taken] {
  puts "     taken   $line"
}
puts "     rewired [lsort $rewired]"
result "$change: [llength $taken] spare cells taken, at most $limit, [llength $rewired] cells rewired" $problems
puts "TAKEN [llength $taken]"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The nets from each clock port through buffers, inverters and clock gates,
# with every pin on them, must be those of the start.
proc clock_nets {block} {
  set found {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {clk} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|INV|CKINV|HB|ICG)} $master]
          && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

set before [clock_nets $start]
set after  [clock_nets $block]
set problems {}
set sinks 0
dict for {name pins} $before {
  incr sinks [llength $pins]
  if {![dict exists $after $name]} {
    lappend problems "clock net [plain $name] is gone"
  } elseif {[dict get $after $name] ne $pins} {
    set gone [lmap pin $pins {expr {$pin in [dict get $after $name] ? [continue] : [plain $pin]}}]
    set new  [lmap pin [dict get $after $name] {expr {$pin in $pins ? [continue] : [plain $pin]}}]
    lappend problems "clock net [plain $name] lost {$gone} and gained {$new}"
  }
}
dict for {name pins} $after {
  if {![dict exists $before $name]} {
    lappend problems "clock net [plain $name] is new"
  }
}
if {![dict size $before]} {
  lappend problems "no clock net found from the clock ports"
}
result "clock tree unchanged ([dict size $before] nets, $sinks pins)" $problems

if {$failures} {
  puts "CHECK FAIL ($failures checks)"
  exit 1
}
puts "CHECK PASS"
