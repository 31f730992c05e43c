# ============================================================================
# cts.tcl : clock tree, SRAM clock pins, setup and hold repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set stage_corners $stage_corners_late
load_stage

set block [ord::get_db_block]
set_dont_use $dont_use
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off the clock net here
# and hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -apply_ndr none

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------
# Each SRAM gets a tree buffer beside its clock pin. Hung straight on the
# nearest ungated leaf, the delay-line SRAM was 60 um from its driver and
# clocked 100 ps after the flops, which cost 2,754 hold buffers.
set dbu [$block getDbUnitsPerMicron]
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sram_buffers {}
set index 0
foreach iterm $sram_pins {
  set sram [$iterm getInst]
  if {![dict exists $sram_buffers [$sram getName]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] \
      sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lassign [centre [$iterm getBBox]] x y
    set x [expr {[$sram getOrient] eq "R0" ? [[$sram getBBox] xMin] - round(($macro_halo + 1.0) * $dbu)
                                          : [[$sram getBBox] xMax] + round($macro_halo * $dbu)}]
    $buffer setOrigin $x [expr {$y - $y % round($row_height * $dbu)}]
    $buffer setPlacementStatus PLACED
    dict set sram_buffers [$sram getName] $buffer
    incr index
  }
  $iterm connect [[[dict get $sram_buffers [$sram getName]] findITerm Y] getNet]
}

# ----------------------------------------------------------------------------
# SRAM clock balance
# ----------------------------------------------------------------------------
# Each SRAM buffer is fed from the ungated tree net that brings its SRAM
# nearest the flops' median latency at SS. The candidates are tried in turn
# on placement estimates.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc latency_at {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {1e12 * [dict get $times clk $corner]}]
}

# True when the net is reached from the clock port through buffers alone.
proc ungated {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set flop_latencies {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  lappend flop_latencies [expr {1e12 * [dict get $corners slow]}]
}
set flop_latencies [lsort -real $flop_latencies]
set target [lindex $flop_latencies [expr {[llength $flop_latencies] / 2}]]
puts [format "cts: flop latency at SS %.1f to %.1f ps, median %.1f ps" \
  [lindex $flop_latencies 0] [lindex $flop_latencies end] $target]

set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {(^|/)(clkbuf|delaybuf)_} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [ungated $net]} {
    lappend candidates $net
  }
}
puts "cts: [llength $candidates] ungated tree nets to feed the SRAM buffers from"

# Hangs a clock input on the candidate net that brings the pin nearest the
# target latency at SS.
proc hang_on_best_net {input clock_pin candidates target} {
  set best ""
  set best_error 0
  foreach net $candidates {
    $input connect $net
    estimate_parasitics -placement
    set error [expr {abs([latency_at $clock_pin slow] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
    $input disconnect
  }
  $input connect $best
  estimate_parasitics -placement
  puts [format "cts: %s fed from %s, %.1f ps at SS against the median %.1f ps" $clock_pin \
    [$best getName] [latency_at $clock_pin slow] $target]
}

dict for {name buffer} $sram_buffers {
  set clock_pin ""
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] eq [[$buffer findITerm Y] getNet]} {
      set clock_pin $name/[[$iterm getMTerm] getName]
    }
  }
  hang_on_best_net [$buffer findITerm A] $clock_pin $candidates $target
}

# ----------------------------------------------------------------------------
# Early flops
# ----------------------------------------------------------------------------
# The builder leaves a few flops on a trunk buffer of the ungated tree, up to
# 60 ps ahead of the median. Each is moved to the one of its eight nearest
# ungated nets that brings it closest to the median, as the SRAMs are.
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set latency [expr {1e12 * [dict get $corners slow]}]
  set iterm [sta::sta_to_db_pin $pin]
  if {$latency > $target - $early_limit_ps || ![ungated [$iterm getNet]]} {
    continue
  }
  set clock_pin [get_full_name $pin]
  lassign [centre [$iterm getBBox]] x y
  set nearest [lsort -real -index 0 [lmap net $candidates {
    lassign [centre [[[$net getFirstOutput] getInst] getBBox]] net_x net_y
    list [expr {abs($net_x - $x) + abs($net_y - $y)}] $net
  }]]
  $iterm disconnect
  hang_on_best_net $iterm $clock_pin [lmap entry [lrange $nearest 0 7] {lindex $entry 1}] $target
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_2_cts_built
report_corners 4_2_cts_built

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
mirror_cells
check_placement -verbose

estimate_parasitics -placement
report_stage 4_2_cts
report_corners 4_2_cts

# ----------------------------------------------------------------------------
# Insertion delay and skew by corner
# ----------------------------------------------------------------------------
sta::redirect_file_begin $report_dir/4_2_cts_clock.rpt
foreach corner $stage_corners {
  puts "corner $corner"
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}
sta::redirect_file_end
puts [exec cat $report_dir/4_2_cts_clock.rpt]

save_stage
