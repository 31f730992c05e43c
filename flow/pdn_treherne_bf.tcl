# ============================================================================
# pdn_treherne_bf.tcl : top power grid on M1 to M9 over the partitions
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_stage

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# The strips and channels keep the partition's rails and M5 and M6 straps.
# M7 to M9 span the die and M9 carries the block's supply pins. The M6 to M7
# and M8 to M9 vias take a wider cut pitch, because the default arrays break
# the kit's via spacing.
define_pdn_grid -name top -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 2}]
add_pdn_stripe -grid top -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 2}]
add_pdn_stripe -grid top -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch \
  -offset [expr {$strap_m7_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch \
  -offset [expr {$strap_m8_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch \
  -offset [expr {$strap_m9_pitch / 4}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------
# Each partition's M6 supply pins are joined from the top's M7 straps.
# The grid keeps the placement halo from a partition's signal pins, and
# half of it on the spine edge, so that the M5 straps above the broadcast
# pins reach the spine's outer rails.
# pdngen turns a halo with the cell for the grid's own area, but widens
# the cell's pins and obstructions by the halo as given, in the die's
# frame. On an MX copy the fourth value thus sets both the pin keep-out on
# the spine edge and the area's keep-out on the outer edge. At the full
# halo the pin keep-out ended past the outer rail, and at half the outer
# edge's straps entered the partition to an M6 strap with no via
# (PDN-0110). One row less than the halo meets both.
set spine_halo  [expr {$macro_halo / 2}]
set mirror_halo [expr {$macro_halo - $row_height}]
set partition_halos [dict create \
  R0 [list $macro_halo $spine_halo $macro_halo $macro_halo] \
  MX [list $macro_halo $spine_halo $macro_halo $mirror_halo]]
foreach orient $macro_orientations {
  define_pdn_grid -name partition_$orient -macro -cells $partition -orient $orient \
    -voltage_domains Core -halo [dict get $partition_halos $orient]
  add_pdn_connect -grid partition_$orient -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage
