# ============================================================================
# floorplan_treherne_bf.tcl : top outline, partition rows, pins and taps
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_libraries
read_views
read_verilog $::env(IN_DB)
link_design $top_module
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# ----------------------------------------------------------------------------
# Partitions by query
# ----------------------------------------------------------------------------
# Copies are found by their master and ordered by the index in their name:
# 0 to 3 form the upper row from west to east, 4 to 7 the lower row.
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    if {![regexp {_(\d+)$} [$inst getName] -> index]} {
      error "partition copy [$inst getName] has no index"
    }
    dict set copies $index $inst
  }
}
if {[dict size $copies] != 8} {
  error "found [dict size $copies] copies of $partition, not 8"
}
set master [[dict get $copies 0] getMaster]
set part_width  [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Column pitch and row positions are snapped to the partition grid with the
# channels held at or under their limits.
# The outline is held at exactly 2:1. When the rows set the height, the
# width that this adds goes to the west strip.
set column_pitch [snap_down [expr {$part_width + $column_channel}] $partition_x_grid]
set columns_span [expr {3 * $column_pitch + $part_width}]
set min_width    [expr {$west_strip + $columns_span + $east_strip}]
set min_height   [expr {2 * ($output_strip_min + $part_height) + $spine_channel}]
set die_height   [snap_up [expr {max($min_width / 2.0, $min_height)}] $partition_y_grid]
set die_width    [expr {2 * $die_height}]
set first_x      [snap_down [expr {$die_width - $east_strip - $columns_span}] $partition_x_grid]
set last_right   [expr {$first_x + $columns_span}]

set lower_y      [snap_up [expr {($die_height - $min_height) / 2 + $output_strip_min}] $partition_y_grid]
set upper_y      [snap_down [expr {$lower_y + $part_height + $spine_channel}] $partition_y_grid]
set spine        [expr {$upper_y - $lower_y - $part_height}]
set channel      [expr {$column_pitch - $part_width}]

set handle [open $report_dir/floorplan_size.rpt w]
puts $handle [format "%-24s %9.3f x %.3f um" "partition"      $part_width $part_height]
puts $handle [format "%-24s %9.3f x %.3f um" "die"            $die_width $die_height]
puts $handle [format "%-24s %9.3f"           "aspect ratio"   [expr {$die_width / $die_height}]]
puts $handle [format "%-24s %9.3f um"        "column channel" $channel]
puts $handle [format "%-24s %9.3f um"        "spine channel"  $spine]
puts $handle [format "%-24s %9.3f um"        "west strip"     $first_x]
puts $handle [format "%-24s %9.3f um"        "east strip"     [expr {$die_width - $last_right}]]
puts $handle [format "%-24s %9.3f um"        "south strip"    $lower_y]
puts $handle [format "%-24s %9.3f um"        "north strip"    [expr {$die_height - $upper_y - $part_height}]]
close $handle
puts [exec cat $report_dir/floorplan_size.rpt]
if {$channel > 12.0 + 1e-6 || $spine > 12.0 + 1e-6} {
  error "a channel is wider than 12 um"
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partition rows
# ----------------------------------------------------------------------------
# The lower row is mirrored about the x axis, so that every spine edge faces
# the spine.
dict for {index inst} $copies {
  set column [expr {$index % 4}]
  set x [expr {$first_x + $column * $column_pitch}]
  if {$index < 4} {
    set y $upper_y
    set orient R0
  } else {
    set y $lower_y
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "partition %-14s at %8.3f %8.3f %s" [$inst getName] $x $y $orient]
}

# ----------------------------------------------------------------------------
# Routing over the partitions
# ----------------------------------------------------------------------------
# The top routes over a partition on M7 only. Its own layers are blocked
# over each copy, short of the edges by a clearance, so that the pins along
# them stay open to the router.
dict for {index inst} $copies {
  set box [$inst getBBox]
  set inset [expr {round($partition_pin_clearance * $dbu)}]
  foreach layer $partition_blocked_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Core reset register
# ----------------------------------------------------------------------------
# The register after the core reset synchronizer resets every register of
# the top and enables every clock gate, from the west strip to the east
# strip. It stands in the middle of the die, in the spine where it meets
# the central column channel, and stays there, so that its buffer tree
# reaches every corner in about the same time. Left to the placer, it stood
# in the south strip, 470 um from the farthest gates, whose gating checks
# then missed by 250 ps on routed estimates. Just below the spine, it was a
# lone sink of the south strip's tree and its clock pin saw 111 ps of slew
# at TT against 60.
# It is found as the register that many stages from the reset port,
# through inverters and buffers.
proc next_register {net} {
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D"} {
      return $inst
    }
    if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]] && [$load isInputSignal]} {
      set found [next_register [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set net [[$block findBTerm $core_reset_port] getNet]
for {set stage 0} {$stage < $core_reset_stages} {incr stage} {
  set reset_register [next_register $net]
  if {$reset_register eq ""} {
    error "no register at stage [expr {$stage + 1}] from $core_reset_port"
  }
  foreach iterm [$reset_register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
}
set centre_channel [expr {$first_x + 1.5 * $column_pitch + $part_width / 2.0}]
set reset_y [expr {round(($lower_y + $part_height + 2.0) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $reset_y && [$box yMax] > $reset_y} {
    set reset_row $row
  }
}
set site    [[$reset_row getSite] getWidth]
set row_x   [[$reset_row getBBox] xMin]
set reset_x [expr {$row_x + round(($centre_channel * $dbu - $row_x) / $site) * $site}]
set reset_y [[$reset_row getBBox] yMin]
$reset_register setOrient [$reset_row getOrient]
# Taps are already in the rows, so the register steps east past any that
# it would cover.
set width [[$reset_register getMaster] getWidth]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    if {[$box yMin] == $reset_y && [$box xMax] > $reset_x && [$box xMin] < $reset_x + $width} {
      set reset_x [$box xMax]
    }
  }
}
$reset_register setLocation $reset_x $reset_y
$reset_register setPlacementStatus FIRM
puts [format "core reset register %s at %.3f %.3f" [$reset_register getName] \
  [expr {$reset_x / double($dbu)}] [expr {$reset_y / double($dbu)}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
place_centre_pins

# Each group's pins are spread evenly over its stretch of the edge, on the
# pin layer's tracks and in the order that the settings list them from the
# edge's low end. The pin placer packed them into 20 um where the spine
# meets the edge, and the top's logic then packed itself around them.
proc group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

proc spread_pins {names edge from to} {
  global block dbu die_width die_height pin_layer side_pin_layer
  set vertical [expr {$edge in {left right}}]
  set layer    [expr {$vertical ? $side_pin_layer : $pin_layer}]
  set grid     [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks   [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]
  set usable   {}
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position >= $from && $position <= $to} {
      lappend usable $position
    }
  }
  set count [llength $names]
  if {$count > [llength $usable] / 2} {
    error "[llength $usable] tracks from $from to $to um on the $edge edge for $count pins"
  }
  set step [expr {$count > 1 ? ([llength $usable] - 1) / double($count - 1) : 0}]
  set size [expr {$vertical ? {0.24 0.024} : {0.024 0.24}}]
  set index 0
  foreach name $names {
    set position [lindex $usable [expr {round($index * $step)}]]
    switch $edge {
      left   { set location [list 0 $position] }
      right  { set location [list $die_width $position] }
      bottom { set location [list $position 0] }
      top    { set location [list $position $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

dict for {name group} $pin_groups {
  set edge [dict get $group edge]
  set to   [dict get $group to]
  if {$to < 0} {
    set to [expr {($edge in {bottom top} ? $die_width : $die_height) + $to}]
  }
  set names [group_ports [dict get $group ports]]
  spread_pins $names $edge [dict get $group from] $to
  puts [format "pins %-8s %4d on the %-6s edge from %6.1f to %6.1f um" $name [llength $names] $edge \
    [dict get $group from] $to]
}

save_stage
