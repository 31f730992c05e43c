======================================
Partition floorplan size (bf_subarray)
======================================

1 Derivation
============

The partition's core is sized from the synthesized netlist so that cells,
taps and SRAMs reach 52% of the core on the routed database. Standard cells
are expected to grow by scan (an SDFHx1 is 0.073 um2 larger than the
DFFHQNx1 it replaces) and then by 15% for repair, clock tree and hold
buffers. Taps take about 1% of the core. The core is therefore
(cell area + flops x 0.073) x 1.15 + SRAM area, divided by 0.52 - 0.01, with
an aspect ratio of 100 to 96. The height is then stepped by rows until the
codebook SRAM, flush with the far edge, has its bottom on the 48 nm M4 track
grid, and the width takes the codebook's fractional site width so that the
row segments beside it end on the site grid. A margin of 1.08 um (four rows)
between core and die keeps the M5 straps clear of the signal pins.

The figures of the run of ``make place-bf_subarray`` on the RTL as of the
last placement are listed below (``build/bf_subarray/reports/floorplan_size.rpt``).

================================ ====================
Item                             Value
================================ ====================
Synthesized cell area            2756.9 um2
Flops                            2271
Cell area after growth           3360.8 um2
SRAM area                        1685.4 um2
Core                             97.504 x 102.600 um
Die                              99.664 x 104.760 um
Utilization at synthesis         44.4%
Utilization after placement      44.6%
================================ ====================

2 Placement of the SRAMs
========================

The codebook SRAM (fakeram_256x128) stands in R0 on the east edge, flush with
the core's east and north edges, with its M4 pins facing west into the logic.
The delay-line SRAM (fakeregfile_128x64) stands in MY on the west edge at
mid-height, between the matrix below and the all-pass above, with its pins
facing east. Rows within 2.16 um of an SRAM are cut, and a 4.32 um band in
front of each pin edge is a soft blockage, so that global placement leaves it
free for the hold buffers of the SRAM inputs.

3 Earlier sizes
===============

The first placement ran on an earlier RTL with 27,159 cells and 3350 um2 of
cells, which gave a core of 103.734 x 109.080 um. The RTL since reached
19,715 cells, and the core followed it to about the planned 96 x 100 um.
