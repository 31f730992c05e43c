# ============================================================================
# report_long_wires.tcl : slew and slack of the output and spine paths
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set stage_corners $stage_corners_late
set ::clock_tree_built 1
read_libraries
read_db $::env(DB)
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A SPEF is read when one is given. Otherwise the global routes stored in
# the database are loaded, or the design is routed again if it has none.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner $stage_corners {
    read_spef -corner $corner $::env(SPEF)
  }
  set source "extraction"
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
  dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {![grt::have_routes]} {
    global_route -congestion_iterations 50
  }
  estimate_parasitics -global_routing
  set source "global routes"
}

# ----------------------------------------------------------------------------
# Paths by group
# ----------------------------------------------------------------------------
# Each hop is named by its start and end pins. Buffers and inverters on the
# way are walked through to find every pin whose slew counts.
proc pins_of {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $pattern] {
      lappend found $pin
    }
  }
  return $found
}

proc register_pins {patterns pin_name} {
  set found {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
      if {[llength $pin]} {
        lappend found $pin
      }
    }
  }
  return $found
}

set partition_outputs [pins_of {u_subarray_*/sa_data* u_subarray_*/sa_valid}]
set first_stage  {g_output*.u_output_pipe.first_data* g_output*.u_output_pipe.first_valid*}
set second_stage {g_output*.u_output_pipe.second_data* g_output*.u_output_pipe.second_valid*}
set east_stage   {out_data*_SDFF* g_output*.u_output_pipe.out_valid*}
set west_stage   {u_broadcast.west_*}
set column_stage {bc_data*_DFF* bc_valid*_DFF* bc_commit*_DFF* bc_cfg*_SDFF*}
set partition_inputs [pins_of {u_subarray_*/bc_*}]

set hops [list \
  "partition to first"  [list -through $partition_outputs -to [register_pins $first_stage D]] \
  "first to second"     [list -from [register_pins $first_stage CLK] -to [register_pins $second_stage D]] \
  "second to east"      [list -from [register_pins $second_stage CLK] -to [register_pins $east_stage D]] \
  "east to port"        [list -from [register_pins $east_stage CLK] -to [get_ports {out_data* out_valid*}]] \
  "spine west to column" [list -from [register_pins $west_stage CLK] -to [register_pins $column_stage D]] \
  "column to partition" [list -from [register_pins $column_stage CLK] -through $partition_inputs]]

# Every pin from a start pin through buffers and inverters, up to the next
# register, port or partition, split into data and scan. A branch whose
# only ends are scan inputs is scan, since a scan hop joins stages that the
# data does not.
proc branch_pins {net data_pins scan_pins} {
  upvar $data_pins data
  upvar $scan_pins scan
  set mine {}
  set has_data 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![$iterm isInputSignal]} {
      lappend mine $name
      continue
    }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set sub_data {}
      set sub_scan {}
      set sub_has 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set sub_has [expr {[branch_pins [$output getNet] sub_data sub_scan] || $sub_has}]
        }
      }
      if {$sub_has} {
        lappend data $name {*}$sub_data
        set has_data 1
      } else {
        lappend scan $name {*}$sub_data
      }
      lappend scan {*}$sub_scan
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend scan $name
    } else {
      lappend data $name
      set has_data 1
    }
  }
  if {[llength [$net getBTerms]]} {
    set has_data 1
  }
  if {$has_data} {
    lappend data {*}$mine
  } else {
    lappend scan {*}$mine
  }
  return $has_data
}

proc worst_of {names} {
  set worst 0.0
  set where ""
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where $name
    }
  }
  return [list $worst $where]
}

# Worst slew of the data and of the scan pins from the start pins
proc worst_slews {start_pins} {
  set data {}
  set scan {}
  foreach pin $start_pins {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      branch_pins [sta::sta_to_db_net $net] data scan
    }
  }
  return [concat [worst_of $data] [lindex [worst_of $scan] 0]]
}

proc worst_slack {arguments kind} {
  set paths [find_timing_paths {*}$arguments -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  set slack [get_property [lindex $paths 0] slack]
  return [format "%.1f" $slack]
}

set starts [dict create \
  "partition to first"   $partition_outputs \
  "first to second"      [pins_of [lmap pattern $first_stage {string cat $pattern /QN}]] \
  "second to east"       [pins_of [lmap pattern $second_stage {string cat $pattern /QN}]] \
  "east to port"         [pins_of [lmap pattern $east_stage {string cat $pattern /QN}]] \
  "spine west to column" [pins_of [lmap pattern $west_stage {string cat $pattern /QN}]] \
  "column to partition"  [pins_of [lmap pattern $column_stage {string cat $pattern /QN}]]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set file $::env(REPORT)
set handle [open $file w]
puts $handle "long wires of [file tail $::env(DB)], parasitics from $source"
puts $handle [format "%-22s %6s %10s %10s %10s %10s  %s" hop pins "slew (ps)" "setup (ps)" "hold (ps)" \
  "scan (ps)" "worst slew pin"]
dict for {hop arguments} $hops {
  set start_pins [dict get $starts $hop]
  lassign [worst_slews $start_pins] slew where scan_slew
  puts $handle [format "%-22s %6d %10.1f %10s %10s %10.1f  %s" $hop [llength $start_pins] $slew \
    [worst_slack $arguments max] [worst_slack $arguments min] $scan_slew $where]
}

set planned 0
foreach inst [$block getInsts] {
  if {[string match long_wire_buffer_* [$inst getName]]} {
    incr planned
  }
}
puts $handle "planned repeaters: $planned"
close $handle
puts [exec cat $file]

foreach {hop arguments} $hops {
  sta::redirect_file_append_begin $file
  puts "\n==== $hop, setup"
  report_checks {*}$arguments -path_delay max -fields {slew cap fanout} -digits 1
  puts "\n==== $hop, hold"
  report_checks {*}$arguments -path_delay min -digits 1
  sta::redirect_file_end
}
