# ============================================================================
# check_spares.tcl : spare cells, ties, clocks, scan and spare ports
# ============================================================================
# Run in openroad with DB (a database of the level) and LEVEL. FAULT may name
# a case from tests/cases, applied to the database first.

set level   $::env(LEVEL)
set db_file $::env(DB)

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
set targets {
  bf_subarray {clock_port clk ports 4}
  treherne_bf {clock_port clk ports 4}
}
set minimum_share 2.0
set target [dict get $targets $level]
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

read_db $db_file
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "applying fault case $::env(FAULT)"
  source $::env(FAULT)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Names in the database escape their brackets.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^S?DF} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------
set standard_cells 0
set spares {}
set ties {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master isFiller]
      || [string match TAPCELL* $name] || [string match DECAP* $name] || [string match FILL* $name]} {
    continue
  }
  incr standard_cells
  if {[string match spare_* [$inst getName]]} {
    if {[is_tie $inst]} {
      lappend ties $inst
    } else {
      lappend spares $inst
    }
  }
}
set flops {}
set gates {}
foreach inst $spares {
  if {[is_flop $inst]} {
    lappend flops $inst
  } else {
    lappend gates $inst
  }
}

set problems {}
set share [expr {$standard_cells ? 100.0 * [llength $spares] / $standard_cells : 0.0}]
if {$share < $minimum_share} {
  lappend problems [format "%.2f%% lies below %.1f%%" $share $minimum_share]
}
result [format "spare share %.2f%% (%d spare cells, %d flops, %d ties, %d standard cells)" \
  $share [llength $spares] [llength $flops] [llength $ties] $standard_cells] $problems

# ----------------------------------------------------------------------------
# Tied inputs
# ----------------------------------------------------------------------------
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

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}
        && [$mterm getName] ni {CLK SI SE}} {
      lappend pins $iterm
    }
  }
  return $pins
}

set problems {}
set pins 0
foreach inst $spares {
  foreach iterm [signal_inputs $inst] {
    incr pins
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL" || ![is_tie [$driver getInst]]} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a tie cell"
    }
  }
}
result "every spare input tied ($pins pins)" $problems

set problems {}
foreach inst [concat $gates $ties] {
  if {![$inst isDoNotTouch]} {
    lappend problems "[$inst getName] is not dont_touch"
  }
}
foreach inst $flops {
  if {[$inst isDoNotTouch]} {
    lappend problems "flop [$inst getName] is dont_touch, which stops the clock tree"
  }
}
result "spare gates and ties dont_touch, spare flops free" $problems

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# A clock pin passes when its net leads back to the clock port through
# buffers and inverters alone (the clock tree once it is built).
proc port_behind {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set problems {}
foreach inst $flops {
  set port [port_behind [[$inst findITerm CLK] getNet]]
  if {$port ne [dict get $target clock_port]} {
    lappend problems "[$inst getName]/CLK is not on the [dict get $target clock_port] tree"
  }
}
result "spare flops clocked by [dict get $target clock_port] ([llength $flops] flops)" $problems

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Scan is due from the scan stage (4_1) on, or wherever a scan flop stands.
set scan_due [expr {[regexp {^(\d+)_} [file tail $db_file] -> stage] && $stage >= 4}]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set scan_due 1
    break
  }
}
set problems {}
if {$scan_due} {
  foreach inst $flops {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      lappend problems "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
      continue
    }
    foreach pin {SI SE} {
      if {[driver_of [[$inst findITerm $pin] getNet]] eq "NULL"} {
        lappend problems "[$inst getName]/$pin is not driven"
      }
    }
  }
  result "spare flops on the scan chains" $problems
} else {
  puts "NOTE spare flops on the scan chains: not due before scan insertion"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set clusters {}
foreach inst [concat $spares $ties] {
  if {![regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} {
    set cluster unclustered
  }
  dict lappend clusters $cluster $inst
}
set problems {}
puts [format "     %-12s %6s %6s %10s %10s %10s" cluster cells flops "x (um)" "y (um)" "span (um)"]
foreach cluster [lsort [dict keys $clusters]] {
  set members [dict get $clusters $cluster]
  set xs [lmap inst $members {expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}}]
  set ys [lmap inst $members {expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu}}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set cells 0
  set count 0
  foreach inst $members {
    incr cells [expr {![is_tie $inst]}]
    incr count [expr {[is_flop $inst]}]
  }
  puts [format "     %-12s %6d %6d %10.1f %10.1f %10.1f" $cluster $cells $count $x $y $span]
  if {$cluster eq "unclustered"} {
    lappend problems "[llength $members] spare cells carry no cluster in their names"
  }
  foreach inst $members {
    if {![$inst isPlaced]} {
      lappend problems "[$inst getName] is not placed"
    }
  }
}
if {![dict size $clusters]} {
  lappend problems "no spare cluster"
}
result "spare clusters ([dict size $clusters])" $problems

# ----------------------------------------------------------------------------
# Spare ports
# ----------------------------------------------------------------------------
# Each spare port runs between two spare-port flops, as the RTL has them,
# through nothing but buffers. In the partition, spare_in[i] is captured by
# u_spare_in_i and spare_out[i] is launched by u_spare_out_i. In the top,
# the flops of partition s are g_spare[s].g_port[i].u_spare_in (launching
# into the partition) and .u_spare_out (capturing from it).
proc loads_ahead {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend found "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

proc source_behind {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[plain [$inst getName]]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc port_pair {problems_name where net capture launch} {
  upvar $problems_name problems
  if {$capture ne "" && $capture ni [loads_ahead $net]} {
    lappend problems "$where does not reach $capture"
  }
  if {$launch ne "" && [source_behind $net] ne $launch} {
    lappend problems "$where is driven by '[source_behind $net]', not $launch"
  }
}

set problems {}
set ports 0
set count [dict get $target ports]
if {$level eq "bf_subarray"} {
  for {set i 0} {$i < $count} {incr i} {
    foreach {direction flop} [list in u_spare_in_$i.u_flop out u_spare_out_$i.u_flop] {
      set bterm [$block findBTerm spare_${direction}\[$i\]]
      if {$bterm eq "NULL"} {
        lappend problems "no port spare_${direction}\[$i\]"
        continue
      }
      incr ports
      if {$direction eq "in"} {
        port_pair problems "spare_in\[$i\]" [$bterm getNet] $flop/D ""
      } else {
        port_pair problems "spare_out\[$i\]" [$bterm getNet] "" $flop/QN
      }
    }
  }
} else {
  set partitions 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^u_subarray_(\d+)$} [$inst getName] -> s]} {
      continue
    }
    incr partitions
    for {set i 0} {$i < $count} {incr i} {
      set stem "g_spare\[$s\].g_port\[$i\]"
      foreach direction {in out} {
        set iterm [$inst findITerm spare_${direction}\[$i\]]
        if {$iterm eq "NULL"} {
          lappend problems "[$inst getName] has no pin spare_${direction}\[$i\]"
          continue
        }
        incr ports
        set where "[$inst getName]/spare_${direction}\[$i\]"
        if {$direction eq "in"} {
          port_pair problems $where [$iterm getNet] "" $stem.u_spare_in.u_flop/QN
        } else {
          port_pair problems $where [$iterm getNet] $stem.u_spare_out.u_flop/D ""
        }
      }
    }
  }
  if {!$partitions} {
    lappend problems "no partition instance u_subarray_N"
  }
}
result "spare ports with a spare flop at each end ($ports ports)" $problems

if {$failures} {
  puts "CHECK FAIL ($failures checks)"
  exit 1
}
puts "CHECK PASS"
