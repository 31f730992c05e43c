# ============================================================================
# scan_insert.tcl : scan flop swap and chain stitching by location
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  return [$iterm getNet]
}

# Creates a net for a pin that has none, so that the chain can use it.
proc own_net {inst pin name} {
  set net [net_of $inst $pin]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The clock gates already take the buffered scan_en as their test enable,
# and the scan flops join the same net.
set enable_port   [$block findBTerm scan_en]
set enable_buffer [[lindex [[$enable_port getNet] getITerms] 0] getInst]
set enable_net    [net_of $enable_buffer Y]

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_swap.tcl
set swapped [swap_scan_flops $block $enable_net]

# ----------------------------------------------------------------------------
# Chain order by location
# ----------------------------------------------------------------------------
# The flops are cut into one vertical strip a chain with equal counts. Each
# chain climbs the left half of its strip and comes back down the right
# half, so that it starts and ends at the spine edge, where its ports are.
# Within a band of four rows the order snakes in x.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_x {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc band_order {insts band ascending} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$ascending ? $row : -$row}] $along $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

set by_x [lsort -real -index 0 [lmap inst $swapped {list [lindex [centre $inst] 0] $inst}]]
set total [llength $by_x]

set chains {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
  lappend chains $i [expr {([port_x scan_in\[$i\]] + [port_x scan_out\[$i\]]) / 2}]
}
set chain_order [lmap {chain x} [concat {*}[lsort -real -index 1 [lmap {c x} $chains {list $c $x}]]] {set chain}]

set band [expr {round(4 * $row_height * $dbu)}]
set order {}
for {set strip 0} {$strip < $scan_chain_count} {incr strip} {
  set chain [lindex $chain_order $strip]
  set first [expr {$strip * $total / $scan_chain_count}]
  set last  [expr {($strip + 1) * $total / $scan_chain_count - 1}]
  set members [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]
  set half [expr {[llength $members] / 2}]
  set left  [lrange $members 0 [expr {$half - 1}]]
  set right [lrange $members $half end]

  # The half nearer scan_in is climbed first.
  if {[port_x scan_in\[$chain\]] <= [port_x scan_out\[$chain\]]} {
    set path [concat [band_order $left $band 1] [band_order $right $band 0]]
  } else {
    set path [concat [band_order $right $band 1] [band_order $left $band 0]]
  }
  dict set order $chain $path
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The RTL ties scan_out low, and the tie net also serves logic constants. The
# ports leave it, and each scan port gets its own buffer at the pin, as every
# other switching port has.
set tie_net [[$block findBTerm scan_out\[0\]] getNet]
for {set i 0} {$i < $scan_chain_count} {incr i} {
  [$block findBTerm scan_out\[$i\]] disconnect
}
$tie_net rename scan_tie_low

set driver [$db findMaster $port_driver]
proc port_buffer {name port_name} {
  global block driver
  set inst [odb::dbInst_create $block $driver $name]
  set box  [lindex [[lindex [[$block findBTerm $port_name] getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  $inst setOrigin [expr {max([$box xMin], [$core xMin])}] [$core yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set report [open $report_dir/4_1_scan_chains.rpt w]
puts $report [format "%-6s %6s  %-12s %-12s %s" chain flops input output "first flop, last flop"]
for {set i 0} {$i < $scan_chain_count} {incr i} {
  set path [dict get $order $i]

  set in_buffer [port_buffer scan_in_buffer_$i scan_in\[$i\]]
  [$in_buffer findITerm A] connect [[$block findBTerm scan_in\[$i\]] getNet]
  set previous [own_net $in_buffer Y scan_in_buffered_$i]

  foreach inst $path {
    [$inst findITerm SI] connect $previous
    set previous [own_net $inst QN [$inst getName]_scan_out]
  }

  set out_net [odb::dbNet_create $block scan_out\[$i\]]
  [$block findBTerm scan_out\[$i\]] connect $out_net
  set out_buffer [port_buffer scan_out_buffer_$i scan_out\[$i\]]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net

  puts $report [format "%-6d %6d  %-12s %-12s %s, %s" $i [llength $path] scan_in\[$i\] scan_out\[$i\] \
    [[lindex $path 0] getName] [[lindex $path end] getName]]
}
close $report
puts [exec cat $report_dir/4_1_scan_chains.rpt]

# ----------------------------------------------------------------------------
# Legalization and repair
# ----------------------------------------------------------------------------
# Scan flops are a quarter wider than the flops they replace, and the scan
# enable now has every flop as a load.
set_dont_use $dont_use
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
mirror_cells
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_scan

save_stage
