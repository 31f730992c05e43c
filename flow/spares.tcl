# ============================================================================
# spares.tcl : spare cell clusters with tied inputs
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_stage

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row   [expr {round($row_height * $dbu)}]
set site  [expr {round($site_width * $dbu)}]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Macros with their halo and the soft pin bands. The box tested around an
# anchor reaches one cluster width each way in x and half of it in y, about
# twice what a cluster takes, so that legalization has room beside it. The
# top's spine channel leaves no more than that in y.
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set cluster_width [expr {round($spare_cluster_width * $dbu)}]

proc clear {x y} {
  global keep_outs core cluster_width
  set dx $cluster_width
  set dy [expr {$cluster_width / 2}]
  if {$x - $dx < [$core xMin] || $x + $dx > [$core xMax]
      || $y - $dy < [$core yMin] || $y + $dy > [$core yMax]} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box left bottom right top
    if {$x + $dx > $left && $x - $dx < $right && $y + $dy > $bottom && $y - $dy < $top} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------
# Anchors keep two cluster widths apart, so that legalization does not
# merge neighbouring clusters.
proc apart {x y taken} {
  global cluster_width
  foreach point $taken {
    if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) < 2 * $cluster_width} {
      return 0
    }
  }
  return 1
}

# A group of placed cells gives one anchor at its median. When that point is
# not clear or is beside another anchor, rings of points one cluster width
# apart are searched outwards from it.
proc group_anchor {pattern taken} {
  global block cluster_width
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]
        && ![[$inst getMaster] isBlock]} {
      lassign [centre [$inst getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "no placed instance matches $pattern"
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  for {set ring 0} {$ring <= 8} {incr ring} {
    set step [expr {$ring * $cluster_width}]
    foreach {dx dy} {0 0 -1 0 1 0 0 -1 0 1 -1 -1 1 -1 -1 1 1 1} {
      set u [expr {$x + $dx * $step}]
      set v [expr {$y + $dy * $step}]
      if {[clear $u $v] && [apart $u $v $taken]} {
        return [list [list $u $v]]
      }
    }
  }
  error "no clear anchor near the cells of $pattern"
}

# Points of an even grid over the core that are clear and not beside an
# anchor already taken
proc grid_anchors {columns rows taken} {
  global core
  set width  [expr {([$core xMax] - [$core xMin]) / double($columns)}]
  set height [expr {([$core yMax] - [$core yMin]) / double($rows)}]
  set spacing [expr {min($width, $height) / 2}]
  set anchors {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {round([$core xMin] + ($i + 0.5) * $width)}]
      set y [expr {round([$core yMin] + ($j + 0.5) * $height)}]
      set near 0
      foreach point $taken {
        if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) < $spacing} {
          set near 1
        }
      }
      if {!$near && [clear $x $y]} {
        lappend anchors [list $x $y]
      }
    }
  }
  return $anchors
}

# One anchor in each gap between macros that stand in the same column, such
# as the spine channel between the two partition rows
proc gap_anchors {pattern} {
  global macros
  set columns {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend columns [lindex [centre $box] 0] [list [$box yMin] [$box yMax]]
    }
  }
  set anchors {}
  foreach x [lsort -integer [dict keys $columns]] {
    set spans [lsort -integer -index 0 [dict get $columns $x]]
    for {set k 1} {$k < [llength $spans]} {incr k} {
      set below [lindex $spans [expr {$k - 1}] 1]
      set above [lindex $spans $k 0]
      lappend anchors [list $x [expr {($below + $above) / 2}]]
    }
  }
  if {![llength $anchors]} {
    error "no gap between macros matching $pattern"
  }
  return $anchors
}

# Macro gaps are fixed and come first, then the instance groups, and the
# grid fills what is left.
set clusters {}
set taken {}
foreach pass {gaps instances grid} {
  foreach {kind rule} $spare_anchors {
    lassign [dict get $rule at] type pattern
    if {$type ni {gaps instances grid}} {
      error "spare anchor $kind has an unknown rule [dict get $rule at]"
    }
    if {$type ne $pass} {
      continue
    }
    switch $type {
      gaps      { set points [gap_anchors $pattern] }
      instances { set points [group_anchor $pattern $taken] }
      grid      { set points [grid_anchors {*}[lrange [dict get $rule at] 1 2] $taken] }
    }
    foreach point $points {
      lappend clusters [list $kind [dict get $rule mix] $point]
      lappend taken $point
    }
  }
}

# ----------------------------------------------------------------------------
# Clock and ties
# ----------------------------------------------------------------------------
set clock_source [lindex [get_property [get_clocks $spare_clock] sources] 0]
set clock_net    [[$block findBTerm [get_full_name $clock_source]] getNet]

lassign $tie_low  tie_low_master  tie_low_pin
lassign $tie_high tie_high_master tie_high_pin

# OR-type gates take their inputs high and the others low, so that both
# tie cells carry loads.
proc tie_level {cell} {
  return [expr {[regexp {^(NOR|OR|OA)} $cell] ? "high" : "low"}]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
proc master_of {cell} {
  global db spare_vt vt_primary
  set flavour [expr {[string match DFF* $cell] ? $vt_primary : $spare_vt}]
  set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "spare cell $cell has no master in flavour $flavour"
  }
  return $master
}

# Cells of a cluster are laid in rows of the cluster width, centred on the
# anchor. Detailed placement legalizes them later.
proc lay_out {insts anchor} {
  global core row site cluster_width
  set lines {}
  set line {}
  set used 0
  foreach inst $insts {
    set cell [[$inst getMaster] getWidth]
    if {$used + $cell > $cluster_width && [llength $line]} {
      lappend lines $line
      set line {}
      set used 0
    }
    lappend line $inst
    incr used $cell
  }
  lappend lines $line

  lassign $anchor x y
  set bottom [expr {$y - [llength $lines] * $row / 2}]
  set index  [expr {max(0, ($bottom - [$core yMin]) / $row)}]
  set left   [expr {[$core xMin] + (($x - $cluster_width / 2 - [$core xMin]) / $site) * $site}]
  foreach line $lines {
    set cursor $left
    foreach inst $line {
      $inst setOrient [expr {$index % 2 ? "MX" : "R0"}]
      $inst setLocation $cursor [expr {[$core yMin] + $index * $row}]
      $inst setPlacementStatus PLACED
      incr cursor [[$inst getMaster] getWidth]
    }
    incr index
  }
}

set touched {}
set report [open $report_dir/3_2_spares.rpt w]
puts $report [format "%-8s %-10s %6s %6s %10s %10s" cluster kind cells ties "x (um)" "y (um)"]
set spare_total 0
set index 0
foreach cluster $clusters {
  lassign $cluster kind mix anchor
  set prefix [format "spare_c%02d" $index]

  set insts {}
  set numbers {}
  dict for {cell count} [dict get $spare_mixes $mix] {
    set master [master_of $cell]
    set stem [string tolower [regsub {x\d+$} $cell ""]]
    for {set k 0} {$k < $count} {incr k} {
      dict incr numbers $stem
      lappend insts [odb::dbInst_create $block $master ${prefix}_${stem}_[dict get $numbers $stem]]
    }
  }

  # Ties by level, a new one each time the last reaches its fanout
  set ties {}
  set loads {low 0 high 0}
  set tie_nets {low NULL high NULL}
  set tie_index 0
  foreach inst $insts {
    set cell [[$inst getMaster] getName]
    set flop [string match DFF* $cell]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$flop && [$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
        continue
      }
      set level [expr {$flop ? "low" : [tie_level $cell]}]
      if {[dict get $tie_nets $level] eq "NULL" || [dict get $loads $level] >= $spare_tie_fanout} {
        incr tie_index
        set master [$db findMaster [set tie_${level}_master]]
        set tie [odb::dbInst_create $block $master ${prefix}_tie_${level}_$tie_index]
        set net [odb::dbNet_create $block ${prefix}_tie_${level}_$tie_index]
        [$tie findITerm [set tie_${level}_pin]] connect $net
        lappend ties $tie
        dict set tie_nets $level $net
        dict set loads $level 0
      }
      $iterm connect [dict get $tie_nets $level]
      dict incr loads $level
    }
    if {!$flop} {
      lappend touched $inst
    }
  }
  lappend touched {*}$ties

  lay_out [concat $ties $insts] $anchor
  puts $report [format "%-8s %-10s %6d %6d %10.2f %10.2f" $prefix $kind [llength $insts] \
    [llength $ties] [expr {[lindex $anchor 0] / double($dbu)}] [expr {[lindex $anchor 1] / double($dbu)}]]
  incr spare_total [llength $insts]
  incr index
}

set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    incr standard_cells
  }
}
puts $report [format "%d spare cells in %d clusters, %.2f%% of %d standard cells (at least %d wanted)" \
  $spare_total $index [expr {100.0 * $spare_total / $standard_cells}] $standard_cells $spare_minimum]
close $report
puts [exec cat $report_dir/3_2_spares.rpt]

if {$spare_total < $spare_minimum} {
  error "$spare_total spare cells, at least $spare_minimum wanted"
}

# ----------------------------------------------------------------------------
# Supplies and protection
# ----------------------------------------------------------------------------
# The supplies are joined before the gates and ties are marked, because
# global_connect skips an instance marked dont_touch. Flops stay unmarked,
# since the clock tree builder must reconnect their clock pins, and so do
# the tie nets, to which the scan swap reconnects the flops' D pins.
global_connect
foreach inst $touched {
  $inst setDoNotTouch 1
}

save_stage
