# ============================================================================
# eco_commit_rule.tcl : commit beat waits for the cyclic-prefix offset
# ============================================================================

source $::env(FLOW_DIR)/eco_spares.tcl
read_design
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Synthesis names the counter and the offset after the top's nets. Both
# give QN, and the XNOR of two inverted bits is that of the true ones.
set width 12
set count_bits  {}
set offset_bits {}
for {set bit 0} {$bit < $width} {incr bit} {
  lappend count_bits  [find_register "^(u_scheduler\\.)?sample_count\\\[$bit\\\]\\\$"]
  lappend offset_bits [find_register "^(u_scheduler\\.)?cp_offset\\\[$bit\\\]\\\$"]
}
set pending [find_register {^(u_scheduler\.)?commit_pending\$}]
set held    [find_register {^(u_ingress\.)?ingress_valid\$}]

# ----------------------------------------------------------------------------
# Commit beat
# ----------------------------------------------------------------------------
# Synthesis folded the AND of the commit-pending flag and the held sample
# into each of its loads (the flag's own update, the commit clock gate and
# the broadcast commit). Those are the gates that take a net of each
# register, and each gets the held sample qualified by the equality in
# place of the held sample. The flag alone (commit status, overrun) keeps
# its loads.
set pending_nets [register_nets $pending]
set held_nets    [register_nets $held]
set beat_pins {}
dict for {name item} $pending_nets {
  foreach iterm [[lindex $item 0] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_buffer $inst] || [is_inverter $inst]
        || [regexp {^S?DF} [[$inst getMaster] getName]]} {
      continue
    }
    foreach input [signal_inputs $inst] {
      set net [$input getNet]
      if {$net ne "NULL" && [dict exists $held_nets [$net getName]]} {
        if {[lindex [dict get $held_nets [$net getName]] 1] != 1} {
          error "eco: [pin_name $input] takes the held sample inverted"
        }
        lappend beat_pins $input
      }
    }
  }
}
if {![llength $beat_pins]} {
  error "eco: no gate joins the commit-pending flag and the held sample"
}
# Repair may have split the held sample's net with buffers, so the beat
# gates can sit on different copies of it. Each copy has the register's
# polarity, and the equality takes the first.
set held_net [[lindex $beat_pins 0] getNet]
foreach iterm $beat_pins {
  eco_note "eco: commit beat at [pin_name $iterm] ([[$iterm getNet] getName])"
}
eco_note "eco: the equality takes the held sample from [$held_net getName]"

# ----------------------------------------------------------------------------
# Equality
# ----------------------------------------------------------------------------
set cluster [spare_cluster scheduler]
set equal_bits {}
for {set bit 0} {$bit < $width} {incr bit} {
  set gate [take_spare $cluster xnor2]
  connect $gate A [[[lindex $count_bits $bit] findITerm QN] getNet]
  connect $gate B [[[lindex $offset_bits $bit] findITerm QN] getNet]
  lappend equal_bits [output_of $gate commit_equal_bit_$bit]
}

set equal_groups {}
for {set group 0} {$group < $width / 4} {incr group} {
  set gate [take_spare $cluster and4]
  foreach pin {A B C D} bit [lrange $equal_bits [expr {4 * $group}] [expr {4 * $group + 3}]] {
    connect $gate $pin $bit
  }
  lappend equal_groups [output_of $gate commit_equal_group_$group]
}

set gate [take_spare $cluster and4]
foreach pin {A B C D} net [concat $equal_groups [list $held_net]] {
  connect $gate $pin $net
}
set held_at_offset [output_of $gate commit_held_at_offset]

foreach iterm $beat_pins {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $held_at_offset
}

save_edit
