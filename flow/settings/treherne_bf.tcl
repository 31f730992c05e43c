# ============================================================================
# treherne_bf.tcl : top level settings by stage
# ============================================================================

set top_module treherne_bf
set partition  bf_subarray

# The partition enters as the abstract of its placed database.
set extra_lefs [list $::env(BUILD_ROOT)/$partition/$partition.lef]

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

# Pins by die edge, as regions in um along the edge from its low end.
set pin_layer        M5
set side_pin_layer   M4
set supply_pin_layer M9
set centre_pins      {clk rst_n}
# Pin groups by die edge, with their stretch of the edge in um from its low
# end (a negative end counts from the high end). The timing reference pins
# stand at the west end of the south edge and the test pins on the west
# edge below the ingress.
set pin_groups {
  tref    {edge bottom from 2  to 18 ports {tref_clk tref_rst_n tref_strobe}}
  test    {edge left   from 8  to 28 ports {scan_en scan_in* scan_out*}}
  ingress {edge left   from 32 to -8 ports {in_valid in_data* status_valid status_data* status_ready}}
  output  {edge right  from 8  to -8 ports {out_valid* out_data*}}
}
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
set strap_m5_width   0.12
set strap_m5_spacing 0.072
set strap_m5_pitch   10.8
set strap_m6_width   0.288
set strap_m6_spacing 0.096
set strap_m6_pitch   10.8
set strap_m7_width   0.544
set strap_m7_pitch   10.8
set strap_m8_width   1.6
set strap_m8_pitch   21.6
set strap_m9_width   1.6
set strap_m9_pitch   21.6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set flow_free_ports  {scan_en}
set place_density    0.60
set setup_margin_ps  0
set scan_chain_count 5
