# ============================================================================
# floorplan_bf_subarray.tcl : partition outline, SRAMs, pins and taps
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_libraries
read_views
read_verilog $::env(IN_DB)
link_design $top_module
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core size from the synthesized area
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* [$master getName]]} {
      incr flop_count
    }
  }
}
set grown_area [expr {$cell_area * $routed_growth}]
set core_area  [expr {($grown_area + $macro_area) / $utilization}]

# A macro flush with the top edge has its pins on M4 tracks only if its
# bottom edge is on the 48 nm track grid. The row count is the one nearest
# the wanted height at which every such macro is on the grid.
proc on_track {value} {
  set steps [expr {$value / $::track_pitch}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}
set track_pitch 0.048
set top_macro_heights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [dict exists $macro_plan [$master getName]]
      && [dict get $macro_plan [$master getName] along] eq "high"} {
    lappend top_macro_heights [expr {[$master getHeight] / double($dbu)}]
  }
}
proc rows_on_track {rows} {
  foreach height $::top_macro_heights {
    if {![on_track [expr {$::core_margin + $rows * $::row_height - $height}]]} {
      return 0
    }
  }
  return 1
}
set wanted_rows [expr {int(round(sqrt($core_area * $aspect_ratio) / $row_height))}]
for {set step 0} {$step < 64} {incr step} {
  if {[rows_on_track [expr {$wanted_rows - $step}]]} {
    set core_rows [expr {$wanted_rows - $step}]
    break
  }
  if {[rows_on_track [expr {$wanted_rows + $step}]]} {
    set core_rows [expr {$wanted_rows + $step}]
    break
  }
}
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_area / $core_height}]

# A macro flush with the east edge leaves its row segments ending on the
# site grid only if the core's width less the macro's is a whole number of
# sites, so the core takes the macro's fractional width.
set east_macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [dict exists $macro_plan [$master getName]]
      && [dict get $macro_plan [$master getName] edge] eq "east"} {
    set east_macro_width [expr {[$master getWidth] / double($dbu)}]
  }
}
set core_width [expr {round(($core_width - $east_macro_width) / $site_width) * $site_width + $east_macro_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set handle [open $report_dir/floorplan_size.rpt w]
puts $handle [format "%-28s %10.1f um2" "synthesized cell area" $cell_area]
puts $handle [format "%-28s %10d"       "flops"                 $flop_count]
puts $handle [format "%-28s %10.1f um2" "cell area after growth" $grown_area]
puts $handle [format "%-28s %10.1f um2" "macro area"            $macro_area]
puts $handle [format "%-28s %10.1f um2" "core area"             [expr {$core_width * $core_height}]]
puts $handle [format "%-28s %10.3f x %.3f um" "core"           $core_width $core_height]
puts $handle [format "%-28s %10.3f x %.3f um" "die"            $die_width $die_height]
puts $handle [format "%-28s %10.1f %%"  "placed utilization now" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $handle
puts [exec cat $report_dir/floorplan_size.rpt]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Each SRAM is found by its master and placed by its entry in the macro plan,
# flush with its core edge and with its bottom on the M4 track grid.
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![dict exists $macro_plan $name]} {
    error "no placement rule for macro master $name ([$inst getName])"
  }
  set rule   [dict get $macro_plan $name]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  switch [dict get $rule edge] {
    east    { set x [expr {$core_right - $width}] }
    west    { set x $core_left }
    default { error "macro plan edge [dict get $rule edge] is not east or west" }
  }
  switch [dict get $rule along] {
    high    { set y [expr {$core_top - $height}] }
    low     { set y $core_bottom }
    middle  { set y [expr {($core_bottom + $core_top - $height) / 2}] }
    default { error "macro plan position [dict get $rule along] is unknown" }
  }
  set y [expr {floor($y / $track_pitch + 1e-6) * $track_pitch}]

  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $rule orient]
  $inst setPlacementStatus FIRM
  puts [format "macro %-36s %-20s at %8.3f %8.3f %s" [$inst getName] $name $x $y \
    [dict get $rule orient]]
}

# ----------------------------------------------------------------------------
# Taps and macro keep-outs
# ----------------------------------------------------------------------------
# Rows within the halo of an SRAM are cut, which keeps standard cells off its
# edges and pins.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# A band in front of each SRAM's pin edge is kept free of logic in global
# placement, so that the hold buffers of its inputs find room there later.
# The blockage is soft, so repair and legalization may still use it.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left   [expr {[$box xMin] / double($dbu)}]
  set right  [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top    [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set band [list [expr {$left - $macro_halo - $pin_band_width}] $bottom \
                   [expr {$left - $macro_halo}] $top]
  } else {
    set band [list [expr {$right + $macro_halo}] $bottom \
                   [expr {$right + $macro_halo + $pin_band_width}] $top]
  }
  create_blockage -region $band -soft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Clock and reset sit at the middle of the spine edge. The other pins are
# placed by the pin placer within their edge, once now and again after the
# first global placement.
place_centre_pins

place_edge_pins

save_stage
