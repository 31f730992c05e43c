# ============================================================================
# scan_shift.tcl : scan shift simulation of a partition database
# ============================================================================
# Run in openroad with DB (a database after scan insertion) and BUILD_DIR.
# FAULT may name a case from tests/cases, applied to the database first.

set db_file   $::env(DB)
set build_dir $::env(BUILD_DIR)
set sim_dir   $build_dir/scan_sim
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

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# The kit has behavioural models for RVT only. The flavours share their
# logic, so every cell is simulated by its RVT twin.
set netlist $sim_dir/bf_subarray_scan.v
write_verilog -remove_cells {TAPCELL*} $netlist.raw
set handle [open $netlist.raw]
set text [read $handle]
close $handle
regsub -all {_ASAP7_75t_(L|SL)\M} $text {_ASAP7_75t_R} text
set handle [open $netlist w]
puts -nonewline $handle $text
close $handle
file delete $netlist.raw

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
set chain_report $build_dir/reports/4_1_scan_chains.rpt
set lengths {}
set problems {}
if {![file exists $chain_report]} {
  lappend problems "$chain_report is missing"
} else {
  set handle [open $chain_report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\d+)\s+(\d+)\s} $line -> chain length]} {
      dict set lengths $chain $length
    }
  }
  close $handle
}
if {[dict size $lengths] != 4} {
  lappend problems "[dict size $lengths] chains in $chain_report, 4 wanted"
}
set total 0
dict for {chain length} $lengths {
  incr total $length
}
if {$total != $scan_flops} {
  lappend problems "chains hold $total flops, the database $scan_flops scan flops"
}
result "chain report covers every scan flop" $problems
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
if {[catch {exec iverilog -g2012 -o $simulation -I $sim_dir -s scan_shift_tb \
              scripts/scan_shift_tb.sv $netlist {*}$models \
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
if {$seen != 4} {
  lappend problems "$seen chains reported by the simulation, 4 wanted"
}
result "scan shift through every chain" $problems

finish
