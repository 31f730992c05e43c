# ============================================================================
# treherne_bf.tcl : top level settings by stage
# ============================================================================

set top_module treherne_bf
set partition  bf_subarray

# The partition enters as the abstract and the timing views of its final
# database, one view a corner. The floorplan takes the final abstract too,
# because the database keeps the abstract that it was made with, and sign-off
# compares that with the final one.
set extra_lefs [list $::env(BUILD_ROOT)/$partition/$partition.lef]
set partition_views {}
foreach corner {slow typical fast} {
  dict set partition_views $corner $::env(BUILD_ROOT)/$partition/${partition}_$corner.lib
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The partition is a hardened block, so its RTL is read for its ports only.
set keep_modules {}
set black_boxes  [list $partition]
set synth_period_ps 941

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two rows of four partitions. Strips and channels are in um. The outline
# is 2:1, so its height follows from the width and the north and south
# output strips take what the rows and the spine leave.
set west_strip       20.0
set east_strip       10.0
set column_channel   12.0
set spine_channel    12.0
set output_strip_min 6.5
set core_margin      1.08
set macro_halo       1.08

# Partition grid: x on a common multiple of the site and the M5 pitch,
# y on a common multiple of the row and the M4 pitch, so that every copy,
# mirrored or not, keeps its pins on the top's tracks.
set partition_x_grid 0.432
set partition_y_grid 2.160
set macro_orientations {R0 MX}

# The top's routing stays off the partitions' layers, short of their edges
# by this clearance in um.
set partition_blocked_layers {M1 M2 M3 M4 M5 M6}
set partition_pin_clearance  1.0

# The core reset register follows the two stages of the reset synchronizer
# and stands in the middle of the die.
set core_reset_port   rst_n
set core_reset_stages 3

# Pins by die edge, as regions in um along the edge from its low end.
set pin_layer        M5
set side_pin_layer   M4
set supply_pin_layer M9
set centre_pins      {clk rst_n}
# Pin groups by die edge, with their stretch of the edge in um from its low
# end (a negative end counts from the high end), listed from that end. The
# timing reference pins stand at the west end of the south edge and the test
# pins on the west edge below the status link and the ingress. Each
# subarray's outputs stay together, the upper row's on the upper half of
# the east edge and the lower row's on the lower half.
set pin_groups {
  tref    {edge bottom from 2  to 18 ports {tref_clk tref_rst_n tref_strobe}}
  test    {edge left   from 8  to 28 ports {scan_en scan_in* scan_out*}}
  status  {edge left   from 32 to 50 ports {status_ready status_valid status_data*}}
  ingress {edge left   from 54 to -8 ports {in_valid in_data*}}
}
set output_ports {}
foreach subarray {4 5 6 7 3 2 1 0} {
  lappend output_ports "out_valid\[$subarray\]"
  for {set bit 0} {$bit < 28} {incr bit} {
    lappend output_ports "out_data\[[expr {28 * $subarray + $bit}]\]"
  }
}
dict set pin_groups output [list edge right from 8 to -8 ports $output_ports]
set edge_pins {}
dict for {name group} $pin_groups {
  dict lappend edge_pins [dict get $group edge] {*}[dict get $group ports]
}

set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer   M4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The first routed top dropped 2.2% on VDD and 3.5% on VSS in the spine at
# straps of 10.8 um on M5 to M7, where only one M6 pair ran along the spine
# and the rails carried the column stages' current for up to 11 um. M5 to
# M7 now stand at 5.4 um and M8 at 10.8 um.
set strap_m5_width   0.12
set strap_m5_spacing 0.072
set strap_m5_pitch   5.4
set strap_m6_width   0.288
set strap_m6_spacing 0.096
set strap_m6_pitch   5.4
set strap_m7_width   0.544
set strap_m7_pitch   5.4
set strap_m8_width   1.6
set strap_m8_pitch   10.8
set strap_m9_width   1.6
set strap_m9_pitch   21.6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The scan enable stays at 0 in the top's flow. Its ten-cycle allowance
# would reach the tref_clk flops as a hold requirement of eight tref_clk
# periods, and the scan inputs' hold is repaired in functional mode anyway.
set flow_free_ports  {}
set pins_follow_placement 0
# The kit gives M8 and M9 no resistance, which stops the drop analysis. The
# values are those of the kit's extraction rules.
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}
set place_density    0.40
set setup_margin_ps  0

# Long wires of the output pipe and the spine get repeaters before global
# placement, no farther apart than the pitch derived in the design
# specification, section 8.5. A hop shorter than the minimum keeps its
# register's drive alone.
set repeater_cell        BUFx6f_ASAP7_75t_$vt_primary
set repeater_pitch_um    120
set repeater_minimum_um  20
# Registers of one output stage stand this far apart along their strip.
set register_spread_um   1.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The top's own logic came to 16,448 cells once routed (clean run of
# f00aa52), most of them hold and clock buffers, so 2% is 329 spares. The
# compare cluster (76) holds the 12-bit equality and its AND into the
# commit condition, the status cluster (60) the eight status flops with
# their gates, and each of the four spine clusters (60) flops and strong
# buffers for a hop of one column pitch. Together they give 376 (2.3%).
# The 328 spares of the earlier mix came to 1.99% in that run. Gates are
# LVT, because a spine hop of one column pitch is a long wire.
set spare_minimum       360
set spare_clock         clk
set spare_vt            L
set spare_tie_fanout    16
set spare_cluster_width 4.32

set spare_mixes {
  compare {
    XNOR2x1  12
    XOR2x1   6
    NAND2x1  14
    NOR2x1   10
    NAND3x1  4
    NOR3x1   2
    AND4x1   4
    AND2x2   4
    AO21x1   2
    OA21x2   2
    INVx1    12
    BUFx2    4
  }
  status {
    DFFHQNx1 14
    AND2x2   10
    OR2x2    10
    AO21x1   7
    OA21x2   7
    NAND2x1  6
    NOR2x1   4
    INVx1    2
  }
  spine {
    DFFHQNx1 12
    BUFx4    6
    BUFx8    10
    BUFx12   10
    INVx2    6
    NAND2x1  6
    NOR2x1   6
    AO21x1   4
  }
}

set spare_anchors {
  scheduler {mix compare at {instances u_scheduler*}}
  status    {mix status  at {instances u_status*}}
  spine     {mix spine   at {gaps u_subarray_*}}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Clock of each chain by number. A clk chain runs through the same chain of
# every partition, from the first partition's scan_in on, and then through
# the top's own segment to its scan_out. No chain may end on the first stage of a
# synchronizer, so the synchronizers are listed.
set scan_chain_count     5
set scan_chain_clocks    {clk clk clk clk tref_clk}
set scan_first_partition u_subarray_0
set scan_synchronizers {
  u_reset_sync.u_rst_sync
  u_scheduler.u_strobe_sync
  u_strobe_capture.u_tref_rst_sync
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The top's registers are grouped as in the partition. The trunk and the
# zone heads use the tree's buffer, and balance steps use a BUFx4. The
# median latency aims at the middle of the 495 to 595 ps band once routed.
set cts_cluster_size        20
set cts_cluster_diameter    20
set trunk_buffer            BUFx12_ASAP7_75t_$vt_primary
# Trunk wires longer than this get a repeater halfway. Unrepeated, the
# 110 um wires from the root to the halves gave 31 and 39 ps of wire delay
# and a 113 to 131 ps slew at their ends (release 1.0).
set trunk_repeat_um         80
set delay_buffer            BUFx4_ASAP7_75t_$vt_primary
set max_clock_delay_buffers 24
# Latencies at this stage once read about 50 ps above the routed
# extraction (run of commit 7b21f13), and the median aimed at 585 ps. With
# the planned long wires they no longer drop once routed: in the run of
# commit ad11ea2 the median was 586.7 ps here and 584.2 ps routed, and the
# latest sink, a partition register, 31 ps after it at 615.2 ps. The
# median now aims at 560 ps, so that the latest sink stays under 595 ps
# with a few ps to spare.
set target_latency_ps       560
# Masters tried for the last common delay buffer. In front of the trunk's
# root they gave 15 to 32 ps, where one BUFx4 step is about 24 ps.
set common_trim_buffers {
  BUFx2_ASAP7_75t_L  BUFx3_ASAP7_75t_L  BUFx4_ASAP7_75t_L   BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  BUFx2_ASAP7_75t_R  BUFx3_ASAP7_75t_R  BUFx4_ASAP7_75t_R
}
# A clock gate with more registers than this gets its own branch in its
# zone, since its deeper tree puts its registers about 60 ps after the
# other gates' at SS.
set wide_gate_fanout        64
# A register group whose median is early against the partitions' registers
# by more than the window is delayed, in steps of about 20 ps a buffer at
# its own load. Zone and branch heads step by about 15 ps.
set leaf_window_ps          25
set leaf_step_ps            20
set leaf_rounds             4
set hold_margin_ps          30
# Scan hops between register groups of different latency need hold buffers
# beyond the resizer's default cap of 20% of the cells.
set hold_buffer_percent     60

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Flat timing read hold 15 ps worse than the partition's view on the paths
# from its output registers to the top's first output stage (-10.1 against
# +5.1 ps at FF, run of commit 1e7b8a9), so the routed repair keeps 12 ps.
set hold_margin_routed_ps 12
# Rerouting after the repair slowed two pins from under 320 ps to 328 ps at
# a 10% slew margin, so the routed repair keeps 20%.
set slew_margin_routed    20
# A zone whose latest register lies above the clock limit less the margin,
# on the routed extraction, loses delay buffers at its head.
set clock_limit_ps        595
set clock_margin_routed_ps 10
set repair_design_routed  1
set route_adjustments {
  M2 0.45
  M3 0.30
  M4 0.20
  M5 0.20
  M6 0.20
  M7 0.20
}
# In the output strips and the spine, M2 (31.5 ohm/um extracted, against
# 20.8 on M4 and 14.5 on M6) keeps a fifth of its tracks, so that the long
# wires there take M4 and M6. The router has no layer range for a single
# signal net. Global routing of the planned top put 51% of the strip wiring
# on M2 without this and 25% with it, at 1.7% more wire and no overflow.
set long_wire_layer_adjustments {
  M2 0.80
}
