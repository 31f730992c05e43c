========================================
Detailed placement rejected by DPL-0033
========================================

Cause
=====

The first placements of the partition stopped in the detailed placement
check. In ``logs/3_place.log``:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (438).
    PHY_EDGE_ROW_384_1_Right_656
   [ERROR DPL-0033] detailed placement checks failed.

The failing cells were the right end caps of the rows beside the codebook
SRAM. The floorplan had put a half-density placement blockage (a band of
4.32 um) in front of each SRAM's pin edge, starting right at the halo, so the
end caps lay inside it.

First fix, which did not clear it
=================================

The codebook's width (16.72 um) is not a whole number of sites, so with the
SRAM flush with the east edge the row segments beside it did not end on the
site grid. The core now takes the codebook's fractional width. The check
still failed with the same 438 end caps, which showed that the grid was not
the cause.

Second fix
==========

The band was moved 0.216 um away from the halo, clear of the end caps. On the
next RTL the check failed again on 87 tap cells, which tapcell had placed
inside the bands:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (87).
    TAP_TAPCELL_ROW_358_1_1231

The bands are now soft blockages with no density limit. Global placement
leaves them empty for the hold buffers, and legalization and repair may use
them. The next run passed.

======================= ============== ==============
Run                     Failed cells   3_place
======================= ============== ==============
Half-density band       438 end caps   failed
Band off the end caps   87 tap cells   failed
Soft band               0              WNS +166.5 ps
======================= ============== ==============
