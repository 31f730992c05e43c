# ============================================================================
# scan_top_segment_cut.tcl : top segment of chain 1 left out
# ============================================================================
# Expected failure: scan shift through every chain
set block [ord::get_db_block]
set net [[$block findBTerm scan_in\[1\]] getNet]
set first ""
while {$first eq ""} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$first eq "" && $next eq "NULL"} {
    error "no scan flop behind scan_in\[1\]"
  }
  if {$first eq ""} {
    set net $next
  }
}
puts "u_subarray_0/scan_in\[1\] moved ahead of [$first getName]"
[[$block findInst u_subarray_0] findITerm scan_in\[1\]] connect $net
