# ============================================================================
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import
package require json

source $::env(FLOW_DIR)/settings/asap7.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
set out_dir    $::env(BUILD_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# ABC reads no compressed Liberty, so the slow corner is unpacked once into
# the build tree.
set lib_copy_dir $::env(KIT_COPY_DIR)
file mkdir $lib_copy_dir
set cell_libs {}
foreach lib [kit_cell_libs SS $vt_synth] {
  set plain $lib_copy_dir/[file rootname [file tail $lib]]
  if {[file extension $lib] ne ".gz"} {
    set plain $lib_copy_dir/[file tail $lib]
  }
  if {![file exists $plain]} {
    exec gzip -dcf $lib > $plain.part
    file rename -force $plain.part $plain
  }
  lappend cell_libs $plain
}
set seq_lib [lsearch -inline $cell_libs *SEQ_${vt_primary}VT*]

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set design [json::json2dict [exec cat $::env(DESIGN_JSON)]]
set sources {}
foreach pattern [dict get $design files] {
  set matched [lsort [glob -nocomplain $pattern]]
  if {![llength $matched]} {
    error "no RTL file matches $pattern"
  }
  lappend sources {*}$matched
}
set sources [lsort -unique $sources]
puts "RTL files: $sources"

set slang_args [list -D SYNTHESIS --top $top_module --keep-hierarchy \
  --ignore-assertions]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
setattr -unset init

hierarchy -check -top $top_module

# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------
# Elaboration names each module after its first instance (module$path), so
# patterns are matched on the part before the dollar sign.
set kept {}
foreach module [tee -q -s result.string select -list-mod =*] {
  set base [lindex [split $module \$] 0]
  foreach pattern $keep_modules {
    if {[string match $pattern $base] && $module ni $kept} {
      lappend kept $module
    }
  }
}
foreach module $kept {
  setattr -mod -set keep_hierarchy 1 $module
}
puts "Kept modules: $kept"

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Booth multipliers, carry-save trees for sums and a Kogge-Stone carry chain
# for the final adders. The kit's full-adder map is not used, because its
# FAx1 and HAxp5 cells are slow at this size.
set synth_args [list -top $top_module -flatten -booth -arith_tree -noabc \
  -extra-map +/choices/kogge-stone.v]
synth {*}$synth_args -run :fine
synth {*}$synth_args -run fine:check

chformal -remove
delete t:\$print
opt -purge

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# Flops take their register's name, which keeps equivalence and scan
# reports readable.
splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$vt_primary"
puts $handle "set_load 3.9"
close $handle

set abc_script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $synth_period_ps

# A hardened block is instantiated without parameters in the netlist,
# because the timer reads no parameter on a cell.
foreach module $black_boxes {
  set cells [tee -q -s result.string dump =$top_module/t:$module]
  foreach {line name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name =$top_module/t:$module
  }
}

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
opt_clean -purge

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
tee -o $report_dir/synth_check.txt check
check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

# Threshold share, counted on a flat copy so that kept modules count once
# for each instance
design -save mapped
setattr -mod -unset keep_hierarchy =*
flatten
set counts [dict create]
foreach flavour [concat $vt_flavours *] {
  set listed [tee -q -s result.string select -list =$top_module/t:*_ASAP7_75t_$flavour]
  dict set counts $flavour [llength [regexp -all -inline {\S+} $listed]]
}
design -load mapped
set total [dict get $counts *]
set handle [open $report_dir/synth_vt.txt w]
puts $handle [format "%-8s %8s %7s" flavour cells share]
foreach flavour $vt_flavours {
  set share [expr {double([dict get $counts $flavour]) / $total}]
  puts $handle [format "%-8s %8d %6.1f%%" ${flavour}VT [dict get $counts $flavour] [expr {100 * $share}]]
}
puts $handle [format "%-8s %8d" total $total]
close $handle
puts [exec cat $report_dir/synth_vt.txt]
set slvt_share [expr {double([dict get $counts SL]) / $total}]
if {$slvt_share > $vt_slvt_cap} {
  error [format "SLVT share %.1f%% is over the %.0f%% cap" [expr {100 * $slvt_share}] [expr {100 * $vt_slvt_cap}]]
}

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
