# ============================================================================
# bf_subarray.tcl : subarray partition settings by stage
# ============================================================================

set top_module bf_subarray
set extra_lefs {}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The all-pass rail (with its two-cycle loop) and the matrix keep their own
# hierarchy, so that ABC maps each arithmetic block on its own.
set keep_modules {bf_allpass_rail bf_matrix}
set black_boxes  {}
set synth_period_ps 941

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core is sized from the synthesized area by the growth measured on the
# signed-off routed database: 2,756.9 um2 of synthesized cells became
# 3,351.0 um2 of cells and taps once scanned, spared, clocked, repaired and
# routed (1.2155). Cells, taps and macros over the core then reach the
# utilization target on the routed database. The core height is the row
# count nearest the aspect below at which the codebook SRAM, flush with the
# top edge, keeps its pins on the M4 tracks (every eighth row), and the
# width follows from the area. At 100.44 um by 96.42 um the die is about
# 4 um taller than wide, which is what the 2:1 top needs for its west strip
# to stay at its minimum.
set utilization        0.52
set routed_growth      1.2155
set aspect_ratio       [expr {100.44 / 96.42}]
set core_margin        1.08

# Macro placement by master. Edge is the core edge the macro touches, along
# is where it stands on that edge (high, middle) and orient keeps the M4 pins
# facing the logic.
set macro_plan {
  fakeram_256x128    {edge east along high   orient R0}
  fakeregfile_128x64 {edge west along middle orient MY}
}
set macro_orientations {R0 MY}
set macro_halo         2.16
# Free band in front of each SRAM's pins for the hold buffers of its inputs
# (about five buffers an input)
set pin_band_width     4.32

# Pins by die edge. In R0 the spine edge is the bottom and the far edge the
# top. No signal pin stands on a side edge, so the side layer is unused.
set pin_layer        M5
set side_pin_layer   M4
set supply_pin_layer M6
set centre_pins      {clk rst_n}
set edge_pins {
  bottom {bc_valid bc_commit bc_cfg bc_data* spare_in* spare_out* scan_en scan_in* scan_out*}
  top    {sa_valid sa_data*}
}

set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer   M4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Followpins on M1 and M2, upright M5 straps and M6 straps that are also the
# supply pins.
set strap_m5_width   0.12
set strap_m5_spacing 0.072
set strap_m5_pitch   5.4
set strap_m6_width   0.288
set strap_m6_spacing 0.096
set strap_m6_pitch   5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The scan enable runs free in the flow, so shift paths get hold repair.
set flow_free_ports    {scan_en}
set pins_follow_placement 1
set supply_layer_resistance {}
set place_density      0.62
set setup_margin_ps    0
set scan_chain_count   4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Sink clusters of about 20 flops within 20 um keep the leaf nets short over
# the 100 um core. At 30 um one cluster stretched 36 um along the spine edge
# and its flops came 30 ps after the median. Hold is repaired to 10 ps above
# zero at FF, because flat timing at the top reads hold inside a block a few
# ps worse than alone.
set cts_cluster_size     20
set cts_cluster_diameter 20
set early_limit_ps       30
set hold_margin_ps       10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Routed hold at FF came out 9.8 ps below the global route's estimate, so
# the repair on global routes aims 10 ps higher than the tree's.
set hold_margin_routed_ps 20

# Capacity held back on each layer for the router's own detours
set route_adjustments {
  M2 0.45
  M3 0.30
  M4 0.20
  M5 0.20
  M6 0.20
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The routed partition holds about 21,700 cells, so 2% is 434 spares. The
# output cluster and the 17 grid points clear of the SRAMs and their pin
# bands make 18 clusters, and 28 cells each give 504 (2.3%). Tie cells and
# the spare-port flops are not counted. Gates are RVT to keep their leakage
# down, and the flops take the primary flavour.
set spare_minimum       450
set spare_clock         clk
set spare_vt            R
set spare_tie_fanout    16
set spare_cluster_width 4.32

set spare_mixes {
  logic {
    DFFHQNx1 2
    INVx1    2
    INVx2    1
    BUFx2    2
    NAND2x1  4
    NOR2x1   4
    NAND3x1  1
    NOR3x1   1
    AND2x2   2
    OR2x2    2
    XOR2x1   1
    XNOR2x1  1
    AO21x1   1
    OA21x2   1
    AOI21x1  1
    OAI21x1  1
    AOI22x1  1
  }
}

# Cluster anchors, instance groups first. A grid point is dropped where a
# cluster would reach a macro, its halo or a pin band, or lie beside the
# output cluster.
set spare_anchors {
  output {mix logic at {instances u_output*}}
  grid   {mix logic at {grid 5 5}}
}
