# ============================================================================
# scan_insert_top.tcl : top scan flops and chains through the partitions
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
load_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc own_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The scan flops join the clock gates' test enable, behind the port buffer
# where there is one.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1 && [is_buffer [[lindex $enable_loads 0] getInst]]} {
  set enable_net [[[[lindex $enable_loads 0] getInst] findITerm Y] getNet]
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
set swapped [swap_scan_flops $block $enable_net]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# A flop belongs to the clock port that its clock pin reaches back through
# buffers, inverters and clock gates.
set clock_of_net {}
proc clock_port {net} {
  global clock_of_net
  set start $net
  if {[dict exists $clock_of_net $start]} {
    return [dict get $clock_of_net $start]
  }
  set port ""
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  dict set clock_of_net $start $port
  return $port
}

set chain_clocks [lsort -unique $scan_chain_clocks]
set domains {}
foreach inst $swapped {
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni $chain_clocks} {
    error "flop [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend domains $port $inst
}
dict for {clock members} $domains {
  puts "scan: [llength $members] flops on $clock"
}

# First stages of the synchronizers, which may not end a chain
set first_stages {}
foreach path $scan_synchronizers {
  set found {}
  foreach inst $swapped {
    if {[string first "$path.stage\[0\]" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "synchronizer $path has [llength $found] first stages among the flops"
  }
  lappend first_stages {*}$found
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# A chain whose number the first partition has as a scan input enters that
# pin from its scan input, and the last partition's scan output feeds the
# top's segment, which ends at scan_out. The others run from scan_in to
# scan_out through top flops alone.
set first_partition [$block findInst $scan_first_partition]
set partition_clock [clock_port [[$first_partition findITerm clk] getNet]]

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  return [box_centre [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]]
}

set sinks {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
  set clock [lindex $scan_chain_clocks $i]
  set sink [$first_partition findITerm scan_in\[$i\]]
  if {$sink eq "NULL"} {
    dict set sinks $i port
  } elseif {$clock ne $partition_clock} {
    error "chain $i is on $clock, the partitions on $partition_clock"
  } else {
    dict set sinks $i $sink
  }
}

# ----------------------------------------------------------------------------
# Chain order by location
# ----------------------------------------------------------------------------
# The flops of a clock are cut into one horizontal band a chain with equal
# counts. Every chain starts and ends on the west side, so it runs east along
# the half of its band nearer its scan input and comes back west along the
# other half. Within a column of four row heights the order snakes in y.
proc centre {inst} {
  return [box_centre [$inst getBBox]]
}

proc column_order {insts width eastward} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set column [expr {$x / $width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list [expr {$eastward ? $column : -$column}] $along $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc mean_y {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [centre $inst] 1]}]
  }
  return [expr {$sum / max(1, [llength $insts])}]
}

set width [expr {round(4 * $row_height * $dbu)}]
set order {}
foreach clock $chain_clocks {
  set chains [lsearch -all $scan_chain_clocks $clock]
  set count [llength $chains]
  set by_y [lsort -real -index 0 [lmap inst [dict get $domains $clock] {list [lindex [centre $inst] 1] $inst}]]
  set total [llength $by_y]

  for {set band 0} {$band < $count} {incr band} {
    set chain [lindex $chains $band]
    set first [expr {$band * $total / $count}]
    set last  [expr {($band + 1) * $total / $count - 1}]
    set members [lmap entry [lrange $by_y $first $last] {lindex $entry 1}]
    set half  [expr {[llength $members] / 2}]
    set lower [lrange $members 0 [expr {$half - 1}]]
    set upper [lrange $members $half end]

    set start_y [lindex [port_centre scan_in\[$chain\]] 1]
    if {abs([mean_y $lower] - $start_y) <= abs([mean_y $upper] - $start_y)} {
      set path [concat [column_order $lower $width 1] [column_order $upper $width 0]]
    } else {
      set path [concat [column_order $upper $width 1] [column_order $lower $width 0]]
    }

    # A synchronizer's first stage may not end a segment, so the last flop
    # that is none moves to the end.
    for {set index [expr {[llength $path] - 1}]} {$index >= 0} {incr index -1} {
      if {[lindex $path $index] ni $first_stages} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain holds only first stages of synchronizers"
    }
    set path [concat [lreplace $path $index $index] [list [lindex $path $index]]]
    dict set order $chain $path
  }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Each scan port keeps or gets one buffer next to its pin, as every other
# switching port has.
set driver [$db findMaster $port_driver]
proc port_buffer {name port_name} {
  global block driver
  set inst [odb::dbInst_create $block $driver $name]
  lassign [port_centre $port_name] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$driver getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$driver getHeight])}]
  $inst setOrigin $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc input_buffer {port_net} {
  foreach iterm [$port_net getITerms] {
    if {[is_buffer [$iterm getInst]] && [[$iterm getMTerm] getName] eq "A"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set report [open $report_dir/4_1_scan_chains.rpt w]
puts $report [format "%-6s %6s  %-9s %10s  %-12s %-12s %s" chain flops clock partitions \
  input output "first flop, last flop"]
set routes {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
  set path [dict get $order $i]
  set sink [dict get $sinks $i]
  set partitions {}
  if {$sink eq "port"} {
    set in_port [$block findBTerm scan_in\[$i\]]
    set port_net [$in_port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block scan_in\[$i\]]
      $in_port connect $port_net
    }
    set in_buffer [input_buffer $port_net]
    if {$in_buffer eq ""} {
      set in_buffer [port_buffer scan_in_buffer_$i scan_in\[$i\]]
      [$in_buffer findITerm A] connect $port_net
    }
    set previous [own_net $in_buffer Y scan_in_buffered_$i]
    if {[llength [$previous getITerms]] != 1} {
      error "scan_in\[$i\] buffer [$in_buffer getName] still drives other loads"
    }

    # The RTL ties an unused scan_out low. The port leaves the tie, and a tie
    # cell left without load goes too.
    set out_port [$block findBTerm scan_out\[$i\]]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
      $out_port disconnect
      set tie [driver_of $tie_net]
      if {[llength [$tie_net getITerms]] == 1 && $tie ne ""
          && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tie_net
      } else {
        $tie_net rename scan_tie_low_$i
      }
    }
  } else {
    # The chain enters the first partition straight from its scan input and
    # passes every partition as the RTL links them. The top's segment comes
    # last, beside the west edge, so that the path from the far partition
    # ends on a top flop and not on the scan_out port.
    set pin $sink
    set net NULL
    while {$pin ne ""} {
      set partition [$pin getInst]
      if {[$partition getName] in $partitions} {
        error "chain $i comes back to [$partition getName]"
      }
      lappend partitions [$partition getName]
      set net [[$partition findITerm scan_out\[$i\]] getNet]
      set pin ""
      while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads {}
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            lappend loads $iterm
          }
        }
        if {[llength $loads] != 1} {
          error "chain $i has [llength $loads] loads on [$net getName] after [$partition getName]"
        }
        set load [lindex $loads 0]
        if {[[$load getMTerm] getName] eq "scan_in\[$i\]"} {
          set pin $load
          break
        }
        if {![is_buffer [$load getInst]]} {
          error "chain $i passes [[$load getInst] getName] after [$partition getName]"
        }
        set net [[[$load getInst] findITerm Y] getNet]
      }
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_out\[$i\]"} {
      error "chain $i does not reach scan_out\[$i\] after [lindex $partitions end]"
    }
    set out_port [$block findBTerm scan_out\[$i\]]
    $out_port disconnect
    $net rename scan_segment_in_$i
    set previous $net
    lappend routes $i $partitions
  }

  foreach inst $path {
    [$inst findITerm SI] connect $previous
    set previous [own_net $inst QN [$inst getName]_scan_out]
  }

  set out_net [odb::dbNet_create $block scan_out\[$i\]]
  $out_port connect $out_net
  set out_buffer [port_buffer scan_out_buffer_$i scan_out\[$i\]]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net

  puts $report [format "%-6d %6d  %-9s %10d  %-12s %-12s %s, %s" $i [llength $path] \
    [lindex $scan_chain_clocks $i] [llength $partitions] scan_in\[$i\] scan_out\[$i\] \
    [[lindex $path 0] getName] [[lindex $path end] getName]]
}
puts $report ""
foreach {chain partitions} $routes {
  puts $report "chain $chain passes [join $partitions {, }]"
}
close $report
puts [exec cat $report_dir/4_1_scan_chains.rpt]

# ----------------------------------------------------------------------------
# Scan enable buffer
# ----------------------------------------------------------------------------
# The scan enable reaches every scan flop and clock gate of the top. The
# functional constraints hold its port at 0, and both buffer_ports and
# repair_design skip a port under case analysis, so the port gets its
# buffer here and the case is lifted for the electrical repair below.
set enable_port_net [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_port_net getITerms]
if {[llength $enable_loads] != 1 || ![is_buffer [[lindex $enable_loads 0] getInst]]} {
  set enable_buffer [port_buffer scan_en_buffer scan_en]
  set buffered [odb::dbNet_create $block scan_en_buffered]
  foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$enable_buffer findITerm A] connect $enable_port_net
  [$enable_buffer findITerm Y] connect $buffered
  puts "scan: scan_en buffered at its pin for [llength $enable_loads] loads"
}

# ----------------------------------------------------------------------------
# Legalization and repair
# ----------------------------------------------------------------------------
# Scan flops are a quarter wider than the flops they replace, and the scan
# enable now has every flop as a load.
set_dont_use $dont_use
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
mirror_cells
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_scan

save_stage
