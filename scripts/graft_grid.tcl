# ============================================================================
# graft_grid.tcl : one grid stage's supply shapes onto a routed copy
# ============================================================================
# Run in openroad with DB (the routed database), OLD_DB and NEW_DB (two
# power grid stages on one floorplan) and OUT_DB. Every supply shape of DB
# must equal OLD_DB's, and DB then takes NEW_DB's in their place.

# ----------------------------------------------------------------------------
# Supply shapes
# ----------------------------------------------------------------------------
# A shape is keyed by net, kind, layer or via, wire type and position.
proc supply_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        dict set shapes [shape_key $net $box] $box
      }
    }
  }
  return $shapes
}

proc shape_key {net box} {
  set type [$box getWireShapeType]
  if {[$box isVia]} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    return [list [$net getName] via [$via getName] $type {*}[$box getViaXY]]
  }
  return [list [$net getName] wire [[$box getTechLayer] getName] $type \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The block vias of the other database are kept as their boxes, so that a
# via that the routed database lacks can be made there.
proc read_keys {db_file} {
  global via_boxes
  set db [odb::dbDatabase_create]
  odb::read_db $db $db_file
  set block [[$db getChip] getBlock]
  set keys [dict keys [supply_shapes $block]]
  foreach via [$block getVias] {
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set via_boxes [$via getName] $boxes
  }
  odb::dbDatabase_destroy $db
  return $keys
}

set old_keys [read_keys $::env(OLD_DB)]
set new_keys [read_keys $::env(NEW_DB)]
puts "[llength $old_keys] supply shapes in $::env(OLD_DB), [llength $new_keys] in $::env(NEW_DB)"

read_db $::env(DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set routed [supply_shapes $block]

# ----------------------------------------------------------------------------
# Old grid check
# ----------------------------------------------------------------------------
set old [dict create]
foreach key $old_keys {
  dict set old $key 1
}
set new [dict create]
foreach key $new_keys {
  dict set new $key 1
}
set missing {}
foreach key $old_keys {
  if {![dict exists $routed $key]} {
    lappend missing $key
  }
}
set extra {}
foreach key [dict keys $routed] {
  if {![dict exists $old $key]} {
    lappend extra $key
  }
}
if {[llength $missing] || [llength $extra]} {
  puts "ERROR the routed grid differs from $::env(OLD_DB): [llength $missing] shapes missing, [llength $extra] extra"
  foreach key [lrange [concat $missing $extra] 0 9] {
    puts "  $key"
  }
  exit 1
}

# ----------------------------------------------------------------------------
# Graft
# ----------------------------------------------------------------------------
set removed 0
dict for {key box} $routed {
  if {![dict exists $new $key]} {
    odb::dbSBox_destroy $box
    incr removed
  }
}

set added 0
foreach key $new_keys {
  if {[dict exists $old $key]} {
    continue
  }
  lassign $key net_name kind name type
  set net  [$block findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  if {$kind eq "via"} {
    lassign [lrange $key 4 end] x y
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set via [$tech findVia $name]
    }
    if {$via eq "NULL"} {
      set via [odb::dbVia_create $block $name]
      foreach box [dict get $via_boxes $name] {
        odb::dbBox_create $via [$tech findLayer [lindex $box 0]] {*}[lrange $box 1 end]
      }
      puts "via $name made from the boxes of $::env(NEW_DB)"
    }
    odb::dbSBox_create $wire $via $x $y $type
  } else {
    odb::dbSBox_create $wire [$tech findLayer $name] {*}[lrange $key 4 end] $type
  }
  incr added
}
puts "removed $removed shapes, added $added"

# ----------------------------------------------------------------------------
# Result check
# ----------------------------------------------------------------------------
set grafted [dict keys [supply_shapes $block]]
set differ [expr {[llength $grafted] != [llength $new_keys]}]
foreach key $grafted {
  if {![dict exists $new $key]} {
    incr differ
  }
}
if {$differ} {
  puts "ERROR the grafted grid differs from $::env(NEW_DB) in $differ shapes"
  exit 1
}
write_db $::env(OUT_DB)
puts "grid of $::env(NEW_DB) written to $::env(OUT_DB)"
