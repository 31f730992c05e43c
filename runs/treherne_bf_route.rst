==========================================
Top built by make, stopped at global route
==========================================

1. Design
=========

The top was built by make from synthesis with the final partition's
abstract and views (commit d8e2ae8): floorplan, power grid, placement,
spares, repair, scan and the clock tree of ``runs/treherne_bf_clock.rst``,
then global routing with repair on the routed estimates.

2. What was seen
================

The clock tree stage ended with setup at -34.0 ps at SS and hold at
+6.5 ps at FF on placement estimates, after 3,663 hold buffers. Its
balance came out later than planned:

.. code-block:: text

   cts: 27 delay buffers of the builder taken out
   cts: 695 delay buffers at gates and leaves
   cts: 4 delay buffers, partition registers +2.6 ps from the top's
   cts: 0 common delay buffers, top registers at 596.4 ps against 545.0 ps

Global routing removed all overflow only in its extra iterations (0 left,
301 mm of wire, M7 almost unused). On the routed estimates timing then
fell apart:

.. code-block:: text

   corner     setup (ps)     TNS (ps)    hold (ps)
   slow          -1281.9     -64242.9       -748.3
   fast           -698.6     -13174.6       -668.8

The worst path starts at an ingress register whose clock pin sees a slew
of 1.7 ns from a leaf delay buffer that drives 76 fF of wire, and its data
output sees 1.9 ns. The picture of the clock tree stage
(``runs/treherne_bf_cts.png``) shows why: nearly all of the top's own logic
(ingress, configuration, status FIFO, the broadcast's first stages and the
hold buffers) is packed where the spine meets the west strip, while the
rest of the west strip stays empty. The detours around that clump are what
global routing found.

The stage was stopped in hold repair (2,303 endpoints), so the top has no
routed database, no GDS and no sign-off run in this pass.

3. Fix to come
==============

The top's units need placement regions of their own: the ingress,
configuration, status and FIFO along the west strip beside their pins, and
the broadcast stages spread along the spine. The clock tree's delay
buffers should be placed beside their sinks, and the median has to come
down by about 50 ps, which the builder's own latency (the leaf clusters
already at 590 ps before any delay) does not leave room for without
regions that shorten its trunks.

4. Not checked
==============

Flat timing, the block clock band, the top's scan shift simulation on a
final database, the top's spare check, IR drop and sign-off of the top were
not run, since the top was not routed.
