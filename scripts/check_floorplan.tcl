# ============================================================================
# check_floorplan.tcl : floorplan and scan targets against layout and settings
# ============================================================================
# Run in openroad with DB (a database of the level), LEVEL and SETTINGS (the
# level's settings file, or a case from tests/cases).

set level    $::env(LEVEL)
set settings $::env(SETTINGS)
set db_file  $::env(DB)

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
set targets {
  bf_subarray {
    utilization     52.0
    slvt            32.0
    pin_layer       M5
    supply_layer    M6
    min_layer       M2
    max_layer       M6
    orientations    {R0 MY}
    scan_chains     4
    edges {
      bottom {clk rst_n bc_valid bc_commit bc_cfg bc_data* spare_in* spare_out* scan_en scan_in* scan_out*}
      top    {sa_valid sa_data*}
    }
    centre          {clk rst_n}
  }
  treherne_bf {
    utilization     {}
    slvt            32.0
    pin_layer       {}
    supply_layer    M9
    min_layer       M2
    max_layer       M7
    orientations    {R0 MX}
    scan_chains     5
    edges {
      bottom {clk rst_n tref_clk tref_rst_n tref_strobe}
      left   {in_valid in_data* status_valid status_data* status_ready scan_en scan_in* scan_out*}
      right  {out_valid* out_data*}
    }
    centre          {clk rst_n}
  }
}
# Placed utilization must lie below the routed target by the growth still to
# come (scan, clock tree, hold buffers) and at most 3 points above it. On a
# routed database the band is 1 point each way.
set placed_band {12.0 3.0}
set routed_band {1.0 1.0}

set target [dict get $targets $level]
set failures 0

# Open items of this script stand in signoff/pending under keys without a
# colon, such as floorplan_utilization. A listed miss is reported as open, and
# a listed item that passes fails, so that its row gets removed.
set pending {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^(floorplan_\w+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $pending_file
}

proc result {check problems {key ""}} {
  global failures pending
  set listed [expr {$key ne "" && [dict exists $pending $key]}]
  if {[llength $problems] && $listed} {
    puts "OPEN $check (pending $key: [dict get $pending $key])"
    foreach problem [lrange $problems 0 14] {
      puts "     $problem"
    }
  } elseif {[llength $problems]} {
    incr failures
    puts "FAIL $check"
    foreach problem [lrange $problems 0 14] {
      puts "     $problem"
    }
  } elseif {$listed} {
    incr failures
    puts "FAIL $check passes, so its pending row $key must be removed"
  } else {
    puts "PASS $check"
  }
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The level's settings use the kit's cell names, so the kit's come first.
source flow/settings/asap7.tcl
source $settings

set problems {}
if {[dict get $target utilization] ne ""
    && abs(100 * $utilization - [dict get $target utilization]) > 1e-6} {
  lappend problems "utilization is set to [expr {100 * $utilization}]%"
}
foreach {name key} {pin_layer pin_layer supply_pin_layer supply_layer
                    min_routing_layer min_layer max_routing_layer max_layer} {
  set wanted [dict get $target $key]
  if {$wanted ne "" && [set $name] ne $wanted} {
    lappend problems "$name is [set $name], the target is $wanted"
  }
}
foreach orientation $macro_orientations {
  if {$orientation ni [dict get $target orientations]} {
    lappend problems "macro orientation $orientation is allowed"
  }
}
if {[info exists macro_plan]} {
  dict for {master rule} $macro_plan {
    if {[dict get $rule orient] ni [dict get $target orientations]} {
      lappend problems "$master is planned in [dict get $rule orient]"
    }
  }
}
if {[info exists scan_chain_count] && $scan_chain_count != [dict get $target scan_chains]} {
  lappend problems "scan_chain_count is $scan_chain_count"
}
result "settings hold the targets" $problems

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
read_db $db_file
# A fault case may change the database once it is read.
if {[info procs fault_after_read] ne ""} {
  fault_after_read
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc area_of {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [area_of [$inst getBBox]]}]
}
set percent [expr {100 * $used / [area_of $core]}]
set routed [expr {[llength [lsearch -all -inline -not [lmap net [$block getNets] {$net getWire}] NULL]] > 0}]
set problems {}
set wanted [dict get $target utilization]
if {$wanted ne ""} {
  lassign [expr {$routed ? $routed_band : $placed_band}] below above
  if {$percent < $wanted - $below || $percent > $wanted + $above} {
    lappend problems [format "%.1f%% lies outside %.1f%% to %.1f%%" $percent \
      [expr {$wanted - $below}] [expr {$wanted + $above}]]
  }
}
result [format "utilization %.1f%% (%s, %s)" $percent \
  [expr {$routed ? "routed" : "before routing"}] \
  [expr {$wanted eq "" ? "no target" : "target $wanted%"}]] $problems

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"
      || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set problems {}
if {$cells == 0} {
  lappend problems "no standard cell found"
} elseif {$share > [dict get $target slvt]} {
  lappend problems [format "%d of %d cells are SLVT" $slvt $cells]
}
result [format "SLVT share %.1f%% of %d cells (at most %s%%)" $share $cells [dict get $target slvt]] $problems

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------
set problems {}
set halo [expr {round([info exists macro_halo] ? $macro_halo * $dbu : 0)}]
foreach inst $macros {
  if {[$inst getOrient] ni [dict get $target orientations]} {
    lappend problems "[$inst getName] ([[$inst getMaster] getName]) is in [$inst getOrient]"
  }
}
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo
        && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      lappend intruders "[$inst getName] inside the keep-out of [$macro getName]"
    }
  }
}
lappend problems {*}$intruders
result "macros in [join [dict get $target orientations] { or }], keep-outs clear" $problems

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_edge {box} {
  global die
  set tolerance 1
  if {[$box yMin] - [$die yMin] <= $tolerance} { return bottom }
  if {[$die yMax] - [$box yMax] <= $tolerance} { return top }
  if {[$box xMin] - [$die xMin] <= $tolerance} { return left }
  if {[$die xMax] - [$box xMax] <= $tolerance} { return right }
  return inside
}

set problems {}
set wanted_layer [dict get $target pin_layer]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend problems "$name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$kind in {POWER GROUND}} {
        if {$layer ne [dict get $target supply_layer]} {
          lappend problems "supply pin $name on $layer"
        }
        continue
      }
      if {$wanted_layer ne "" && $layer ne $wanted_layer} {
        lappend problems "$name on $layer"
      }
      set edge [pin_edge $box]
      set expected ""
      dict for {side patterns} [dict get $target edges] {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set expected $side
          }
        }
      }
      if {$expected eq ""} {
        lappend problems "$name has no edge in the targets"
      } elseif {$edge ne $expected} {
        lappend problems "$name on the $edge edge, not $expected"
      }
      foreach pattern [dict get $target centre] {
        set off [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x)}]]
        if {[string match $pattern $name] && $off > 5.0} {
          lappend problems [format "%s is %.1f um from the centre line" $name $off]
        }
      }
    }
  }
}
# The settings must send each port to its target edge as well.
if {[info exists edge_pins]} {
  dict for {side patterns} $edge_pins {
    foreach pattern $patterns {
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} {
          continue
        }
        dict for {target_side target_patterns} [dict get $target edges] {
          foreach target_pattern $target_patterns {
            if {[string match $target_pattern $name] && $target_side ne $side} {
              lappend problems "settings put $name on the $side edge, not $target_side"
            }
          }
        }
      }
    }
  }
}
result "pins on their edges and layers" $problems

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set problems {}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend problems "[$net getName] uses [$layer getName]"
      break
    }
  }
}
if {!$routed} {
  puts "NOTE routing layers: no signal wires yet, only the settings were held"
}
result "signal routing within [dict get $target min_layer] to [dict get $target max_layer]" $problems

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set problems {}
if {!$scan_flops} {
  puts "NOTE scan chains: the database is from before scan insertion, only the settings' chain count was held"
} else {
  # Each chain runs from scan_in[i] to scan_out[i]. A chain is counted when
  # its output port is driven by a scan flop's output through buffers.
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set driver ""
    while {$net ne "NULL"} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          set master [[$iterm getInst] getMaster]
          if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
            set next [[[$iterm getInst] findITerm A] getNet]
          }
        }
      }
      if {$next eq "NULL"} {
        break
      }
      set net $next
    }
    if {$driver ne "" && [string match SDF* [[$driver getMaster] getName]]} {
      incr chains
    }
  }
  if {$chains != [dict get $target scan_chains]} {
    lappend problems "$chains chains end on a scan flop, [dict get $target scan_chains] wanted"
  }
}
if {$scan_flops} {
  result "scan chains ([dict get $target scan_chains] wanted)" $problems
}

if {$failures} {
  puts "RESULT FAIL ($failures checks)"
  exit 1
}
puts "RESULT PASS"
