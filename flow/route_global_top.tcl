# ============================================================================
# route_global_top.tcl : top global routing with strip and spine bands
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set stage_corners $stage_corners_late
set ::clock_tree_built 1
load_stage
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router takes no layer range for a single signal net. At the top, the
# long wires of the output strips and the spine are kept off the lowest
# layers by taking capacity from them in those bands only, found from the
# partitions' boxes.
if {[info exists long_wire_layer_adjustments]} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set bands [list \
    [list [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] [$core yMax]] \
    [list [$core yMin] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] \
    [list [tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box yMax] < $middle ? [$box yMax] : [$core yMin]}}]] \
          [tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box yMin] > $middle ? [$box yMin] : [$core yMax]}}]]]]
  foreach band $bands {
    lassign $band bottom top
    set region [list [expr {[$core xMin] / double($dbu)}] [expr {$bottom / double($dbu)}] \
                     [expr {[$core xMax] / double($dbu)}] [expr {$top / double($dbu)}]]
    dict for {layer adjustment} $long_wire_layer_adjustments {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/5_1_grt_congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF carries no antenna rule, so both commands are
# expected to find nothing. They stay, so that a rule added later is seen.
repair_antennas -iterations 5
check_antennas -report_file $report_dir/5_1_grt_antenna.rpt

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------
# The reset flop feeds every clock gate's enable, and those gates sit high in
# the tree, so their gating checks are the first to miss once wires are
# routed. The resizer keeps the global routes up to date as it changes them,
# and only the nets that legalization moves are routed again.
estimate_parasitics -global_routing
report_stage 5_1_grt_routed
report_corners 5_1_grt_routed

# At the top, long nets such as the core reset, which reaches every clock
# gate's enable across the die, keep their placement buffering but see
# routed wires of 100 um and more. Their slews (up to 440 ps) are repaired
# before timing.
if {[info exists repair_design_routed] && $repair_design_routed} {
  repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_routed_ps

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt
report_corners 5_1_grt

save_stage
