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
# Partition trunk
# ----------------------------------------------------------------------------
# An H-tree over the eight clock pins, which stand in pairs across the spine
# at the centre of each column: one buffer at the middle of the spine, one
# for each half and one for each column, so that every pin sees the same
# buffers and the same wire. The column buffers also feed the top's own
# registers, zone by zone, so that the top's tree and the partitions' share
# the trunk and part only at a column.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_on_row {inst x y} {
  global row_height dbu
  set row [expr {round($row_height * $dbu)}]
  $inst setOrigin [expr {round($x)}] [expr {round($y) - round($y) % $row}]
  $inst setPlacementStatus PLACED
}

set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_index 0
set column_buffers {}
proc trunk_branch {pins} {
  global block trunk_master trunk_index column_buffers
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
  place_on_row $buffer $x $y

  if {[llength $pins] <= 2} {
    foreach iterm $pins {
      $iterm connect $net
    }
    dict set column_buffers $x $buffer
  } else {
    set sorted [lsort -real -index 0 [lmap iterm $pins pin_x $xs {list $pin_x $iterm}]]
    set half [expr {[llength $sorted] / 2}]
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set child [trunk_branch [lmap entry $part {lindex $entry 1}]]
      [$child findITerm A] connect [branch_net $net $x $y $child]
    }
  }
  return $buffer
}
# A branch longer than the repeat length gets a repeater halfway along it.
# The router picks the layer of each trunk wire, and on the 110 um wires
# from the root to the halves that choice moved one half 8 to 11 ps
# against the other from run to run. Half the length leaves about a
# quarter of the wire delay.
set trunk_repeaters 0
proc branch_net {net x y child} {
  global block dbu trunk_master trunk_repeat_um trunk_repeaters
  lassign [centre [$child getBBox]] child_x child_y
  if {hypot($child_x - $x, $child_y - $y) <= $trunk_repeat_um * $dbu} {
    return $net
  }
  incr trunk_repeaters
  set repeater [odb::dbInst_create $block $trunk_master partition_clock_repeater_$trunk_repeaters]
  set output   [odb::dbNet_create $block partition_clock_repeated_$trunk_repeaters]
  $output setSigType CLOCK
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $output
  place_on_row $repeater [expr {($x + $child_x) / 2.0}] [expr {($y + $child_y) / 2.0}]
  return $output
}

set trunk_root [trunk_branch $partition_pins]
puts "cts: partition trunk of $trunk_index buffers and $trunk_repeaters repeaters"

# ----------------------------------------------------------------------------
# Register zones
# ----------------------------------------------------------------------------
# Every clock pin of the top on clk joins a zone by its column (or the west
# or east strip) and by its band: north of the spine, in it, or south of
# it. A zone hangs on its column buffer (the west strip on the first
# column's, the east strip on the last column's) through a strong head
# buffer beside that buffer, which drives the wire out to the zone. There it
# splits into branches: one to its clock gates, one to its wide clock gates
# (a broadcast stage behind one gate) and one to its ungated registers. The
# gates thus sit at the top of the zone's tree, and a gated register is
# only the gate and its own tree later than an ungated one. Those
# differences are taken up by delay at the heads of the earlier branches.
# With whole columns as zones, far gates in the strips put their registers
# up to 100 ps after the rest.
set columns [lsort -real [dict keys $column_buffers]]
set partition_xs {}
foreach iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  lappend partition_xs [$box xMin] [$box xMax]
}
set west_edge [tcl::mathfunc::min {*}$partition_xs]
set east_edge [tcl::mathfunc::max {*}$partition_xs]

# The spine lies between the lower row's top edges and the upper row's
# bottom edges.
set spine_low  [tcl::mathfunc::min {*}[lmap iterm $partition_pins {[[$iterm getInst] getBBox] yMax}]]
set spine_high [tcl::mathfunc::max {*}[lmap iterm $partition_pins {[[$iterm getInst] getBBox] yMin}]]

# A register in a column channel takes the spine's band when it lies nearer
# the spine than the die edge. A reset pipe register 26 um below the spine
# had shared a leaf with the south strip's registers, 81 um away, and
# broke the clock slew limit at TT.
set row_low  [tcl::mathfunc::min {*}[lmap iterm $partition_pins {[[$iterm getInst] getBBox] yMin}]]
set row_high [tcl::mathfunc::max {*}[lmap iterm $partition_pins {[[$iterm getInst] getBBox] yMax}]]

# Zone by column (or west and east of the partitions) and by band: north
# of the spine, the spine itself, or south of it
proc zone_of {x y} {
  global columns west_edge east_edge spine_low spine_high row_low row_high
  set channel [expr {$x >= $west_edge && $x <= $east_edge}]
  if {$y > $spine_high && !($channel && $y < ($spine_high + $row_high) / 2)} {
    set band north
  } elseif {$y < $spine_low && !($channel && $y > ($row_low + $spine_low) / 2)} {
    set band south
  } else {
    set band spine
  }
  if {$x < $west_edge} {
    return west_$band
  }
  if {$x > $east_edge} {
    return east_$band
  }
  set best 0
  for {set index 1} {$index < [llength $columns]} {incr index} {
    if {abs($x - [lindex $columns $index]) < abs($x - [lindex $columns $best])} {
      set best $index
    }
  }
  return column_${best}_$band
}

set zone_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [centre [[$iterm getInst] getBBox]] x y
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      set branch free
    } elseif {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > $wide_gate_fanout} {
      set branch wide
    } else {
      set branch gates
    }
    dict lappend zone_sinks [list [zone_of $x $y] $branch] $iterm
  }
}

set delay_master [[ord::get_db] findMaster $delay_buffer]
proc add_buffer {name master input_net x y} {
  global block
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net    [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  place_on_row $buffer $x $y
  return $net
}

set zone_nets {}
set branch_nets {}
foreach zone [lsort -unique [lmap key [dict keys $zone_sinks] {lindex $key 0}]] {
  switch -glob $zone {
    west_*   { set column 0 }
    east_*   { set column [expr {[llength $columns] - 1}] }
    column_* { set column [lindex [split $zone _] 1] }
  }
  set feeder [dict get $column_buffers [lindex $columns $column]]
  lassign [centre [$feeder getBBox]] x y
  set head [add_buffer clock_zone_$zone $trunk_master [[$feeder findITerm Y] getNet] $x $y]
  dict set zone_nets $zone [$head getName]

  # The branch buffers stand at the middle of the zone's clock pins, so
  # that the head's strong buffer drives the wire out to them.
  set xs {}
  set ys {}
  foreach branch {gates wide free} {
    if {[dict exists $zone_sinks [list $zone $branch]]} {
      foreach iterm [dict get $zone_sinks [list $zone $branch]] {
        lassign [centre [[$iterm getInst] getBBox]] sink_x sink_y
        lappend xs $sink_x
        lappend ys $sink_y
      }
    }
  }
  set middle_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set middle_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set counts {}
  foreach branch {gates wide free} {
    if {![dict exists $zone_sinks [list $zone $branch]]} {
      continue
    }
    set iterms [dict get $zone_sinks [list $zone $branch]]
    set net [add_buffer clock_zone_${zone}_$branch $delay_master $head $middle_x $middle_y]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    dict set branch_nets $zone $branch [$net getName]
    lappend counts $branch [llength $iterms]
  }
  puts [format "cts: zone %-15s on column %d, clock pins %s" $zone $column $counts]
}
[$trunk_root findITerm A] connect $clock_net

# ----------------------------------------------------------------------------
# Zone trees
# ----------------------------------------------------------------------------
# The builder gets both branches of every zone, every gated net of the top
# and the timing reference clock. A gated net left off the list would get
# no tree.
set tree_nets {}
dict for {zone branches} $branch_nets {
  lappend tree_nets {*}[dict values $branches]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
lappend tree_nets [[[$block findBTerm tref_clk] getNet] getName]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -clk_nets [join $tree_nets " "] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -apply_ndr none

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

# ----------------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------------
# The partitions' registers see the clock at their pin's latency plus the
# middle of the shortest and longest clock tree paths of the slow view.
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

# Register latencies at SS on clk, in ps, by register clock pin name
proc register_latencies {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $::clock_name] {
    dict set found [string map {\\ {}} [get_full_name $pin]] [list $pin [expr {1e12 * [dict get $corners slow]}]]
  }
  return $found
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc latency_at {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {1e12 * [dict get $times $::clock_name slow]}]
}

proc partition_registers {} {
  global partition_pins partition_latency
  set pins 0.0
  foreach iterm $partition_pins {
    set pins [expr {$pins + [latency_at [get_pins [[$iterm getInst] getName]/clk]]}]
  }
  return [expr {$pins / [llength $partition_pins] + $partition_latency}]
}

# The first net at or above a net whose name is in the list, or none
proc net_above {net names} {
  while {$net ne "NULL"} {
    if {[$net getName] in $names} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# Register latencies by the head net above them: {net {register latency}}
proc latencies_below {names} {
  set found {}
  dict for {name entry} [register_latencies] {
    lassign $entry pin latency
    set head [net_above [[sta::sta_to_db_pin $pin] getNet] $names]
    if {$head ne ""} {
      dict set found $head $name $latency
    }
  }
  return $found
}

# One more delay buffer at the head of a net, in front of the buffer that
# drives it. That buffer drives the long wire to the net's tree, so the new
# one sees only a short wire, and each step stays at about 15 ps.
proc delay_net {name} {
  global block delay_buffer dbu
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  set input  [$driver findITerm A]
  set pins   [list [get_pins [$driver getName]/A]]
  set index  [incr ::head_buffers]
  lassign [centre [$driver getBBox]] x y
  insert_buffer -buffer_cell $delay_buffer -net [[$input getNet] getName] -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_head_buffer_$index -net_name clock_head_$index
  [$input getNet] setSigType CLOCK
}
set head_buffers 0

# ----------------------------------------------------------------------------
# Branches inside a zone
# ----------------------------------------------------------------------------
# The earlier branches of each zone wait, a buffer at a time, for the
# latest branch median at the start, until they are within half a step of
# it. The target stays fixed, so that an overshoot does not move it.
set branch_names {}
dict for {zone branches} $branch_nets {
  lappend branch_names {*}[dict values $branches]
}
set below [latencies_below $branch_names]
set targets {}
dict for {zone branches} $branch_nets {
  set medians {}
  dict for {branch name} $branches {
    if {[dict exists $below $name]} {
      lappend medians [median [dict values [dict get $below $name]]]
    }
  }
  dict set targets $zone [tcl::mathfunc::max {*}$medians]
}
set settled {}
for {set round 0} {$round < $max_clock_delay_buffers} {incr round} {
  set added 0
  dict for {zone branches} $branch_nets {
    dict for {branch name} $branches {
      if {[dict exists $settled $name] || ![dict exists $below $name]} {
        continue
      }
      set difference [expr {[dict get $targets $zone] - [median [dict values [dict get $below $name]]]}]
      if {$round == 0 || $difference > $leaf_step_ps / 2.0} {
        puts [format "cts: round %d, zone %-15s %-5s %+.1f ps to its latest branch" $round $zone $branch $difference]
      }
      if {$difference < $leaf_step_ps / 2.0} {
        dict set settled $name 1
        continue
      }
      delay_net $name
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  set below [latencies_below $branch_names]
}
puts "cts: $head_buffers delay buffers at the heads of zone branches"

# ----------------------------------------------------------------------------
# Zones against the partitions
# ----------------------------------------------------------------------------
# Each zone, and the partitions' registers, wait for the latest of them, a
# buffer at a time. The partitions wait at their column buffers' outputs,
# one buffer for each column.
set zone_names [dict values $zone_nets]
set partition_heads {}
foreach column $columns {
  set buffer [dict get $column_buffers $column]
  dict set partition_heads $column [[[$buffer findITerm Y] getNet] getName]
}

proc delay_partitions {} {
  global block column_buffers partition_pins delay_buffer
  foreach iterm $partition_pins {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    set net [[$iterm getNet] getName]
    dict lappend by_net $net $pin
  }
  dict for {net pins} $by_net {
    set driver [[[$block findNet $net] getFirstOutput] getInst]
    lassign [centre [$driver getBBox]] x y
    set index [incr ::head_buffers]
    insert_buffer -buffer_cell $delay_buffer -net $net -load_pins $pins \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name clock_head_buffer_$index -net_name clock_head_$index
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  }
}

proc zone_medians {} {
  global zone_nets zone_names
  set below [latencies_below $zone_names]
  set medians [dict create partitions [partition_registers]]
  dict for {zone name} $zone_nets {
    if {[dict exists $below $name]} {
      dict set medians $zone [median [dict values [dict get $below $name]]]
    }
  }
  return $medians
}

# The latest median at the start is the target, so that an overshoot by
# part of a buffer does not move it.
set medians [zone_medians]
set latest [tcl::mathfunc::max {*}[dict values $medians]]
puts "cts: medians [dict map {key value} $medians {format %.1f $value}]"
for {set round 0} {$round < $max_clock_delay_buffers} {incr round} {
  set added 0
  dict for {key middle} $medians {
    if {$middle >= $latest - $leaf_step_ps / 2.0} {
      continue
    }
    if {$key eq "partitions"} {
      delay_partitions
    } else {
      delay_net [dict get $zone_nets $key]
    }
    incr added
  }
  if {$added == 0} {
    break
  }
  set medians [zone_medians]
}
puts "cts: medians [dict map {key value} $medians {format %.1f $value}]"
puts "cts: $head_buffers delay buffers at zone heads and partition pins"

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Registers behind a clock gate form one group with the gate, and the
# others one group for each net that clocks them. A group that ends early
# against the partitions' registers by more than the window gets delay
# buffers in front of it: at the gate's clock pin, so that the gating check
# keeps its time, or at the registers' own pins. A group that ends late is
# reported and left.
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

proc leaf_groups {} {
  set groups {}
  dict for {name entry} [register_latencies] {
    lassign $entry pin latency
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate [gate_above $net]
    set key [expr {$gate eq "" ? [list net [$net getName]] : [list gate [$gate getName]]}]
    dict lappend groups $key [list $latency $name]
  }
  return $groups
}

proc delay_groups {target window} {
  global block dbu delay_buffer leaf_rounds leaf_step_ps
  for {set round 0} {$round < $leaf_rounds} {incr round} {
    set added 0
    set late 0
    dict for {key members} [leaf_groups] {
      set group_middle [median [lmap member $members {lindex $member 0}]]
      if {$group_middle > $target + $window} {
        incr late
      }
      if {$group_middle >= $target - $window} {
        continue
      }
      set count [expr {max(1, round(($target - $group_middle) / $leaf_step_ps))}]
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
    puts [format "cts: round %d, %d delay buffers added, %d groups late by more than %.0f ps" \
      $round $added $late $window]
    if {$added == 0} {
      break
    }
  }
}

set leaf_buffers 0
delay_groups [partition_registers] $leaf_window_ps
puts "cts: $leaf_buffers delay buffers at gates and leaves"

proc clock_summary {} {
  set all [dict values [dict map {name entry} [register_latencies] {lindex $entry 1}]]
  set ::top_median [median $all]
  puts [format "cts: top registers %.1f to %.1f ps, median %.1f ps, partition registers %.1f ps" \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $::top_median [partition_registers]]
}
clock_summary

# ----------------------------------------------------------------------------
# Common delay
# ----------------------------------------------------------------------------
# Every sink of the clock must lie between 495 and 595 ps at SS, so that the
# chip can balance this tree against its neighbours' 595 ps trees. Buffers in
# front of the trunk's root, beside it, bring the median to the middle of
# that band.
set common_index 0
set step 20.0
set root_net [[[$trunk_root findITerm Y] getNet] getName]
while {$::top_median < $target_latency_ps - $step / 2 && $common_index < $max_clock_delay_buffers} {
  set before $::top_median
  delay_net $root_net
  incr common_index
  clock_summary
  set step [expr {$::top_median - $before}]
}

# One buffer step is about 24 ps, so the median can end up to 12 ps off the
# target. The last common buffer takes whichever buffer master brings the
# median nearest the target.
if {$common_index > 0} {
  set last [[[[$trunk_root findITerm A] getNet] getFirstOutput] getInst]
  set choices {}
  foreach name $common_trim_buffers {
    $last swapMaster [[ord::get_db] findMaster $name]
    clock_summary
    puts [format "cts: last common delay buffer as %s, median %.1f ps" $name $::top_median]
    dict set choices $name [expr {abs($::top_median - $target_latency_ps)}]
  }
  set best [lindex [lsort -real -stride 2 -index 1 $choices] 0]
  $last swapMaster [[ord::get_db] findMaster $best]
  clock_summary
  puts "cts: last common delay buffer [$last getName] is a $best"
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
mirror_cells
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
