# ============================================================================
# ci_unconstrained_endpoint.tcl : core clock left undefined
# ============================================================================
# Expected failure: check_setup is clean
delete_clock [get_clocks clk]
