# ============================================================================
# route_eco.tcl : incremental route of a routed ECO stage
# ============================================================================

# The detailed route of a routed ECO can stop with DRT-1231, a pin without
# an access point, on a net that the stage did not touch. Its wire is then
# destroyed as well, and the route runs again. The pin is read from the
# stage's log, where the router names it.
proc route_eco {drc_report} {
  set block [ord::get_db_block]
  set log   $::env(BUILD_DIR)/logs/$::env(STAGE).log
  set seen  {}
  global_route -end_incremental
  while {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {$pin ni $seen} {
        lappend pins $pin
      }
    }
    if {![llength $pins] || [llength $seen] >= 8} {
      error "route_eco: $message"
    }
    global_route -start_incremental
    foreach pin $pins {
      lappend seen $pin
      set separator [string last / $pin]
      set inst  [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
      set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
      set net   [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: DRT-1231 at $pin, wire of [$net getName] destroyed, route again"
    }
    global_route -end_incremental
  }
}
