# ============================================================================
# scan_top_segment_cut.tcl : top segment of chain 1 left out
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
  error "chain 1 ends after net [$net getName]"
}

proc stage_output {kind iterm} {
  set inst [$iterm getInst]
  if {$kind eq "flop"} {
    return [[$inst findITerm QN] getNet]
  }
  set index [string map {scan_in scan_out} [[$iterm getMTerm] getName]]
  return [[$inst findITerm $index] getNet]
}

# Walk chain 1 to the first run of top flops, and join what follows that
# run to the net that feeds it.
set net [[$block findBTerm scan_in\[1\]] getNet]
set head_net ""
while {1} {
  lassign [next_stage $net] kind iterm
  if {$kind eq "port"} {
    break
  }
  if {$kind eq "flop" && $head_net eq ""} {
    set head_net $net
    set head [[$iterm getInst] getName]
  }
  if {$kind ne "flop" && $head_net ne ""} {
    break
  }
  set net [stage_output $kind $iterm]
}
if {$head_net eq ""} {
  error "no top scan flop on chain 1"
}
puts "the $kind after the first top segment joined to the net ahead of $head"
$iterm disconnect
$iterm connect $head_net
