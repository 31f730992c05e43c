# ============================================================================
# flat_timing.tcl : flat timing and clock tree limits in sta
# ============================================================================
# Run in sta with LEVEL, CORNER (slow or fast) and BUILD_ROOT. At the top, every
# partition copy is read from the partition's own netlist and SPEF.
# FAULT may name a case from tests/cases, sourced before the reports.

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
# Limits of the specification
# ----------------------------------------------------------------------------
# Clock limits in ps at SS: insertion to any flip-flop or SRAM clock pin,
# spread of those arrivals, and at the top the band that every sink of clk
# must lie in.
set limits {
  bf_subarray {insertion 350 skew 80  band {}}
  treherne_bf {insertion 595 skew 100 band {495 595}}
}
set limit [dict get $limits $level]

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

# Ports are timed against outside clocks at the neighbours' latency.
if {$level eq "treherne_bf"} {
  set ::outside_latency 595
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

read_spef $build_root/$level/6_final.spef
set partitions {}
if {$level eq "treherne_bf"} {
  foreach cell [get_cells -hierarchical u_subarray_*] {
    if {[get_property $cell ref_name] eq "bf_subarray"} {
      lappend partitions [get_full_name $cell]
      read_spef -path [get_full_name $cell] $build_root/bf_subarray/6_final.spef
    }
  }
  result partitions [expr {[llength $partitions] == 8}] "[llength $partitions] copies read with their SPEF"
}
set_propagated_clock [all_clocks]

if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "applying fault case $::env(FAULT)"
  source $::env(FAULT)
}

report_parasitic_annotation

# ----------------------------------------------------------------------------
# Neighbours' latency at the fast corner
# ----------------------------------------------------------------------------
# The specification gives the neighbours' 595 ps at SS only. Their trees
# are built to the same figure, so at FF they are taken to scale as this
# tree does: 595 ps times the mean arrival at FF over the mean at SS. The
# slow run leaves its mean for the fast one.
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
  set mean_file $build_root/flat/${level}_slow.mean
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
# Setup and hold
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold  [expr {1e12 * [sta::worst_slack_cmd min]}]
result setup [expr {$setup >= 0}] [format "worst slack %.1f ps at %s" $setup $corner]
result hold  [expr {$hold >= 0}]  [format "worst slack %.1f ps at %s" $hold $corner]

# ----------------------------------------------------------------------------
# Clock arrival at every sink of clk
# ----------------------------------------------------------------------------
# Arrivals are nominal: the SDC's on-chip variation derates are taken off
# for this part, since the limits bound the tree itself. The timer's skew
# between launching and capturing registers, with the derates, is printed
# first for comparison.
proc arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {[dict exists $times clk]} {
      dict set found [get_full_name $pin] [expr {1e12 * [lindex [dict values [dict get $times clk]] 0]}]
    }
  }
  return $found
}

report_clock_skew -setup -digits 1
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set nominal [arrivals]

# SRAM clock pins are sinks as well as registers
set sram_pins [get_pins -hierarchical -filter "direction == input" {*/clk */rclk */wclk}]
set sram_count 0
foreach pin $sram_pins {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $cell] && [dict exists $nominal [get_full_name $pin]]} {
    incr sram_count
  }
}

set count [dict size $nominal]
result sinks [expr {$count > 0 && $sram_count > 0}] "$count clock pins of clk, $sram_count of them on SRAMs"

set values [lsort -real [dict values $nominal]]
set earliest [lindex $values 0]
set latest   [lindex $values end]
set median   [lindex $values [expr {$count / 2}]]
set spread   [expr {$latest - $earliest}]
dict for {pin time} $nominal {
  if {$time == $earliest} { set earliest_pin $pin }
  if {$time == $latest}   { set latest_pin $pin }
}

puts [format "clock %s: earliest %.1f ps (%s), median %.1f ps, latest %.1f ps (%s)" \
  $corner $earliest $earliest_pin $median $latest $latest_pin]

# The limits are those at SS. The fast corner is reported only.
if {$corner eq "slow"} {
  result insertion [expr {$latest <= [dict get $limit insertion]}] \
    [format "%.1f ps against %d ps" $latest [dict get $limit insertion]]
  result skew [expr {$spread <= [dict get $limit skew]}] \
    [format "%.1f ps against %d ps" $spread [dict get $limit skew]]
  set band [dict get $limit band]
  if {[llength $band]} {
    set outside 0
    dict for {pin time} $nominal {
      if {$time < [lindex $band 0] || $time > [lindex $band 1]} {
        incr outside
      }
    }
    result band [expr {$outside == 0}] [format "%d of %d sinks outside %d to %d ps" \
      $outside $count {*}$band]
  }
}

if {$failures} {
  puts "FLAT FAIL ($failures checks)"
  exit 1
}
puts "FLAT PASS"
exit 0
