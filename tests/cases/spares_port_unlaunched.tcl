# ============================================================================
# spares_port_unlaunched.tcl : spare_out[1] cut from its launching flop
# ============================================================================
# Expected failure: spare ports with a spare flop at each end
set block [ord::get_db_block]
set flop  [$block findInst u_spare_out_1.u_flop]
puts "output of [$flop getName] left open"
[$flop findITerm QN] disconnect
