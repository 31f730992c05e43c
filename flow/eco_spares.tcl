# ============================================================================
# eco_spares.tcl : spare cell rewiring for metal-only changes
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set stage_corners $stage_corners_late
set ::clock_tree_built 1

# The top reads the partition's abstract and timing views from the folder of
# the revision that it places.
if {[info exists ::env(PARTITION_DIR)] && [info exists partition]} {
  set extra_lefs [list $::env(PARTITION_DIR)/$partition.lef]
  set partition_views {}
  foreach corner {slow typical fast} {
    dict set partition_views $corner $::env(PARTITION_DIR)/${partition}_$corner.lib
  }
}

# A database keeps the partition master that it was made with, so a top that
# takes a new partition revision is read from its DEF, with that revision's
# abstract. DEF holds no dont_touch mark, which the spare gates and ties get
# back as the spare stage gave it.
proc read_design {} {
  if {[info exists ::env(IN_DEF)] && $::env(IN_DEF) ne ""} {
    read_libraries
    read_views
    read_def $::env(IN_DEF)
    read_constraints
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_* [$inst getName]] && ![regexp {^S?DF} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
  } else {
    load_stage
  }
  set_propagated_clock [all_clocks]
}

set eco_nets  {}
set eco_cells {}
set eco_log   NULL

proc eco_note {text} {
  global eco_log report_dir
  if {$eco_log eq "NULL"} {
    set eco_log [open $report_dir/6_0_edit.rpt w]
  }
  puts $text
  puts $eco_log $text
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Names in the database escape their brackets.
proc plain {name} {
  return [string map {\\ ""} $name]
}

# The single instance whose plain name matches a regular expression
proc find_register {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern, one wanted"
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Nets that carry a register's value through buffers and inverters, each
# with its polarity against the register's state (1 true, 0 inverted). The
# register's own output is QN on every kit flop.
proc register_nets {inst} {
  set found {}
  set queue [list [[$inst findITerm QN] getNet] 0]
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] [list $net $polarity]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer $load]} {
        lappend queue [output_net $load] $polarity
      } elseif {[is_inverter $load]} {
        lappend queue [output_net $load] [expr {1 - $polarity}]
      }
    }
  }
  return $found
}

# Input pins that a net reaches through buffers alone
proc loads_through_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend queue [output_net $inst]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------
# The clusters of a kind are those whose cells by name follow the kind's
# mix in the settings. Where several kinds share a mix, the cluster nearest
# to the median of the kind's anchor group is taken. Nearness alone is not
# enough, since the status cluster stands nearer the scheduler's median
# than the compare cluster does.
proc spare_cluster {kind} {
  global block spare_anchors spare_mixes
  lassign [dict get $spare_anchors $kind at] type pattern
  if {$type ne "instances"} {
    error "eco: spare cluster $kind is not anchored at instances"
  }
  set wanted {}
  dict for {cell count} [dict get $spare_mixes [dict get $spare_anchors $kind mix]] {
    dict incr wanted [string tolower [regsub {x\d+$} $cell ""]] $count
  }

  set xs {}
  set ys {}
  set members {}
  set stems {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[regexp {^(spare_c\d+)_(.+)_\d+$} $name -> cluster stem]} {
      dict lappend members $cluster [list $x $y]
      if {![string match tie_* $stem]} {
        set counts [expr {[dict exists $stems $cluster] ? [dict get $stems $cluster] : {}}]
        dict incr counts $stem
        dict set stems $cluster $counts
      }
    } elseif {[string match $pattern $name] && ![[$inst getMaster] isBlock]} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs] || ![dict size $members]} {
    error "eco: no instances of $pattern or no spare cluster"
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]

  set best ""
  dict for {cluster counts} $stems {
    set match [expr {[dict size $counts] == [dict size $wanted]}]
    dict for {stem count} $wanted {
      if {![dict exists $counts $stem] || [dict get $counts $stem] != $count} {
        set match 0
      }
    }
    if {!$match} {
      continue
    }
    set points [dict get $members $cluster]
    set cx 0.0
    set cy 0.0
    foreach point $points {
      set cx [expr {$cx + [lindex $point 0]}]
      set cy [expr {$cy + [lindex $point 1]}]
    }
    set distance [expr {hypot($cx / [llength $points] - $x, $cy / [llength $points] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no spare cluster holds the $kind mix"
  }
  eco_note [format "eco: spare cluster %s of the %s mix beside %s, %.1f um from its median" \
    $best [dict get $spare_anchors $kind mix] $pattern [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
  return $best
}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}
        && [$mterm getName] ni {CLK SI SE}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A spare is free while every functional input is still on a tie cell.
proc is_free {inst} {
  foreach iterm [signal_inputs $inst] {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL" || ![is_tie [$driver getInst]]} {
      return 0
    }
  }
  return 1
}

proc free_spares {cluster stem} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp "^${cluster}_${stem}_(\\d+)\$" [$inst getName] -> number] && [is_free $inst]} {
      lappend found [list $number $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# The free spare of a kind in a cluster with the lowest number, its ties cut
proc take_spare {cluster stem} {
  global eco_cells
  set spares [free_spares $cluster $stem]
  if {![llength $spares]} {
    error "eco: no free $stem spare left in $cluster"
  }
  set inst [lindex $spares 0]
  cut_ties $inst
  lappend eco_cells $inst
  return $inst
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# A net that gains or loses a pin is rerouted whole, the tie nets too.
proc touch {net} {
  global eco_nets
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set eco_nets [$net getName] $net
  }
}

# Spare gates and ties are dont_touch, which also refuses a reconnection, so
# the mark comes off while a cell is rewired and goes back after.
proc cut_ties {inst} {
  set mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [signal_inputs $inst] {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tie [$driver getInst]]} {
      error "eco: [pin_name $iterm] is not on a tie cell"
    }
    touch $net
    $iterm disconnect
  }
  $inst setDoNotTouch $mark
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [plain [$inst getName]] has no pin $pin"
  }
  set mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $mark
}

proc new_net {name} {
  global block
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}

# The output net of a spare, made under the given name if it has none
proc output_of {inst name} {
  foreach item [$inst getITerms] {
    if {[$item isOutputSignal]} {
      set iterm $item
    }
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    connect $inst [[$iterm getMTerm] getName] $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Edited database
# ----------------------------------------------------------------------------
# The touched nets lose their wires and are listed for the router, which
# works on a scratch copy of this database.
proc save_edit {} {
  global eco_nets eco_cells build_dir
  set rerouted 0
  dict for {name net} $eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  eco_note "eco: [llength $eco_cells] spare cells taken, [dict size $eco_nets] nets touched, $rerouted of them routed before"
  foreach inst $eco_cells {
    eco_note [format "eco: spare %-32s %s" [plain [$inst getName]] [[$inst getMaster] getName]]
  }
  set handle [open $build_dir/6_0_edit.nets w]
  foreach name [lsort [dict keys $eco_nets]] {
    puts $handle $name
  }
  close $handle
  write_db $build_dir/6_0_edit.odb
}
