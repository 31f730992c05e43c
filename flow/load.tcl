# ============================================================================
# load.tcl : libraries, views and constraints for OpenROAD stages
# ============================================================================

source $::env(FLOW_DIR)/settings/asap7.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl

set_thread_count $::env(THREADS)
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------
# Cell libraries go first, so that the session's units are Liberty's ps and
# fF, as the SDC is written.
proc read_libraries {} {
  global corners macro_libs stage_corners partition_views

  # Arcs that differ between the kit's corners, and the SRAMs' single view
  # read once for each corner
  suppress_message STA 1111
  suppress_message STA 1212
  suppress_message STA 1140

  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    set suffix [dict get $corners $corner]
    foreach lib [concat [kit_cell_libs $suffix] $macro_libs] {
      read_liberty -corner $corner $lib
    }
    if {[info exists partition_views]} {
      read_liberty -corner $corner [dict get $partition_views $corner]
    }
  }
}

proc read_views {} {
  global tech_lef cell_lefs macro_lefs extra_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $extra_lefs] {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics estimate
# ----------------------------------------------------------------------------
# The messages of the SDC read are kept, so that a name that matches nothing
# can be caught later.
set sdc_messages ""

proc read_constraints {} {
  global kit_dir top_module flow_free_ports sdc_messages
  utl::teeStringBegin
  read_sdc constraints/$top_module.func.sdc
  set sdc_messages [utl::teeStringEnd]

  # The scan enable is left free in the flow, so that the resizer sees the
  # shift paths as well as the functional ones. The port itself changes only
  # at the 10 ns shift period, so its paths get ten core periods here, where
  # one would ask for a 941 ps tree to every scan flop.
  foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
    set_multicycle_path -setup 10 -from [get_ports $port]
    set_multicycle_path -hold 9 -from [get_ports $port]
  }

  # The kit's layer RC, with clock wires on M5 in place of its averaged
  # clock value (51 ohm/um against M5's 19).
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# At the top, optimize_mirroring gave a different database from the same
# input in each run, at one thread as well as at eight, and without it five
# runs were identical. The top therefore leaves its cells unmirrored.
proc mirror_cells {} {
  if {$::env(LEVEL) ne "treherne_bf"} {
    optimize_mirroring
  }
}

proc load_stage {} {
  read_libraries
  read_db $::env(IN_DB)
  read_constraints
}

# Buffers added by placement and repair take their supply nets by the rules
# that the power grid stage stored in the database.
proc save_stage {} {
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
  }
  write_db $::env(OUT_DB)
}

# ----------------------------------------------------------------------------
# Centre pins
# ----------------------------------------------------------------------------
# Clock and reset stand at the middle of the bottom edge, four tracks apart
# and on the pin layer's tracks, so that a copy of the block keeps them on
# the parent's grid. They are FIRM, and the pin placer leaves them.
proc place_centre_pins {} {
  global centre_pins pin_layer
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
  set xs     [$tracks getGridX]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set nearest 0
  for {set i 0} {$i < [llength $xs]} {incr i} {
    if {abs([lindex $xs $i] - $middle) < abs([lindex $xs $nearest] - $middle)} {
      set nearest $i
    }
  }
  set index [expr {$nearest - 2 * ([llength $centre_pins] / 2)}]
  foreach port $centre_pins {
    set x [expr {[lindex $xs $index] / double($dbu)}]
    place_pin -pin_name $port -layer $pin_layer -location [list $x 0] -pin_size {0.024 0.24}
    incr index 4
  }
}

# ----------------------------------------------------------------------------
# Edge pins
# ----------------------------------------------------------------------------
# Pins are held to their edges by the settings' port patterns. Pins already
# placed as fixed (clock, reset) stay where they are.
proc place_edge_pins {} {
  global edge_pins pin_layer side_pin_layer
  dict for {edge patterns} $edge_pins {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    set_io_pin_constraint -pin_names $names -region $edge:*
  }
  place_pins -hor_layers $side_pin_layer -ver_layers $pin_layer \
    -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_stage {name} {
  global report_dir
  set file $report_dir/$name.rpt
  sta::redirect_file_begin $file
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_design_area
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  sta::redirect_file_end
  puts [exec head -n 6 $file]
}

# Worst setup, setup TNS and worst hold at each loaded corner, in ps
proc report_corners {name} {
  global report_dir stage_corners
  set handle [open $report_dir/${name}_corners.rpt w]
  puts $handle [format "%-8s %12s %12s %12s" corner "setup (ps)" "TNS (ps)" "hold (ps)"]
  foreach corner $stage_corners {
    puts $handle [format "%-8s %12.1f %12.1f %12.1f" $corner \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}]]
  }
  close $handle
  puts [exec cat $report_dir/${name}_corners.rpt]
}
