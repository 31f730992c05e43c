# ============================================================================
# abstract.tcl : partition abstract for the top floorplan
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $::env(IN_DB)

# The abstract keeps the partition's own shapes. With every layer blocked
# whole, the detailed router found no access point for the bc_cfg pin
# (DRT-0073) in any copy. The top keeps its wires off the partition by
# routing blockages of its own.
write_abstract_lef $::env(OUT_DB)

# ----------------------------------------------------------------------------
# Pin stubs
# ----------------------------------------------------------------------------
# Where the partition's own wire leaves a pin on the pin's layer and within
# its width, write_abstract_lef lists the wire as an obstruction that
# overlaps the pin. The top's router takes it for foreign metal at the end
# of its own wire on the pin, and its checker reports an end-of-line
# keep-out at both sides (Lef58EolKeepOut at spare_in[2] of every upper
# copy). Each such stub belongs to the pin's net, so it is moved into the
# pin's port.
set handle [open $::env(OUT_DB)]
set lines [split [read $handle] "\n"]
close $handle

set pin_rects {}
set pin ""
set layer ""
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^  END } $line] || [regexp {^  OBS} $line] || [regexp {USE (POWER|GROUND)} $line]} {
    set pin ""
  }
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    continue
  }
  if {$pin ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    lappend pin_rects [list $pin $layer $x1 $y1 $x2 $y2]
  }
}

proc stub_owner {layer x1 y1 x2 y2} {
  foreach rect $::pin_rects {
    lassign $rect pin pin_layer px1 py1 px2 py2
    if {$pin_layer ne $layer} {
      continue
    }
    if {$px2 - $px1 < $py2 - $py1} {
      set inside [expr {$x1 >= $px1 && $x2 <= $px2 && $y1 < $py2 && $y2 > $py1}]
    } else {
      set inside [expr {$y1 >= $py1 && $y2 <= $py2 && $x1 < $px2 && $x2 > $px1}]
    }
    if {$inside} {
      return $pin
    }
  }
  return ""
}

set stubs {}
set kept {}
set in_obs 0
foreach line $lines {
  if {[regexp {^  OBS} $line]} {
    set in_obs 1
  } elseif {[regexp {^  END} $line]} {
    set in_obs 0
  }
  if {$in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    lappend kept $line
    continue
  }
  if {$in_obs && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    set owner [stub_owner $layer $x1 $y1 $x2 $y2]
    if {$owner ne ""} {
      dict lappend stubs $owner [list $layer $line]
      continue
    }
  }
  lappend kept $line
}

set merged {}
set pin ""
foreach line $kept {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    lappend merged $line
    continue
  }
  if {$pin ne "" && [regexp {^    END$} $line] && [dict exists $stubs $pin]} {
    foreach stub [dict get $stubs $pin] {
      lassign $stub layer rect
      lappend merged "      LAYER $layer ;" "        [string trim $rect]"
    }
    set pin ""
  }
  lappend merged $line
}

set handle [open $::env(OUT_DB) w]
puts -nonewline $handle [join $merged "\n"]
close $handle
puts "abstract: [dict size $stubs] pin stubs moved from the obstructions into their pins: [dict keys $stubs]"
