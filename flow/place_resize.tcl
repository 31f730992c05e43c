# ============================================================================
# place_resize.tcl : port buffers, electrical repair and setup repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_stage

set_dont_use $dont_use
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constant inputs
# ----------------------------------------------------------------------------
# Synthesis gives each constant one tie cell for the whole level. Its weak
# drive then saw slews up to 3.7 ns on a net of 101 loads (the delay-line
# write mask among them), so every load gets a tie cell of its own beside
# it. The spare clusters' own tie cells are dont_touch and stay.
foreach tie [list $tie_high $tie_low] {
  lassign $tie master pin
  repair_tie_fanout -separation 0.5 $master/$pin
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ports and electrical rules
# ----------------------------------------------------------------------------
# Every switching port gets its own buffer, so the port's load and drive are
# the buffer's and not the logic's.
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
report_stage 3_3_place_repaired

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
report_stage 3_3_place_resized

save_stage
