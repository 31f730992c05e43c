# ============================================================================
# long_wires.tcl : output pipe and repeaters placed along the long wires
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_stage

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round($macro_halo * $dbu)}]
set pitch [expr {round($repeater_pitch_um * $dbu)}]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ----------------------------------------------------------------------------
# Partitions, strips and spine
# ----------------------------------------------------------------------------
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    regexp {_(\d+)$} [$inst getName] -> index
    dict set partitions $index $inst
  }
}
set boxes {}
dict for {index inst} $partitions {
  lappend boxes [$inst getBBox]
}
set die_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set upper_top    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set lower_bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set spine_bottom [tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box yMax] < $die_middle_y ? [$box yMax] : 0}}]]
set spine_top    [tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box yMin] > $die_middle_y ? [$box yMin] : [$core yMax]}}]]
set west_edge    [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set east_edge    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]

set north_strip_y [expr {($upper_top + $halo + [$core yMax]) / 2}]
set south_strip_y [expr {($lower_bottom - $halo + [$core yMin]) / 2}]
set spine_y       [expr {($spine_bottom + $spine_top) / 2}]
set east_strip_x  [expr {($east_edge + $halo + [$core xMax]) / 2}]
set west_strip_x  [expr {$west_edge - $halo}]
puts [format "long wires: north strip at %.2f, south strip at %.2f, spine at %.2f, east strip at %.2f um" \
  [expr {$north_strip_y / double($dbu)}] [expr {$south_strip_y / double($dbu)}] \
  [expr {$spine_y / double($dbu)}] [expr {$east_strip_x / double($dbu)}]]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Row segments sorted by height, and the stretches taken in each row by
# cells that stay where they are (taps, the core reset register). Rows stop
# short of the partitions, so a site found here is never over one.
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_list [lsort -integer -index 0 $row_list]
set row_heights [lmap row $row_list {lindex $row 0}]
set row_height_dbu [expr {round($row_height * $dbu)}]

set taken {}
proc take {y left right} {
  global taken
  dict lappend taken $y [list $left $right]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height_dbu} {
    take $y [$box xMin] [$box xMax]
  }
}

# Nearest legal origin to (x, y) for a cell of the given width, by site
proc free_site {x y width} {
  global row_list row_heights taken row_height_dbu dbu
  set best {}
  set best_cost inf
  set start [lsearch -integer -bisect $row_heights $y]
  foreach direction {1 -1} {
    set index [expr {$direction > 0 ? max($start, 0) : $start - 1}]
    while {$index >= 0 && $index < [llength $row_list]} {
      lassign [lindex $row_list $index] row_y left right site orient
      set dy [expr {abs($row_y + $row_height_dbu / 2 - $y)}]
      if {$dy >= $best_cost} {
        break
      }
      set used [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
      set gap_left $left
      foreach stretch [concat $used [list [list $right $right]]] {
        lassign $stretch used_left used_right
        set gap_right [expr {min($used_left, $right)}]
        if {$gap_right - $gap_left >= $width} {
          set origin [expr {min(max($x - $width / 2, $gap_left), $gap_right - $width)}]
          set origin [expr {$left + (($origin - $left) / $site) * $site}]
          if {$origin < $gap_left} {
            incr origin $site
          }
          if {$origin + $width <= $gap_right} {
            set cost [expr {abs($origin + $width / 2 - $x) + $dy}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $origin $row_y $orient]
            }
          }
        }
        set gap_left [expr {max($gap_left, $used_right)}]
      }
      incr index $direction
    }
  }
  if {![llength $best]} {
    error "long wires: no free site near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  return $best
}

# Fixes an instance at the free site nearest (x, y). A flop is given the
# width of its scan twin, which takes its place in the scan stage.
proc fix_near {inst x y} {
  global db scan_twins
  set width [[$inst getMaster] getWidth]
  if {[regexp {^(DFF\w+?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind flavour]
      && [dict exists $scan_twins $kind]} {
    set width [expr {max($width, [[$db findMaster [dict get $scan_twins $kind]_$flavour] getWidth])}]
  }
  lassign [free_site $x $y $width] origin row_y orient
  $inst setOrient $orient
  $inst setLocation $origin $row_y
  $inst setPlacementStatus FIRM
  take $row_y $origin [expr {$origin + $width}]
}

# ----------------------------------------------------------------------------
# Output pipe by subarray
# ----------------------------------------------------------------------------
# Each bit has a path of its own, east along its output strip from its
# far-edge pin and then along the east strip to its port. The first stage
# stands at the pin, the east register at the port and the second stage
# halfway between them, so that both hops across the die are equally long.
# Bits keep the spread of their pins and ports, which spreads each stage
# along the strip instead of packing it where its local wiring would choke
# the strip. Each clock gate stands in the middle of its registers.
set data_width 0
foreach mterm [[[dict get $partitions 0] getMaster] getMTerms] {
  if {[string match sa_data* [$mterm getName]]} {
    incr data_width
  }
}

# Registers and gates by subarray, stage and bit (the valid bit is "valid")
set stages {}
set gates {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^g_output\[(\d+)\]\.u_output_pipe\.(first|second)_(?:data\[(\d+)\]|(valid))} $name -> index stage bit valid]} {
    dict set stages $index $stage [expr {$valid ne "" ? "valid" : $bit}] $inst
  } elseif {[regexp {^g_output\[(\d+)\]\.u_output_pipe\.u_(first|second|east)_gate\.} $name -> index stage]} {
    dict set gates $index $stage $inst
  } elseif {[regexp {^g_output\[(\d+)\]\.u_output_pipe\.out_valid} $name -> index]} {
    dict set stages $index east valid $inst
  } elseif {[regexp {^out_data\[(\d+)\]} $name -> bit] && [[$inst getMaster] isSequential]} {
    dict set stages [expr {$bit / $data_width}] east [expr {$bit % $data_width}] $inst
  }
}

# Point at a given length along a path of corners
proc along {path length} {
  set previous [lindex $path 0]
  foreach corner [lrange $path 1 end] {
    lassign $previous x0 y0
    lassign $corner x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length <= $step && $step > 0} {
      set share [expr {double($length) / $step}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set length [expr {$length - $step}]
    set previous $corner
  }
  return $previous
}

proc average {values} {
  return [expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}]
}

proc port_order {ports strip_y a b} {
  return [expr {abs([dict get $ports $a] - $strip_y) < abs([dict get $ports $b] - $strip_y) ? -1 : 1}]
}

# Lengths along the path by subarray, stage and bit
set paths {}
set lengths {}
dict for {index inst} $partitions {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^sa_(?:data\[(\d+)\]|(valid))$} [[$iterm getMTerm] getName] -> bit valid]
        && [$iterm getNet] ne "NULL"} {
      lassign [$iterm getAvgXY] found x y
      dict set pins [expr {$valid ne "" ? "valid" : $bit}] [list $x $y]
    }
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[regexp {^out_valid\[(\d+)\]$} [$bterm getName] -> port_index] && $port_index == $index} {
      dict set ports valid $port_y
    } elseif {[regexp {^out_data\[(\d+)\]$} [$bterm getName] -> bit] && $bit / $data_width == $index} {
      dict set ports [expr {$bit % $data_width}] $port_y
    }
  }

  set pin_x    [average [lmap {bit pin} $pins {lindex $pin 0}]]
  set pin_y    [average [lmap {bit pin} $pins {lindex $pin 1}]]
  set strip_y  [expr {$pin_y > $die_middle_y ? $north_strip_y : $south_strip_y}]
  set spread   [expr {round($register_spread_um * $dbu)}]
  set west_x   [expr {$pin_x - ([dict size $pins] / 2 + 1) * $spread}]
  set port_ys  [dict values $ports]
  set far_y    [expr {$strip_y > $die_middle_y ? [tcl::mathfunc::min {*}$port_ys] : [tcl::mathfunc::max {*}$port_ys]}]
  set path [list [list $west_x $strip_y] [list $east_strip_x $strip_y] [list $east_strip_x $far_y]]
  dict set paths $index $path

  # The first stage is spread along the strip in the order of the bits'
  # ports, so that the second stage, halfway, spreads as well.
  set east_run [expr {$east_strip_x - $west_x}]
  set rank 0
  foreach bit [lsort -command [list port_order $ports $strip_y] [dict keys $pins]] {
    set first [expr {$pin_x - $west_x + ($rank - [dict size $pins] / 2) * $spread}]
    set east  [expr {$east_run + abs([dict get $ports $bit] - $strip_y)}]
    dict set lengths $index first  $bit $first
    dict set lengths $index second $bit [expr {($first + $east) / 2}]
    dict set lengths $index east   $bit $east
    incr rank
  }

  foreach stage {first second east} {
    dict for {bit register} [dict get $stages $index $stage] {
      fix_near $register {*}[along $path [dict get $lengths $index $stage $bit]]
    }
    set middle [average [dict values [dict get $lengths $index $stage]]]
    fix_near [dict get $gates $index $stage] {*}[along $path $middle]
  }
  set second [dict values [dict get $lengths $index second]]
  puts [format "long wires: subarray %d, second stage from %.1f to %.1f um along its path" $index \
    [expr {[tcl::mathfunc::min {*}$second] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$second] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Repeater chains
# ----------------------------------------------------------------------------
# A chain starts with a repeater beside its driving register, whose own
# drive is too weak for more than a few um at SS, and places one at each
# point along the path where a segment would pass the pitch. Loads listed
# with a point are taken off the driver's net there. Every repeater is fixed.
# The repeaters are not kept from the resizer, whose slew repair at global
# route stops with an error at a load pin that it may not buffer.
set repeater_count 0

proc insert_chain {net stops} {
  global repeater_cell repeater_count block dbu
  set upstream {}
  foreach stop [lreverse $stops] {
    lassign $stop x y loads
    set pins [concat $loads $upstream]
    insert_buffer -buffer_cell $repeater_cell -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name long_wire_buffer_
    set inst [[[sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] getFirstOutput] getInst]
    if {![string match long_wire_buffer_* [$inst getName]]} {
      error "long wires: no repeater found after insertion on [$net getName]"
    }
    fix_near $inst $x $y
    set upstream [list [get_pins [$inst getName]/A]]
    incr repeater_count
  }
}

# Points at which repeaters stand between two lengths along a path, none
# more than the pitch apart
proc chain_points {path from to} {
  global pitch
  set segments [expr {max(1, int(ceil(double($to - $from) / $pitch)))}]
  set points {}
  for {set step 0} {$step < $segments} {incr step} {
    lappend points [along $path [expr {$from + ($to - $from) * $step / $segments}]]
  }
  return $points
}

# A register's output may pass an inverter or buffer before the long wire.
# The chain goes on the net past it, so that the cell stays by the register.
proc far_net {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![regexp {^(INV|BUF)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

set output_nets 0
dict for {index path} $paths {
  foreach {stage next} {first second second east} {
    dict for {bit register} [dict get $stages $index $stage] {
      set from [dict get $lengths $index $stage $bit]
      set to   [dict get $lengths $index $next $bit]
      set net  [[$register findITerm QN] getNet]
      if {$to - $from < $repeater_minimum_um * $dbu || $net eq "NULL"} {
        continue
      }
      set net [far_net $net]
      set stops [lmap point [chain_points $path $from $to] {list {*}$point {}}]
      lset stops end 2 [load_pins $net]
      insert_chain $net $stops
      incr output_nets
    }
  }
}
puts "long wires: $output_nets output nets, $repeater_count repeaters"

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------
# Each net of the broadcast's west stage runs along the spine to one
# register in every column. Its chain starts where the spine meets the west
# strip and stops in each column above the partition pin that the column's
# register drives, where that register is taken off.
set spine_nets 0
set spine_start $repeater_count
foreach inst [$block getInsts] {
  if {![regexp {^u_broadcast\.west_data} [plain_name $inst]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set net [far_net [[$inst findITerm QN] getNet]]
  set taps {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set column_x {}
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach sink [[far_net [$output getNet]] getITerms] {
          if {[[$sink getInst] getMaster] eq [[dict get $partitions 0] getMaster]} {
            lappend column_x [lindex [$sink getAvgXY] 1]
          }
        }
      }
    }
    if {![llength $column_x]} {
      error "long wires: [plain_name $load] on [$net getName] drives no partition"
    }
    dict lappend taps [lindex $column_x 0] [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
  }
  set stops {}
  set from $west_strip_x
  foreach tap_x [lsort -integer [dict keys $taps]] {
    set points [chain_points [list [list $from $spine_y] [list $tap_x $spine_y]] 0 [expr {$tap_x - $from}]]
    if {$from != $west_strip_x} {
      set points [lrange $points 1 end]
    }
    foreach point $points {
      lappend stops [list {*}$point {}]
    }
    lappend stops [list $tap_x $spine_y [dict get $taps $tap_x]]
    set from $tap_x
  }
  insert_chain $net $stops
  incr spine_nets
}
puts "long wires: $spine_nets spine nets, [expr {$repeater_count - $spine_start}] repeaters"

save_stage
