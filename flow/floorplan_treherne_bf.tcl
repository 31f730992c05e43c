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
# Taps and keep-outs
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
place_centre_pins

dict for {name group} $pin_groups {
  set names {}
  foreach pattern [dict get $group ports] {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set edge [dict get $group edge]
  set to   [dict get $group to]
  if {$to < 0} {
    set to [expr {($edge in {bottom top} ? $die_width : $die_height) + $to}]
  }
  set_io_pin_constraint -pin_names $names -region "$edge:[dict get $group from]-$to"
}
place_pins -hor_layers $side_pin_layer -ver_layers $pin_layer \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

save_stage
