# ============================================================================
# scan_top_tref_bypass.tcl : one tref_clk flop skipped in chain 4
# ============================================================================
# Expected failure: scan shift through every chain

set block [ord::get_db_block]

# The scan input of the next stage on a net: a flop's SI, a partition's
# scan_in pin or the chain's scan_out port, breadth first through buffers,
# since a flop's only output also drives its functional loads
proc next_stage {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $iterm]
      }
      if {[string match scan_in* $pin]} {
        return [list partition $iterm]
      }
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  error "chain 4 ends after net [$net getName]"
}

# The second flop of the chain takes its scan input from the net ahead of
# the first, which drops out of the chain.
set port [$block findBTerm scan_in\[4\]]
if {$port eq "NULL"} {
  error "no scan_in\[4\] port"
}
set ahead [$port getNet]
lassign [next_stage $ahead] kind first
if {$kind ne "flop"} {
  error "chain 4 does not begin with a flop"
}
lassign [next_stage [[[$first getInst] findITerm QN] getNet]] kind second
if {$kind ne "flop"} {
  error "chain 4 holds a single flop"
}
puts "scan input of [[$second getInst] getName] moved past [[$first getInst] getName]"
$second disconnect
$second connect [$first getNet]
