# ============================================================================
# cts_top.tcl : top clock tree, partition clock trunk and balance
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set stage_corners $stage_corners_late
load_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use $dont_use
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition clock pins off the tree
# ----------------------------------------------------------------------------
# The partitions get a trunk of their own below, so the tree builder sees
# only the top's registers and clock gates.
set clock_net [[$block findBTerm clk] getNet]
set clock_name [$clock_net getName]
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend partition_pins $iterm
  }
}
puts "cts: [llength $partition_pins] partition clock pins taken off $clock_name"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -apply_ndr none

# The builder delays its ungated registers by a chain of buffers at the
# root, about 125 ps, to meet its gated branches. The groups are balanced
# below by delaying the early ones instead, so the chain would only take
# latency that the 595 ps ceiling cannot spare. It is taken out.
set builder_delays {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend builder_delays [$inst getName]
  }
}
if {[llength $builder_delays]} {
  remove_buffers {*}$builder_delays
}
puts "cts: [llength $builder_delays] delay buffers of the builder taken out"

set tree_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_roots [$iterm getInst]
  }
}

# ----------------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------------
# An H-tree over the eight clock pins, which stand in pairs across the spine
# at the centre of each column: one buffer at the middle of the spine, one
# for each half and one for each column, so that every pin sees the same
# buffers and the same wire.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_index 0
proc trunk_branch {pins} {
  global block trunk_master trunk_index row_height dbu
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

  set buffer [odb::dbInst_create $block $trunk_master partition_clock_buffer_$trunk_index]
  set net    [odb::dbNet_create $block partition_clock_$trunk_index]
  incr trunk_index
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set row [expr {round($row_height * $dbu)}]
  $buffer setOrigin $x [expr {$y - $y % $row}]
  $buffer setPlacementStatus PLACED

  if {[llength $pins] <= 2} {
    foreach iterm $pins {
      $iterm connect $net
    }
  } else {
    set sorted [lsort -real -index 0 [lmap iterm $pins x $xs {list $x $iterm}]]
    set half [expr {[llength $sorted] / 2}]
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set child [trunk_branch [lmap entry $part {lindex $entry 1}]]
      [$child findITerm A] connect $net
    }
  }
  return $buffer
}
set trunk_root [trunk_branch $partition_pins]
[$trunk_root findITerm A] connect $clock_net
puts "cts: partition trunk of $trunk_index buffers"

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The partitions' registers should see the clock when the top's do. Their
# own tree adds the latency that the slow view gives between its clock pin
# and its registers, taken as the middle of its shortest and longest clock
# tree paths. Delay buffers go in front of the register tree or of the trunk,
# one at a time, until the two medians meet within half a buffer.
set view [open [dict get $partition_views slow]]
set text [read $view]
close $view
set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
set tree_paths {}
foreach kind {min max} {
  if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
    error "the slow view of $partition has no ${kind}_clock_tree_path"
  }
  lappend tree_paths $value
}
set partition_latency [expr {([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2.0}]
puts [format "cts: partition clock pin to registers %.1f to %.1f ps at SS, middle %.1f ps" \
  {*}$tree_paths $partition_latency]

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------
# The top's registers spread over the whole die, and the builder left them
# about 200 ps apart. Registers behind a clock gate form one group with the
# gate, and the others one group for each net that clocks them. A group that
# ends early by more than the window gets delay buffers in front of it, in
# rounds: at the gate's clock pin, so that the gating check keeps its time,
# or at the registers' own pins. The first pass holds every register within
# a window of the latest, and the second holds the registers on port paths
# closer still, because the port budgets count from the registers' mean.

# The clock gate above a net, through buffers and inverters, or none
proc gate_above {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc leaf_groups {selected} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $::clock_name] {
    set name [get_full_name $pin]
    if {[llength $selected] && ![dict exists $selected [string map {\\ {}} $name]]} {
      continue
    }
    set latency [expr {1e12 * [dict get $corners slow]}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate [gate_above $net]
    set key [expr {$gate eq "" ? [list net [$net getName]] : [list gate [$gate getName]]}]
    dict lappend groups $key [list $latency $name]
  }
  return $groups
}

proc delay_groups {selected window} {
  global block dbu delay_buffer leaf_rounds leaf_step_ps
  set total 0
  for {set round 0} {$round < $leaf_rounds} {incr round} {
    set groups [leaf_groups $selected]
    set latest 0.0
    dict for {key members} $groups {
      foreach member $members {
        set latest [expr {max($latest, [lindex $member 0])}]
      }
    }
    set added 0
    dict for {key members} $groups {
      set group_latest [tcl::mathfunc::max {*}[lmap member $members {lindex $member 0}]]
      if {$group_latest >= $latest - $window} {
        continue
      }
      set count [expr {max(1, round(($latest - $window / 2.0 - $group_latest) / $leaf_step_ps))}]
      lassign $key kind name
      if {$kind eq "gate"} {
        set inst [$block findInst $name]
        set pins [list [get_pins $name/CLK]]
      } else {
        set pins [lmap member $members {get_pins [lindex $member 1]}]
        set inst [[[$block findNet $name] getFirstOutput] getInst]
      }
      set location [list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}]]
      for {set i 0} {$i < $count} {incr i} {
        set current [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName]
        insert_buffer -buffer_cell $delay_buffer -net $current -load_pins $pins -location $location \
          -buffer_name clock_leaf_buffer_$::leaf_buffers -net_name clock_leaf_$::leaf_buffers
        [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
        incr ::leaf_buffers
        incr added
      }
    }
    puts [format "cts: round %d, latest register %.1f ps, %d delay buffers added" $round $latest $added]
    incr total $added
    if {$added == 0} {
      break
    }
  }
  return $total
}

set leaf_buffers 0
delay_groups {} $leaf_window_ps

# Registers on port paths, by their clock pins, found by a walk through the
# logic from each input port forwards and from each output port backwards
proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc port_walk {ports direction} {
  set found {}
  set seen {}
  set nets [lmap port $ports {[sta::sta_to_db_port $port] getNet}]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set output [$iterm isOutputSignal]
        if {($direction eq "forward") == $output} {
          continue
        }
        if {[is_register $inst]} {
          dict set found [string map {\\ {}} [$inst getName]]/CLK 1
        } elseif {![[$inst getMaster] isBlock]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] != $output && [$other getSigType] ni {POWER GROUND}} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set port_registers [dict merge \
  [port_walk [get_ports $port_register_inputs] forward] \
  [port_walk [get_ports $port_register_outputs] backward]]
puts "cts: [dict size $port_registers] registers on port paths"
delay_groups $port_registers $port_window_ps
puts "cts: $leaf_buffers delay buffers at gates and leaves"

proc latency_at {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {1e12 * [dict get $times $::clock_name slow]}]
}

proc clock_error {} {
  global partition_pins partition_latency
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $::clock_name] {
    lappend registers [expr {1e12 * [dict get $corners slow]}]
  }
  set registers [lsort -real $registers]
  set top [lindex $registers [expr {[llength $registers] / 2}]]
  set pins 0.0
  foreach iterm $partition_pins {
    set pins [expr {$pins + [latency_at [get_pins [[$iterm getInst] getName]/clk]]}]
  }
  set pins [expr {$pins / [llength $partition_pins]}]
  puts [format "cts: top registers %.1f ps, partition pins %.1f ps, partition registers %.1f ps" \
    $top $pins [expr {$pins + $partition_latency}]]
  set ::top_median $top
  return [expr {$pins + $partition_latency - $top}]
}

lassign [centre [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]] port_x port_y
set delay_index 0
set error [clock_error]
set step 20.0
while {abs($error) > $step / 2 && $delay_index < $max_clock_delay_buffers} {
  # Partitions late: the register tree waits. Early: the trunk waits.
  if {$error > 0} {
    set loads [lmap inst $tree_roots {get_pins [$inst getName]/A}]
  } else {
    set loads [list [get_pins [$trunk_root getName]/A]]
  }
  insert_buffer -buffer_cell $delay_buffer -net $clock_name -load_pins $loads \
    -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) + 2.0}]] \
    -buffer_name clock_delay_buffer_$delay_index -net_name clock_delay_$delay_index
  [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
  incr delay_index
  set previous $error
  set error [clock_error]
  set step [expr {abs($previous - $error)}]
  if {$error * $previous < 0 && abs($error) > abs($previous)} {
    puts "cts: the last buffer overshoots, balance stops here"
    break
  }
}
puts [format "cts: %d delay buffers, partition registers %+.1f ps from the top's" $delay_index $error]

# ----------------------------------------------------------------------------
# Common delay
# ----------------------------------------------------------------------------
# Every sink of the clock must lie between 495 and 595 ps at SS, so that the
# chip can balance this tree against its neighbours' 595 ps trees. Buffers in
# front of both branches bring the median to the middle of that band.
set common_index 0
set step 20.0
while {$::top_median < $target_latency_ps - $step / 2 && $common_index < $max_clock_delay_buffers} {
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set before $::top_median
  insert_buffer -buffer_cell $delay_buffer -net $clock_name -load_pins $loads \
    -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) + 1.0}]] \
    -buffer_name clock_common_buffer_$common_index -net_name clock_common_$common_index
  [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
  incr common_index
  set error [clock_error]
  set step [expr {$::top_median - $before}]
}
puts [format "cts: %d common delay buffers, top registers at %.1f ps against %.1f ps" \
  $common_index $::top_median $target_latency_ps]

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
read_constraints
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_stage 4_2_cts_built
report_corners 4_2_cts_built

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_2_cts
report_corners 4_2_cts

sta::redirect_file_begin $report_dir/4_2_cts_clock.rpt
foreach corner $stage_corners {
  puts "corner $corner"
  report_clock_latency -scenes $corner -digits 1
}
sta::redirect_file_end

save_stage
