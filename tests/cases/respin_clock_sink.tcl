# ============================================================================
# respin_clock_sink.tcl : one spare flop moved to another leaf clock net
# ============================================================================
# Expected failure: clock tree unchanged
set block [ord::get_db_block]
set flop [$block findInst u_spare_out_1.u_flop]
set clock [[$flop findITerm CLK] getNet]
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]] && $net ne $clock} {
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $net
    puts "[$flop getName]/CLK moved from [$clock getName] to [$net getName]"
    break
  }
}
