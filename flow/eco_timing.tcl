# ============================================================================
# eco_timing.tcl : setup and hold repair on the routed top
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set stage_corners $stage_corners_late
set ::clock_tree_built 1
load_stage
set_propagated_clock [all_clocks]
set_dont_use $dont_use

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
proc read_extracted {name} {
  global build_dir kit_dir stage_corners
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner $stage_corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
}
# Extraction drops the router's patches from the session's database, and a
# detailed route after it then found nets broken at their pins all over the
# die. The routed stage's own SPEF is read instead.
foreach corner $stage_corners {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
report_stage 5_3_eco_routed
report_corners 5_3_eco_routed

# Each instance's master and place, and each signal net's pins
proc instance_state {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $found
}

set instances_before [instance_state]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The resizer works on the extracted parasitics, and the global routes are
# kept up to date for the nets it changes. Routed wires left 11 pins over
# the slew limit (bc_commit[3] at 523 ps against 320), so slew is repaired
# first.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_routed_ps

# Only new and resized cells move in legalization. Every other cell is
# locked in place around it.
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

# Every net on a new, resized or moved cell loses its wires and is routed
# again.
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
set added [expr {[dict size [instance_state]] - [dict size $instances_before]}]
puts "eco: $added cells added, [dict size $changed] nets changed, $rerouted of them routed before"

global_route -end_incremental
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/5_3_eco_antenna.rpt

# Saved ahead of extraction, which drops the router's patches
save_stage

read_extracted 5_3_eco
report_stage 5_3_eco
report_corners 5_3_eco
