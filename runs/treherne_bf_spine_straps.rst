=====================================
Spine straps of the top's power grid
=====================================

1 Design
========

The top's grid runs M5 straps every 5.4 um across the spine between the two
partition rows. Each strap over the spine is cut to the spine by the
partition grid's halo and must be joined by a via stack to the outermost
followpin rail of its net on both sides (VSS at 114.48 um above the lower
row and at 124.20 um below the upper row on the signed-off floorplan). The
lower row is placed MX, so its spine edge is the top of the cell in the
die's frame.

On the signed-off grid of commit 00eb8d1, 18 of the 72 M5 VSS straps cut to
the spine ended at the second VSS rail above the lower row (114.997 um)
instead of the outer one. Every VDD strap and every strap at the upper row
was joined. The grid stage gave no warning::

    [INFO PDN-0001] Inserting grid: partition - u_subarray_7
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

2 Cause
=======

The 18 straps stand above the partition's broadcast pins and the M5
obstructions next to them, which reach to 0.016 um from the spine edge. A
grid stage run with ``pdngen -skip_trim`` showed where pdngen cuts these
straps before it trims their ends back to the last via. The following table
gives the cut ends of the straps above the broadcast pins.

========== ============ ================= =================== ==================
Row        Orientation  Obstruction edge  Strap cut at        Distance
========== ============ ================= =================== ==================
Upper      R0           125.296 um        124.644 um          0.652 um
Lower      MX           113.384 um        114.576 um          1.192 um
========== ============ ================= =================== ==================

Both distances are the M5 spacing (0.112 um) plus a halo value, 0.54 um at
the upper row and 1.08 um at the lower. pdngen turns the halo with the cell
for the grid's own area, so the second value (0.54 um) is the spine edge of
both rows there. It widens the cell's pins and obstructions by the halo as
given, in the die's frame, so on an MX copy the spine edge takes the fourth
value (1.08 um). The cut at 114.576 um lies above the outer rail
(114.471 to 114.489 um), no via could be made there, and trimming took the
strap back to the next rail.

On an MX copy the fourth value also sets the area's keep-out on the outer
edge. The following table gives the grid stage for the halo values tried on
the lower row, with the upper row at 1.08, 0.54, 1.08, 1.08 um (left,
bottom, right, top).

============================== ================= ========================================
MX halo (um)                   Straps short      Outer edge
============================== ================= ========================================
1.08, 0.54, 1.08, 1.08         18                as signed off
1.08, 1.08, 1.08, 0.54         31                29 PDN-0110, straps 0.445 um into the copy
1.08, 0.54, 1.08, 0.54         0                 29 PDN-0110, straps 0.445 um into the copy
1.08, 0.54, 1.08, 0.81         0                 no warning
============================== ================= ========================================

The warning reads::

    [WARNING PDN-0110] No via inserted between M5 and M6 at (30.7200, 9.0360) - (30.8400, 9.0840) on VSS

3 Fix
=====

The grid script defines one partition grid for each orientation in the
settings' list. The R0 copies keep the halo as before. The MX copies take
one row less than the halo (0.81 um) as the fourth value, which keeps the
pin keep-out on the spine edge short of the outer rail and the area's
keep-out on the outer edge outside the copy. No coordinate enters the
script. The rails of the spine start one halo from the rows, and the
partitions stand on a 2.16 um grid, so the same holds for the smaller
outline.

Against the signed-off grid stage, the fixed one differs only in VSS shapes.
The 18 straps reach the outer rail with 54 new vias. At the outer edge of
the lower row, three VSS straps that ended one rail short of the south
strip's outer rail now reach it, and one strap in u_subarray_6 now ends on
the M6 strap at 9.06 um with a via, as its neighbours already did. VDD is
unchanged.

4 Check
=======

``make check-straps-treherne_bf`` runs ``scripts/check_straps.tcl`` on
``STRAPS_DB`` (by default the routed top). It finds the rows and the spine
from the block instances, and for each net every M5 strap that crosses the
spine, its ends, the lowest and highest rail of the net in the spine under
it, and the M2 to M5 vias at both crossings. It also fails a gap wider than
the straps' pitch. ``make check-straps-test`` lifts one spine VSS strap off
its lower rail (``tests/cases/straps_lifted.tcl``). The results are given in
the following table.

================================== ==================================================
Database                           Result
================================== ==================================================
Signed-off routed top              RESULT FAIL, VSS 18 of 87 not joined, VDD 0
Fixed grid stage                   RESULT PASS, 0 of 87 on both nets
Routed top with the fixed grid     RESULT PASS, 0 of 87 on both nets
Fault case on the latter           caught, VSS 1 not joined
================================== ==================================================

A short strap is printed as::

    VSS     90.180    114.997    124.223       114.48        124.2  spine   SHORT   not joined to the lower rail (short by 0.526 um)

5 Drop
======

The drop with the fixed grid was measured on a copy of the signed-off
routed top. ``scripts/graft_grid.tcl`` checked that the routed grid equals
the signed-off grid stage shape for shape, removed the 22 shapes that the
fixed stage lacks and added its 107, and then checked that the result
equals the fixed stage's grid. Cells and signal wiring were not touched.
Sign-off's ir check then ran alone on that copy. Before is the signed-off
run. The results are given in the following table.

======== ================================================ ================================================
Rail     Before                                           After
======== ================================================ ================================================
VDD      0.816% (5.71 mV) at u_subarray_4 (76.6, 60.6)    0.816% (5.71 mV) at u_subarray_4 (76.6, 60.6)
VSS      1.267% (8.87 mV) at a spine clock buffer         0.961% (6.72 mV) at u_subarray_5 (188.1, 61.0)
         (95.47, 114.48)
======== ================================================ ================================================

The worst VSS point before lay on the lower row's outer rail, below the
short strap at 95.58 um. Both runs drew 220 mW and were fed over the M9
pins. The top's share of the limit is 2%.

6 Not checked
=============

The following items were not checked:

- The grafted copy was not checked for shorts or spacing against the
  signal wiring. The new vias stand on the outer rails in the spine, where
  the router had laid wires without them. A check of its own by wire
  decoding did not finish in the time available.
- The flow was not run past the grid stage with the fix, so placement,
  routing, DRC, LVS and timing of a rebuilt top are not known. The copy has
  no new GDS.
- The account of pdngen's halo comes from the grid stage's shapes with and
  without trimming, not from its source.
- The smaller outline of the rebuilt top was not run.
