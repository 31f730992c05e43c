# ============================================================================
# eco_slew.tcl : slew repair on the extraction of the routed ECO
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/route_eco.tcl
set stage_corners $stage_corners_late
set ::clock_tree_built 1
load_stage
set_propagated_clock [all_clocks]
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

foreach corner $stage_corners {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}

# ----------------------------------------------------------------------------
# Pins over the routed slew margin
# ----------------------------------------------------------------------------
# The resizer of the ECO stage saw the routed parasitics of existing nets
# only. The nets of the buffers that it inserted had none, so it judged a
# BUFx2 on 100 um of wire as fast enough. Extracted, such a wire has
# about twice the capacitance and 1.4 times the resistance of the kit's
# average layer values (out_data[178] at 383 ps against 320). This stage
# works from the extraction of that route, where every net has its wires.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> name limit slew]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        error "eco: slew report names a pin that is not found: $name"
      }
      lappend found [list $pin $slew $limit]
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: slew report line not understood: $line"
    }
  }
  return $found
}

proc worst_slew_limit {} {
  sta::redirect_string_begin
  report_check_types -max_slew -digits 1
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \((MET|VIOLATED)\)$} $line -> limit]} {
      return $limit
    }
  }
  error "eco: no slew limit found in the slew report"
}

set slew_limit  [worst_slew_limit]
set slew_target [expr {$slew_limit * (1.0 - $slew_margin_routed / 100.0)}]
set_max_transition $slew_target [current_design]
set violators [slew_violators]
set above_limit 0
foreach item $violators {
  if {[lindex $item 1] > $slew_limit} {
    incr above_limit
  }
}
puts [format "eco: %d pins above %.1f ps, %d of them above the limit of %.1f ps" \
  [llength $violators] $slew_target $above_limit $slew_limit]

# Each instance's master and place, and each signal net's pins
proc instance_state {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $found
}

set instances_before [instance_state]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Slow drivers
# ----------------------------------------------------------------------------
# A driver whose own output is over the target takes the next larger cell of
# its family and flavour, until its output meets the target. The clock tree
# and the partitions keep their cells.
proc larger_cells {master} {
  global dont_use
  if {![regexp {^(.+)x([0-9p]+f?)_ASAP7_75t_([A-Z]+)$} $master -> family strength vt]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set sizes {}
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name]} {
      continue
    }
    set excluded 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    set cell_area [get_property $cell area]
    if {!$excluded && $cell_area > $area && ![dict exists $sizes $name]} {
      dict set sizes $name $cell_area
    }
  }
  return [lsort -real -index 1 -stride 2 $sizes]
}

proc driver_of {pin} {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  return [list $net [$net getFirstOutput]]
}

set clock_nets {}
foreach clock [all_clocks] {
  foreach net [sta::find_clk_nets $clock] {
    dict set clock_nets [$net getName] 1
  }
}
proc clock_net {net} {
  global clock_nets
  return [dict exists $clock_nets [$net getName]]
}

set resized 0
set drivers_done {}
foreach item $violators {
  lassign [driver_of [lindex $item 0]] net driver
  if {$driver eq "NULL" || [clock_net $net]} {
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $drivers_done [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  dict set drivers_done [$inst getName] 1
  set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  set before [get_property $output slew_max]
  set master [[$inst getMaster] getName]
  foreach {cell area} [larger_cells $master] {
    if {[get_property $output slew_max] <= $slew_target} {
      break
    }
    replace_cell [get_cells [$inst getName]] $cell
  }
  set after [get_property $output slew_max]
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    puts [format "eco: %-40s %-20s to %-20s output %.1f to %.1f ps" \
      [$inst getName] $master [[$inst getMaster] getName] $before $after]
  }
}
puts "eco: $resized drivers resized"

# ----------------------------------------------------------------------------
# Long wires
# ----------------------------------------------------------------------------
# Where the driver meets the target and its loads do not, the wire itself is
# too slow. A buffer goes halfway between the driver and those loads, so that
# each half has a quarter of the wire's delay. Loads on both sides of the
# driver along x get a buffer for each side: the partitions' reset leaves the
# middle of the spine for rst_n pins 110 to 165 um away on either side, and
# one buffer at the middle left 311 ps at the far pins (on the extraction of
# this stage's route, against the 256 ps target), so that the wires of the B
# stepping beside it pushed them over 320 ps. The top has no rows over a
# partition, and a buffer placed there was moved up to 51 um in
# legalization, so a point over a partition (with its halo) is moved to the
# nearest strip or channel, past the nearest of its edges.
set eco_buffer BUFx4f_ASAP7_75t_$vt_primary
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc kept_out {x y} {
  global keep_outs
  foreach box $keep_outs {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return $box
    }
  }
  return {}
}

proc clear_point {x y} {
  global block
  set box [kept_out $x $y]
  if {![llength $box]} {
    return [list $x $y]
  }
  set core [$block getCoreArea]
  lassign $box left bottom right top
  set best {}
  set best_distance inf
  foreach point [list [list [expr {$left - 1}] $y] [list [expr {$right + 1}] $y] \
                      [list $x [expr {$bottom - 1}]] [list $x [expr {$top + 1}]]] {
    lassign $point px py
    if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]
        || [llength [kept_out $px $py]]} {
      continue
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $point
    }
  }
  if {![llength $best]} {
    error "eco: no strip or channel found beside ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  return $best
}

set wire_loads {}
foreach item [slew_violators] {
  set pin [lindex $item 0]
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  lassign [driver_of $pin] net driver
  if {$driver eq "NULL" || [clock_net $net]} {
    continue
  }
  dict lappend wire_loads [$net getName] $pin
}

set inserted 0
set moved 0
dict for {name pins} $wire_loads {
  set net    [$block findNet $name]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  set sides [dict create west {} east {}]
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    dict lappend sides [expr {$x < $driver_x ? "west" : "east"}] [list $pin $x $y]
  }
  dict for {side loads} $sides {
    if {![llength $loads]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set side_pins {}
    foreach load $loads {
      lassign $load pin x y
      lappend side_pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set half_x [expr {round(($driver_x + $sum_x / [llength $loads]) / 2.0)}]
    set half_y [expr {round(($driver_y + $sum_y / [llength $loads]) / 2.0)}]
    lassign [clear_point $half_x $half_y] point_x point_y
    if {$point_x != $half_x || $point_y != $half_y} {
      incr moved
    }
    set x [expr {$point_x / double($dbu)}]
    set y [expr {$point_y / double($dbu)}]
    insert_buffer -buffer_cell $eco_buffer -load_pins $side_pins -location [list $x $y] \
      -buffer_name eco_slew_buffer_ -load_pins_on_diff_nets
    puts [format "eco: %-28s %2d loads %s of the driver, buffer at (%.1f, %.1f)" \
      $name [llength $side_pins] $side $x $y]
    incr inserted
  }
}
puts "eco: $moved halfway points moved off a partition"
puts "eco: $inserted buffers inserted on long wires"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# The timing ECO repairs hold on the routed stage's extraction, and its own
# reroute left a few endpoints just short at FF (-0.6 ps on the first top
# around the 52% partition). They are repaired here on the timing ECO's own
# extraction, to the same margin.
repair_timing -hold -hold_margin $hold_margin_routed_ps

# ----------------------------------------------------------------------------
# Legalization and route
# ----------------------------------------------------------------------------
# Only new and resized cells move. Every other cell is locked in place.
set locked {}
dict for {name state} [instance_state] {
  set inst [$block findInst $name]
  if {[dict exists $instances_before $name] && [dict get $instances_before $name] eq $state
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
dict for {name state} [instance_state] {
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $state} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
set rerouted 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $changed] nets changed, $rerouted of them routed before"

route_eco $report_dir/5_4_eco_slew_drc.rpt
check_antennas -report_file $report_dir/5_4_eco_slew_antenna.rpt

# Saved ahead of extraction, which drops the router's patches
save_stage

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_4_eco_slew.spef
foreach corner $stage_corners {
  read_spef -corner $corner $build_dir/5_4_eco_slew.spef
}
report_stage 5_4_eco_slew
report_corners 5_4_eco_slew

set remaining [slew_violators]
set above_limit 0
foreach item $remaining {
  if {[lindex $item 1] > $slew_limit} {
    incr above_limit
  }
}
puts [format "eco: after the route %d pins above %.1f ps, %d of them above the limit of %.1f ps" \
  [llength $remaining] $slew_target $above_limit $slew_limit]
sta::redirect_file_begin $report_dir/5_4_eco_slew_slew.rpt
report_check_types -max_slew -violators -digits 1
sta::redirect_file_end
