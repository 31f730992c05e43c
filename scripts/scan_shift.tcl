# ============================================================================
# scan_shift.tcl : scan shift simulation of a partition or the top
# ============================================================================
# Run in openroad with DB (a database after scan insertion) and BUILD_DIR.
# FAULT may name a case from tests/cases, applied to the database first. For
# the top, PARTITION_DB names the partition's database after scan insertion.

set db_file   $::env(DB)
set build_dir $::env(BUILD_DIR)
set sim_dir   $build_dir/scan_sim
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  append sim_dir _[file rootname [file tail $::env(FAULT)]]
}
set kit_dir   $::env(FLOW_HOME)/platforms/asap7
file mkdir $sim_dir
set failures 0

proc result {check problems} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $check"
    foreach problem [lrange $problems 0 14] {
      puts "     $problem"
    }
  } else {
    puts "PASS $check"
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "RESULT FAIL ($failures checks)"
    exit 1
  }
  puts "RESULT PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_db $db_file
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "applying fault case $::env(FAULT)"
  source $::env(FAULT)
}
set block [ord::get_db_block]
set level [$block getName]
set chain_count [dict get {bf_subarray 4 treherne_bf 5} $level]

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# The kit has behavioural models for RVT only. The flavours share their
# logic, so every cell is simulated by its RVT twin. Returns the number of
# scan flops in the netlist.
proc rvt_netlist {raw netlist} {
  set handle [open $raw]
  set text [read $handle]
  close $handle
  regsub -all {_ASAP7_75t_(L|SL)\M} $text {_ASAP7_75t_R} text
  set handle [open $netlist w]
  puts -nonewline $handle $text
  close $handle
  file delete $raw
  return [regexp -all -line {^\s*SDF\w+\s} $text]
}

set netlists [list $sim_dir/${level}_scan.v]
write_verilog -remove_cells {TAPCELL* FILLER*} $sim_dir/${level}_scan.v.raw
rvt_netlist $sim_dir/${level}_scan.v.raw $sim_dir/${level}_scan.v

# The partition's netlist comes from its own database in a second session,
# because a session holds one database.
if {$level eq "treherne_bf"} {
  set partition_db build/bf_subarray/4_1_scan.odb
  if {[info exists ::env(PARTITION_DB)]} {
    set partition_db $::env(PARTITION_DB)
  }
  set partition_netlist $sim_dir/bf_subarray_scan.v
  file delete $partition_netlist.raw
  set problems {}
  if {![file exists $partition_db]} {
    lappend problems "$partition_db is missing"
  } else {
    set commands "read_db $partition_db\nwrite_verilog -remove_cells {TAPCELL* FILLER*} $partition_netlist.raw\n"
    catch {exec openroad -no_init -no_splash -exit << $commands 2>@1} message
    if {![file exists $partition_netlist.raw]} {
      lappend problems "no netlist from $partition_db: [lindex [split $message \n] end]"
    }
  }
  if {![llength $problems]} {
    set partition_flops [rvt_netlist $partition_netlist.raw $partition_netlist]
    lappend netlists $partition_netlist
  }
  result "partition netlist written" $problems
  if {$failures} {
    finish
  }
}

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
# Flops and partitions passed by chain, as the scan stage reported them. The
# partition's report has no partition column.
proc read_chains {report wanted flops} {
  upvar problems problems
  if {![file exists $report]} {
    lappend problems "$report is missing"
    return {}
  }
  set chains {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\d+)\s+(\d+)\s+(?:\w+\s+(\d+)\s)?} $line -> chain length passes]} {
      dict set chains $chain [list $length [expr {$passes eq "" ? 0 : $passes}]]
    }
  }
  close $handle
  if {[dict size $chains] != $wanted} {
    lappend problems "[dict size $chains] chains in $report, $wanted wanted"
  }
  set total 0
  dict for {chain entry} $chains {
    incr total [lindex $entry 0]
  }
  if {$total != $flops} {
    lappend problems "chains hold $total flops, the database $flops scan flops"
  }
  return $chains
}

set problems {}
set chains [read_chains $build_dir/reports/4_1_scan_chains.rpt $chain_count $scan_flops]
result "chain report covers every scan flop" $problems

# A top chain is its own segment and then the same chain of each partition
# that it passes.
set lengths {}
dict for {chain entry} $chains {
  dict set lengths $chain [lindex $entry 0]
}
if {$level eq "treherne_bf"} {
  set problems {}
  set partition_report [file dirname $partition_db]/reports/4_1_scan_chains.rpt
  set partition_chains [read_chains $partition_report 4 $partition_flops]
  dict for {chain entry} $chains {
    set passes [lindex $entry 1]
    if {!$passes} {
      continue
    }
    if {![dict exists $partition_chains $chain]} {
      lappend problems "chain $chain passes $passes partitions, which have no chain $chain"
      continue
    }
    dict incr lengths $chain [expr {$passes * [lindex [dict get $partition_chains $chain] 0]}]
  }
  result "partition chain report covers every partition scan flop" $problems
}
if {$failures} {
  finish
}

set handle [open $sim_dir/scan_chains.svh w]
puts $handle "function automatic int chain_length(input int chain);"
puts $handle "  case (chain)"
dict for {chain length} $lengths {
  puts $handle "    $chain: chain_length = $length;"
}
puts $handle "    default: chain_length = 0;"
puts $handle "  endcase"
puts $handle "endfunction"
puts $handle "localparam int Longest = [tcl::mathfunc::max {*}[dict values $lengths]];"
close $handle

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Outputs of the flops get 50 ps, because the gates are zero delay and a
# clock that passes a gate or tree buffer would otherwise arrive after the
# data of the flop before it.
set models {}
foreach model [glob $kit_dir/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v] {
  set handle [open $model]
  set text [read $handle]
  close $handle
  regsub -all {buf \(QN, int_fwire_IQN\);} $text {buf #0.05 (QN, int_fwire_IQN);} text
  set copy $sim_dir/[file tail $model]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  lappend models $copy
}
lappend models $kit_dir/verilog/stdcell/empty.v

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
set simulation $sim_dir/scan_shift.vvp
set problems {}
set defines [expr {$level eq "treherne_bf" ? "-DSCAN_TOP" : ""}]
if {[catch {exec iverilog -g2012 {*}$defines -o $simulation -I $sim_dir -s scan_shift_tb \
              scripts/scan_shift_tb.sv {*}$netlists {*}$models \
              sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv 2>@1} message]} {
  lappend problems "iverilog: [lindex [split $message \n] 0]"
}
set output ""
if {![llength $problems] && [catch {exec vvp -n $simulation 2>@1} output]} {
  lappend problems "vvp: [lindex [split $output \n] 0]"
}
set handle [open $sim_dir/scan_shift.log w]
puts $handle $output
close $handle
if {![regexp {shift done} $output]} {
  lappend problems "the simulation did not finish"
}
result "simulation ran" $problems

set problems {}
set seen 0
foreach line [split $output "\n"] {
  if {[regexp {^chain (\d+) length (\d+) checked (\d+) errors (\d+) first_error (-?\d+)} $line \
         -> chain length checked errors first]} {
    incr seen
    puts [format "chain %d  %5d flops  %5d bits checked  %5d errors" $chain $length $checked $errors]
    if {$checked == 0 || $errors} {
      lappend problems "chain $chain: $errors of $checked bits wrong, first at cycle $first"
    }
  }
}
if {$seen != $chain_count} {
  lappend problems "$seen chains reported by the simulation, $chain_count wanted"
}
result "scan shift through every chain" $problems

finish
