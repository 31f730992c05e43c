# ============================================================================
# eco_timing.tcl : setup and hold repair on the routed top
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/route_eco.tcl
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

# ----------------------------------------------------------------------------
# Zone heads against the clock limit
# ----------------------------------------------------------------------------
# The zone heads were balanced on placement estimates. Routed, the long
# wires from the spine out to the north and south strips came out up to
# 45 ps later than estimated (the first output stage of subarray 0 at
# 602 ps against 595). A zone whose latest register lies above the limit
# less the margin loses delay buffers at its head, the latest first, as
# long as its earliest register stays inside the band.
set clock_nets_changed {}
set zone_heads {}
foreach net [$block getNets] {
  if {[regexp {^clock_zone_(column_[0-9]+|west|east)_(north|south|spine)$} [$net getName]]} {
    lappend zone_heads [$net getName]
  }
}

proc zone_of_register {net} {
  global zone_heads
  while {$net ne "NULL"} {
    if {[$net getName] in $zone_heads} {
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

proc slow_latency {pin} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [expr {1e12 * [dict get $times clk slow]}]
}

sta::worst_slack_cmd max
set zone_latencies {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set zone [zone_of_register [[sta::sta_to_db_pin $pin] getNet]]
  if {$zone ne ""} {
    dict lappend zone_latencies $zone [expr {1e12 * [dict get $corners slow]}]
  }
}

set late_limit  [expr {$clock_limit_ps - $clock_margin_routed_ps}]
set early_limit [expr {$clock_limit_ps - 100 + $clock_margin_routed_ps}]
set removed_heads 0
dict for {zone latencies} $zone_latencies {
  set latest   [tcl::mathfunc::max {*}$latencies]
  set earliest [tcl::mathfunc::min {*}$latencies]
  set head [[[$block findNet $zone] getFirstOutput] getInst]
  set taken 0.0
  while {$latest - $taken > $late_limit} {
    set input [[$head findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_head_buffer_* [[$driver getInst] getName]]
        || [llength [$input getITerms]] != 2} {
      break
    }
    set buffer [$driver getInst]
    set step [expr {[slow_latency [$head getName]/A] - [slow_latency [$buffer getName]/A]}]
    if {$earliest - $taken - $step < $early_limit} {
      break
    }
    set upstream [[$buffer findITerm A] getNet]
    [$head findITerm A] disconnect
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $input
    [$head findITerm A] connect $upstream
    dict set clock_nets_changed [$upstream getName] $upstream
    set taken [expr {$taken + $step}]
    incr removed_heads
  }
  if {$taken > 0} {
    puts [format "eco: zone %-28s %.1f to %.1f ps, %.1f ps of head delay taken out" \
      $zone $earliest $latest $taken]
  }
}
puts "eco: $removed_heads zone head delay buffers taken out"

repair_design -slew_margin $slew_margin_routed -cap_margin 10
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
dict for {name net} $clock_nets_changed {
  if {[$block findNet $name] ne "NULL"} {
    dict set changed $name $net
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

route_eco $report_dir/5_3_eco_drc.rpt
check_antennas -report_file $report_dir/5_3_eco_antenna.rpt

# Saved ahead of extraction, which drops the router's patches
save_stage

read_extracted 5_3_eco
report_stage 5_3_eco
report_corners 5_3_eco
