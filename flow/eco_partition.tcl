# ============================================================================
# eco_partition.tcl : routed timing repair of the partition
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
# Extracted timing of the routed stage
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
foreach corner $stage_corners {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
report_stage 5_3_eco_routed
report_corners 5_3_eco_routed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold buffers that the tree stage put on broadcast inputs can outlast their
# need once the tree is built and routed, and one such chain on bc_data[70]
# left setup 60 ps short with hold at FF 158 ps to spare. The setup repair
# may take such buffers out again. Hold is then repaired to the tree stage's
# margin, since the extraction is exact here.
proc instance_state {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $found
}

proc net_state {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

set instances_before [instance_state]
set nets_before      [net_state]

global_route -start_incremental

# At 52% the matrix's routed nets reached 340 ps of slew at SS (20 pins over
# the 320 ps limit in sign-off), which the placement repair had not foreseen.
# Slew is repaired first, to 20% under the limit, as at the top.
set slew_margin_routed 20
repair_design -slew_margin $slew_margin_routed -cap_margin 10
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps

# Only new and resized cells move in legalization.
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

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# A net is routed again if its pins changed, which also covers the nets
# joined where a buffer was taken out, or if a cell on it moved or changed.
set changed {}
dict for {name pins} [net_state] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set changed $name [$block findNet $name]
  }
}
set instances_after [instance_state]
dict for {name state} $instances_after {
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
set removed 0
dict for {name state} $instances_before {
  if {![dict exists $instances_after $name]} {
    incr removed
  }
}
set added [expr {[dict size $instances_after] - [dict size $instances_before] + $removed}]
puts "eco: $added cells added, $removed removed, [dict size $changed] nets changed, $rerouted of them routed before"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -end_incremental
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/5_3_eco_antenna.rpt

# Saved ahead of extraction, which drops the router's patches
save_stage

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
foreach corner $stage_corners {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}
report_stage 5_3_eco
report_corners 5_3_eco
