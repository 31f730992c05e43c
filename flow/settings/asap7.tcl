# ============================================================================
# asap7.tcl : ASAP7 libraries, corners and cell choices
# ============================================================================

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lef $kit_dir/lef
set kit_lib $kit_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# The first flavour gives flops, ties and clock buffers. Synthesis maps to
# LVT and RVT only, and SLVT enters by the resizer's threshold swap on
# critical paths, so that its share stays under the 32% cap. Given all
# three, ABC chose SLVT for 29% of the partition's cells before any repair.
set vt_flavours {L R SL}
set vt_synth    {L R}
set vt_primary  [lindex $vt_flavours 0]
set vt_slvt_cap 0.32

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Corner name and Liberty suffix. The SRAMs have a typical view only, which
# serves every corner under the SDC's 10% derate.
set corners {
  slow    SS
  typical TT
  fast    FF
}

set corner_supply {slow 0.63 typical 0.70 fast 0.77}

# Stages up to placement repair setup only and load the slow corner. Hold
# repair after the clock tree loads both.
set stage_corners      {slow}
set stage_corners_late {slow fast}

proc kit_cell_libs {suffix {flavours {}}} {
  global kit_lib vt_flavours
  if {![llength $flavours]} {
    set flavours $vt_flavours
  }
  set libs {}
  foreach vt $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $kit_lib/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_${date}.lib.gz
    }
    lappend libs $kit_lib/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
  }
  return $libs
}

set macro_masters {fakeram_256x128 fakeregfile_128x64}
set macro_libs    [lmap name $macro_masters {string cat $kit_lib/$name.lib}]
set macro_lefs    [lmap name $macro_masters {string cat $kit_lef/$name.lef}]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set tech_lef  $kit_lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_flavours {string cat $kit_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set site      asap7sc7p5t
set row_height 0.270
set site_width 0.054

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# Weak drives are left out to ease routing. Flops without a scan twin (the Q
# flops, the set/reset flop) and latches stay out, so that every flop can be
# swapped for an SDFH cell in place. Scan flops and clock gates enter only by
# scan insertion and by the wrappers.
set dont_use {
  *x1p*_ASAP7*  *xp*_ASAP7*
  DFFHQx4_*     DFFLQx4_*    DFFASRHQNx1_*
  DHLx*         DLLx*
  SDF*          ICG*
}

# ----------------------------------------------------------------------------
# Scan and clock tree cells
# ----------------------------------------------------------------------------
# Each plain flop has a scan twin of the same drive and flavour. The SDFH
# cells have only QN, so every stage of a chain inverts.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set clock_buffers     [list BUFx12_ASAP7_75t_$vt_primary]
set clock_root_buffer BUFx12_ASAP7_75t_$vt_primary

set tie_high   "TIEHIx1_ASAP7_75t_$vt_primary H"
set tie_low    "TIELOx1_ASAP7_75t_$vt_primary L"
set tap_master TAPCELL_ASAP7_75t_$vt_primary
set hold_buffer   BUFx2_ASAP7_75t_$vt_primary
set port_driver   BUFx4_ASAP7_75t_R
set tap_distance  25.0

