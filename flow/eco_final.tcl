# ============================================================================
# eco_final.tcl : final database and views of a routed ECO
# ============================================================================

source $::env(FLOW_DIR)/eco_spares.tcl
read_design
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# No filler is placed, because no cell moved and the base layers must stay
# those of the base.
check_placement -verbose
check_antennas -report_file $report_dir/6_final_antenna.rpt

set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
save_stage
set final [file rootname $::env(OUT_DB)]
write_def $final.def
write_verilog -remove_cells [concat $fillers [list $tap_master]] $final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final.spef
foreach corner $stage_corners {
  read_spef -corner $corner $final.spef
}
sta::redirect_file_begin $report_dir/6_final_annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
puts [exec head -n 2 $report_dir/6_final_annotation.rpt]

report_stage 6_final
report_corners 6_final

# ECO nets by their worst paths at each corner
set handle [open $build_dir/6_0_edit.nets]
set names [split [string trim [read $handle]] "\n"]
close $handle
set report [open $report_dir/6_final_eco_nets.rpt w]
puts $report [format "%-40s %-8s %12s %12s" net corner "setup (ps)" "hold (ps)"]
foreach name $names {
  set net [get_nets -quiet [plain $name]]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] < 2} {
    continue
  }
  foreach corner $stage_corners {
    set slack {}
    foreach delay {max min} {
      set path [find_timing_paths -through $net -path_delay $delay -scene $corner]
      lappend slack [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "untimed"}]
    }
    puts $report [format "%-40s %-8s %12s %12s" [plain $name] $corner {*}$slack]
  }
}
close $report
puts [exec cat $report_dir/6_final_eco_nets.rpt]
