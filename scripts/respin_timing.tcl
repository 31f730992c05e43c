# ============================================================================
# respin_timing.tcl : setup, hold and slew of a respin level in sta
# ============================================================================
# Run in sta with LEVEL, CORNER (slow or fast), BUILD_ROOT (the respin's
# folder) and NETS (files of ECO net names). At the top, every partition
# copy is read from the partition's netlist and SPEF. FAULT may name a case
# from tests/cases, sourced before the reports.

set level      $::env(LEVEL)
set corner     $::env(CORNER)
set build_root $::env(BUILD_ROOT)
source flow/settings/asap7.tcl
set failures 0

proc result {check ok text} {
  global failures
  if {$ok} {
    puts "PASS $check $text"
  } else {
    incr failures
    puts "FAIL $check $text"
  }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
set suffix [dict get $corners $corner]
foreach lib [concat [kit_cell_libs $suffix] $macro_libs] {
  read_liberty $lib
}
set netlists [list $build_root/$level/6_final.v]
if {$level eq "treherne_bf"} {
  lappend netlists $build_root/bf_subarray/6_final.v
}
foreach netlist $netlists {
  if {![file exists $netlist]} {
    error "no netlist $netlist"
  }
  read_verilog $netlist
}
link_design $level

if {$level eq "treherne_bf"} {
  set ::outside_latency 595
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
read_spef $build_root/$level/6_final.spef
if {$level eq "treherne_bf"} {
  set copies 0
  foreach cell [get_cells u_subarray_*] {
    if {[get_property $cell ref_name] eq "bf_subarray"} {
      read_spef -path [get_full_name $cell] $build_root/bf_subarray/6_final.spef
      incr copies
    }
  }
  result partitions [expr {$copies == 8}] "$copies copies read with their SPEF"
}
set_propagated_clock [all_clocks]

if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "applying fault case $::env(FAULT)"
  source $::env(FAULT)
}

# ----------------------------------------------------------------------------
# Neighbours' latency at the fast corner
# ----------------------------------------------------------------------------
# As in the flat timing of the base: the neighbours' 595 ps at SS scale at
# FF as this tree does, by the mean register arrival at FF over that at SS.
# The slow run leaves its mean for the fast one.
proc mean_arrival {} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $times clk]} {
      set total [expr {$total + 1e12 * [lindex [dict values [dict get $times clk]] 0]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

if {$level eq "treherne_bf"} {
  file mkdir $build_root/logs
  set mean_file $build_root/logs/${level}_slow.mean
  set mean [mean_arrival]
  if {$corner eq "slow"} {
    set handle [open $mean_file w]
    puts $handle $mean
    close $handle
  } else {
    if {![file exists $mean_file]} {
      error "no $mean_file: run the slow corner first"
    }
    set handle [open $mean_file]
    set slow_mean [string trim [read $handle]]
    close $handle
    set ::outside_latency [expr {595.0 * $mean / $slow_mean}]
    set_clock_latency $::outside_latency [get_clocks clk_outside]
  }
  puts [format "ports %s: neighbours' latency %.1f ps, mean arrival here %.1f ps" \
    $corner $::outside_latency $mean]
}

# ----------------------------------------------------------------------------
# Whole level
# ----------------------------------------------------------------------------
report_parasitic_annotation
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold  [expr {1e12 * [sta::worst_slack_cmd min]}]
result setup [expr {$setup >= 0}] [format "worst slack %.1f ps at %s" $setup $corner]
result hold  [expr {$hold >= 0}]  [format "worst slack %.1f ps at %s" $hold $corner]

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 1
set text [sta::redirect_string_end]
set violations [regexp -all -line {\(VIOLATED\)$} $text]
puts $text
result slew [expr {$violations == 0}] "$violations slew and capacitance violations at $corner"

# ----------------------------------------------------------------------------
# ECO nets
# ----------------------------------------------------------------------------
set names {}
foreach file [split $::env(NETS)] {
  if {![file exists $file]} {
    error "no net list $file"
  }
  set handle [open $file]
  lappend names {*}[split [string trim [read $handle]] "\n"]
  close $handle
}
puts [format "%-32s %10s %10s %10s" net "setup (ps)" "hold (ps)" "slew (ps)"]
set worst_setup 1e9
set worst_hold  1e9
set timed 0
set missing {}
foreach name [lsort -unique $names] {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    set net [get_nets -quiet [string map {\\ ""} $name]]
  }
  if {![llength $net]} {
    lappend missing $name
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] < 2} {
    continue
  }
  set slacks {}
  foreach delay {max min} {
    set path [find_timing_paths -through $net -path_delay $delay]
    lappend slacks [expr {[llength $path] ? [get_property $path slack] : ""}]
  }
  set slew 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  lassign $slacks setup_net hold_net
  if {$setup_net ne ""} {
    set worst_setup [expr {min($worst_setup, $setup_net)}]
    set worst_hold  [expr {min($worst_hold, $hold_net)}]
    incr timed
  }
  puts [format "%-32s %10s %10s %10.1f" [get_full_name $net] \
    [expr {$setup_net eq "" ? "untimed" : [format %.1f $setup_net]}] \
    [expr {$hold_net eq "" ? "untimed" : [format %.1f $hold_net]}] $slew]
}
result eco_nets_found [expr {![llength $missing]}] "[llength $missing] ECO nets not in the netlist: [lrange $missing 0 9]"
result eco_nets [expr {$timed > 0 && $worst_setup >= 0 && $worst_hold >= 0}] \
  [format "%d timed, worst setup %.1f ps, worst hold %.1f ps at %s" $timed $worst_setup $worst_hold $corner]

if {$failures} {
  puts "TIMING FAIL ($failures checks)"
  exit 1
}
puts "TIMING PASS"
