# ============================================================================
# flat_late_leaf.tcl : one leaf clock net loaded with 400 fF
# ============================================================================
# Expected failure: skew
set leaf [lindex [get_nets clknet_leaf_*] 0]
puts "loading [get_full_name $leaf] with 400 fF"
set_load 400 $leaf
