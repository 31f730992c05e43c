=================================
Clock pin moved by the pin placer
=================================

Cause
=====

The first run of ``make check-floorplan-bf_subarray`` on the placed partition
reported:

.. code-block:: text

   FAIL pins on their edges and layers
        clk on the top edge, not bottom
        clk is 28.5 um from the centre line

The floorplan placed ``clk`` and ``rst_n`` at the middle of the spine edge
with ``place_pin -placed_status``. That status leaves a pin movable, and the
pin placer run after the first global placement moved ``clk``, which no edge
constraint held.

Fix
===

Both pins are placed without that option, so they are FIRM and the pin
placer leaves them. The next check passed on pins, with only the scan item
open:

.. code-block:: text

   PASS pins on their edges and layers
   FAIL scan chains (4 wanted)
        not yet checkable: the database holds no scan flop

The check fails until scan insertion exists, as it must.
``make check-floorplan-test`` shows it failing on the two bad settings in
``tests/cases/floorplan_*.tcl`` (signal pins on M4, codebook in R90).
