# ============================================================================
# ci_unmatched_constraint.tcl : hold exception on a misspelt reset port
# ============================================================================
# Expected failure: every constraint matches an object
utl::teeStringBegin
set_false_path -hold -from [get_ports rst_nn]
append sdc_messages [utl::teeStringEnd]
