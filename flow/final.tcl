# ============================================================================
# final.tcl : filler, final database, netlist and parasitics
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set stage_corners $stage_corners_late
set ::clock_tree_built 1
load_stage
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# Each flavour has its own implant, so a gap takes fillers of its
# neighbours' flavour.
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# A Verilog netlist cannot hold a net and an instance of one name, which the
# spare stage gives its tie nets. Such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# Saved ahead of extraction, which drops the router's patches
save_stage
set final [file rootname $::env(OUT_DB)]
write_def $final.def
write_verilog -remove_cells [concat $fillers [list $tap_master]] $final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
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

sta::redirect_file_begin $report_dir/6_final_clock.rpt
foreach corner $stage_corners {
  puts "corner $corner"
  report_clock_latency -scenes $corner -digits 1
}
sta::redirect_file_end
