# ============================================================================
# eco_ports.tcl : output port hold against the neighbours' clock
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

foreach corner $stage_corners {
  read_spef -corner $corner $build_dir/5_4_eco_slew.spef
}

# ----------------------------------------------------------------------------
# Neighbours' clock at the output ports
# ----------------------------------------------------------------------------
# The SDC times the ports from the mean arrival of this block's registers,
# while the neighbours' trees reach their registers at 595 ps at SS, and at
# FF at 595 ps scaled as this tree scales, as flat timing takes them. An
# output register early in the tree then meets hold here and misses it
# there (out_data[199], clocked at 502 ps at SS, -12.6 ps at FF in flat
# timing). The output ports' minimum delay is therefore lowered by the
# neighbours' lead over the SDC's reference register, first at FF, where it
# binds, and the hold repair runs against it. SS is checked afterwards and
# repaired at its own, larger lead only if it still misses.

# The SDC's reference register, chosen when it was read
set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] != 1} {
  error "eco: expected one reference register of clk in the SDC, found [llength $chosen]"
}
set reference_pin $::clock_arrival::chosen([lindex $chosen 0])
set reference [list -clock clk -reference_pin $reference_pin]

# A hold check takes the reference register's early, derated arrival, and
# the neighbours' latency is ideal, so the lead counts from the former.
lassign [::clock_arrival::measure clk] clock_name pins means
set early [::clock_arrival::edges [lindex [$reference_pin vertices] 0] rise min]
set mean_slow  [expr {1e12 * [dict get $means slow]}]
set mean_fast  [expr {1e12 * [dict get $means fast]}]
set early_slow [expr {1e12 * [dict get $early [list clk slow rise]]}]
set early_fast [expr {1e12 * [dict get $early [list clk fast rise]]}]
set outside_slow $clock_limit_ps
set outside_fast [expr {$clock_limit_ps * $mean_fast / $mean_slow}]
set lead_slow [expr {$outside_slow - $early_slow}]
set lead_fast [expr {$outside_fast - $early_fast}]
puts [format "eco: neighbours at %.1f ps (slow) and %.1f ps (fast); reference %s early at %.1f and %.1f ps" \
  $outside_slow $outside_fast [get_full_name $reference_pin] $early_slow $early_fast]

# The tref_clk scan output has no such neighbour.
set port_hold_margin_ps 2
set port_hold_skip      {scan_out[4]}
set outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $port_hold_skip} {
    lappend outputs $port
  }
}

# Worst hold slack of the output ports at one corner
proc worst_port_hold {corner} {
  global outputs
  set worst inf
  foreach path [find_timing_paths -to $outputs -path_delay min -corner $corner] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc instance_state {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $found
}

set instances_before [instance_state]
global_route -start_incremental

set_output_delay {*}$reference -min [expr {-$lead_fast}] $outputs
puts [format "eco: output hold at the fast lead, worst %.1f ps at fast" [worst_port_hold fast]]
repair_timing -hold -hold_margin $port_hold_margin_ps

set_output_delay {*}$reference -min [expr {-$lead_slow}] $outputs
set worst_slow [worst_port_hold slow]
puts [format "eco: output hold at the slow lead, worst %.1f ps at slow" $worst_slow]
if {$worst_slow < $port_hold_margin_ps} {
  repair_timing -hold -hold_margin $port_hold_margin_ps
}
set_output_delay {*}$reference -min 0 $outputs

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
set added [expr {[dict size [instance_state]] - [dict size $instances_before]}]
puts "eco: $added cells added, [dict size $changed] nets changed, $rerouted of them routed before"

route_eco $report_dir/5_5_eco_ports_drc.rpt
check_antennas -report_file $report_dir/5_5_eco_ports_antenna.rpt

# Saved ahead of extraction, which drops the router's patches
save_stage

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_5_eco_ports.spef
foreach corner $stage_corners {
  read_spef -corner $corner $build_dir/5_5_eco_ports.spef
}
report_stage 5_5_eco_ports
report_corners 5_5_eco_ports

set_output_delay {*}$reference -min [expr {-$lead_fast}] $outputs
set after_fast [worst_port_hold fast]
set_output_delay {*}$reference -min [expr {-$lead_slow}] $outputs
set after_slow [worst_port_hold slow]
set_output_delay {*}$reference -min 0 $outputs
puts [format "eco: after the route, output hold at the neighbours' clock %.1f ps at fast, %.1f ps at slow" \
  $after_fast $after_slow]
