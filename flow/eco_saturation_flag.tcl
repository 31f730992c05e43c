# ============================================================================
# eco_saturation_flag.tcl : sticky saturation flags from spare cells
# ============================================================================

source $::env(FLOW_DIR)/eco_spares.tcl
read_design
set block [ord::get_db_block]

if {$top_module eq "bf_subarray"} {
  # --------------------------------------------------------------------------
  # Partition: saturation into the spare_out[0] flop
  # --------------------------------------------------------------------------
  # The flop drives the port from QN, so its D takes the inverted event, and
  # the port is high in the cycle in which the saturated sample leaves.
  set flop  [find_register {^u_spare_out_0\.u_flop$}]
  set event [$block findNet saturation_event]
  if {$event eq "NULL"} {
    error "eco: no net saturation_event"
  }
  eco_note "eco: saturation_event into [plain [$flop getName]]/D"

  set cluster [spare_cluster output]
  set inverter [take_spare $cluster inv]
  connect $inverter A $event
  set event_n [output_of $inverter saturation_event_n]

  cut_ties $flop
  lappend eco_cells $flop
  connect $flop D $event_n
} else {
  # --------------------------------------------------------------------------
  # Top: error word clear
  # --------------------------------------------------------------------------
  # Synthesis spread the clear of the error word over each flag's gates. In
  # each of the lower flags, D is the AND of the inverted core reset and a
  # complex gate whose OR group pairs the flag's own output with the read
  # clear. Both flags must give the same two nets.
  set partners {A1 A2 A2 A1 B1 B2 B2 B1}
  proc clear_terms {flag} {
    global partners
    set own [[$flag findITerm QN] getNet]
    set gate [[driver_of [[$flag findITerm D] getNet]] getInst]
    if {![string match AND2* [[$gate getMaster] getName]]} {
      error "eco: [plain [$flag getName]]/D is not driven by an AND2"
    }
    set not_reset ""
    set read_clear ""
    foreach pin {A B} {
      set net [[$gate findITerm $pin] getNet]
      set inner [driver_of $net]
      if {$inner ne "NULL" && [string match OAI22* [[[$inner getInst] getMaster] getName]]} {
        foreach iterm [signal_inputs [$inner getInst]] {
          if {[$iterm getNet] eq $own} {
            set partner [dict get $partners [[$iterm getMTerm] getName]]
            set read_clear [[[$inner getInst] findITerm $partner] getNet]
          }
        }
      } else {
        set not_reset $net
      }
    }
    if {$not_reset eq "" || $read_clear eq ""} {
      error "eco: the clear of [plain [$flag getName]] is not found"
    }
    return [list $not_reset $read_clear]
  }

  set terms [clear_terms [find_register {^u_status\.error_flags\[0\]\$}]]
  if {[lmap net $terms {$net getName}] ne [lmap net [clear_terms [find_register {^u_status\.error_flags\[1\]\$}]] {$net getName}]} {
    error "eco: error flags 0 and 1 are cleared by different nets"
  }
  lassign $terms not_reset read_clear
  eco_note "eco: error word cleared by reset ([$not_reset getName] inverted) and read ([$read_clear getName])"

  # The partitions leave the core reset three cycles after the top, and the
  # flags stay clear until they do. The partitions' reset is the net behind
  # the buffers at their rst_n pins, one for every copy.
  set partition_reset ""
  for {set s 0} {$s < 8} {incr s} {
    set net [[[find_register "^u_subarray_$s\$"] findITerm rst_n] getNet]
    set driver [driver_of $net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set net    [[[$driver getInst] findITerm A] getNet]
      set driver [driver_of $net]
    }
    if {$partition_reset ne "" && $net ne $partition_reset} {
      error "eco: the partitions' rst_n pins lead to different nets"
    }
    set partition_reset $net
  }
  eco_note "eco: partitions out of reset on [$partition_reset getName]"

  # The flags are kept while neither clear nor the partitions' reset is
  # asserted.
  set cluster [spare_cluster status]
  set inverter [take_spare $cluster inv]
  connect $inverter A $read_clear
  set read_clear_n [output_of $inverter error_read_clear_n]
  set gate [take_spare $cluster and2]
  connect $gate A $not_reset

  # The partitions' reset leaves the middle of the die on one net that
  # reaches all eight rst_n pins. Wired from there to the status cluster
  # its slew reached 617 ps at SS, and a branch from the nearest rst_n pin
  # pushed the partitions' pins over the limit too. A free spare buffer of
  # the spine, the one nearest to the copy's pin that comes closest to the
  # gate, takes the reset for the gate.
  set origin [$gate getLocation]
  set best_distance ""
  set queue [list $partition_reset]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set span [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
      if {$best_distance eq "" || $span < $best_distance} {
        set best_net $net
        set best_point [list $x $y]
        set best_distance $span
      }
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend queue [output_net [$iterm getInst]]
      }
    }
  }
  set repeater ""
  foreach inst [$block getInsts] {
    if {![regexp {^spare_c\d+_buf_\d+$} [$inst getName]] || ![is_free $inst]} {
      continue
    }
    set box [$inst getBBox]
    set span [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $best_point 0])
                    + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $best_point 1])}]
    if {$repeater eq "" || $span < $repeater_distance} {
      set repeater $inst
      set repeater_distance $span
    }
  }
  if {$repeater eq ""} {
    error "eco: no free spare buffer for the partitions' reset"
  }
  cut_ties $repeater
  lappend eco_cells $repeater
  set units [$block getDbUnitsPerMicron]
  eco_note [format "eco: partitions' reset from %s at %.1f um from the gate, through %s %.1f um from that pin" \
    [$best_net getName] [expr {$best_distance / double($units)}] [plain [$repeater getName]] \
    [expr {$repeater_distance / double($units)}]]
  connect $repeater A $best_net
  connect $gate B [output_of $repeater subarray_reset_copy]
  set running [output_of $gate subarray_flag_running]
  set gate [take_spare $cluster and2]
  connect $gate A $running
  connect $gate B $read_clear_n
  set keep [output_of $gate subarray_flag_keep]

  # --------------------------------------------------------------------------
  # Top: one sticky flag a subarray
  # --------------------------------------------------------------------------
  # The flag is held inverted in its flop, whose QN then reads the flag. Set
  # wins over the clear. The first flags use an AND2 and a NOR2, and the
  # rest an AO21 and a NAND2 whose inputs are joined, as the cluster's mix
  # allows.
  for {set s 0} {$s < 8} {incr s} {
    set partition_pin [[find_register "^u_subarray_$s\$"] findITerm {spare_out[0]}]
    set readers {}
    foreach iterm [loads_through_buffers [$partition_pin getNet]] {
      if {![regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]} {
        lappend readers $iterm
      }
    }
    if {[llength $readers] != 1} {
      error "eco: spare_out\[0\] of u_subarray_$s reaches [llength $readers] gates, one wanted"
    }
    set reader [lindex $readers 0]
    set set_net [$reader getNet]

    set flop [take_spare $cluster dffhqn]
    set flag [output_of $flop subarray_flag_$s]
    if {[llength [free_spares $cluster and2]] && [llength [free_spares $cluster nor2]]} {
      set hold [take_spare $cluster and2]
      connect $hold A $flag
      connect $hold B $keep
      set held [output_of $hold subarray_flag_held_$s]
      set next [take_spare $cluster nor2]
      connect $next A $set_net
      connect $next B $held
    } else {
      set hold [take_spare $cluster ao21]
      connect $hold A1 $flag
      connect $hold A2 $keep
      connect $hold B $set_net
      set held [output_of $hold subarray_flag_held_$s]
      set next [take_spare $cluster nand2]
      connect $next A $held
      connect $next B $held
    }
    set flag_next_n [output_of $next subarray_flag_next_n_$s]
    connect $flop D $flag_next_n

    connect [$reader getInst] [[$reader getMTerm] getName] $flag
    eco_note "eco: subarray $s flag in [$flop getName], read at [pin_name $reader] in place of [$set_net getName]"
  }
}

save_edit
