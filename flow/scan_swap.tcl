# ============================================================================
# scan_swap.tcl : plain flops rebuilt as their scan twins
# ============================================================================

# Every plain flop is rebuilt as its scan twin under the same name, place and
# orientation, with its scan enable on the given net. Neither level has a
# flop with an asynchronous reset. Returns the new scan flops.
proc swap_scan_flops {block enable_net} {
  global scan_twins
  set db [ord::get_db]

  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF\w+?)_(ASAP7_75t_\w+)$} $master -> kind flavour]} {
      continue
    }
    if {![dict exists $scan_twins $kind]} {
      error "flop [$inst getName] is a $master, which has no scan twin"
    }
    lappend flops $inst
  }

  set swapped {}
  foreach inst $flops {
    regexp {^(DFF\w+?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind flavour
    set twin [$db findMaster [dict get $scan_twins $kind]_$flavour]
    set name   [$inst getName]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set pins {}
    foreach pin {D CLK QN} {
      dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    $scan setOrient $orient
    $scan setOrigin {*}$origin
    $scan setPlacementStatus PLACED
    dict for {pin net} $pins {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    lappend swapped $scan
  }
  puts "scan: [llength $swapped] flops swapped for scan flops"
  return $swapped
}
