=============================
Routing of the partition
=============================

1. Design
=========

Global routing (``5_1_grt``, ``flow/route_global.tcl``) uses M2 to M6 for
signals and M4 to M6 for clocks, with capacity held back by 0.45 on M2, 0.30
on M3 and 0.20 above. Setup and hold are then repaired on global-route
parasitics, and only the nets that legalization moves are routed again.
Detailed routing (``5_2_route``, ``flow/route_detail.tcl``) reads the guides
from the saved database. Timing of the routed database is taken from a SPEF
of the kit's extraction rules, read once for each corner.

The PDK's technology LEF has no antenna rule and the library no antenna
cell, so antenna repair and ``check_antennas`` find nothing
(``No diode with LEF class CORE ANTENNACELL found``, ``Found 0 net
violations``). That result says nothing about the real process.

2. Cause and fix
================

Global routing met no overflow on any layer, and M2 and M3 were the busiest
layers:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              162621         51574           31.71%             0 /  0 /  0
   M3              275540         78041           28.32%             0 /  0 /  0
   Total          1104863        174574           15.80%             0 /  0 /  0

On routed estimates two clock gates missed setup, both from the reset
flop, which feeds the enable of every clock gate:

.. code-block:: text

   -29.1   slack (VIOLATED)
   Startpoint: u_input.reset_n_q$_DFF_P_
   Endpoint: u_allpass.g_rail[1].u_rail/u_sample_gate.u_icg

The tree builder places the gates high in the tree (about 120 ps at SS)
while the reset flop is clocked near 300 ps, so these checks lose the skew.
Setup and hold repair on global-route parasitics, with incremental routing
of the moved nets, was added to the stage. It removed one buffer, swapped
one threshold and added 37 hold buffers, and setup came to +16.2 ps.

The first detailed route reported +201.9 ps of setup slack at SS. The
extractor had annotated no corner of the two-corner session:

.. code-block:: text

   Found 22074 unannotated drivers.

The stage now writes the SPEF and reads it once for each corner. A session
on the same routed database then gave +55.8 ps at SS and +0.6 ps of hold at
FF, with 167 drivers still unannotated. The stage was then run again on the
full rebuild with the scan enable as a multicycle path (see the scan
record), and that run gives the last column below.

3. Results
==========

The results of the runs are given in the following table. Setup and TNS are
at SS and hold at FF, and the clocks are propagated.

===================================== ========== ========== ========== ==========
Figure                                5_1_grt    5_1_grt    5_2_route  5_2_route
                                      (before    (repaired) (no SPEF   (rebuilt,
                                      repair)               read)      SPEF)
===================================== ========== ========== ========== ==========
Worst setup slack, SS (ps)            -29.1      +16.2      +201.9     +62.9
Setup TNS, SS (ps)                    -49.4      0          0          0
Worst hold slack, SS (ps)             +25.4      +22.7      +4.5       +17.8
Worst hold slack, FF (ps)             +4.6       +0.5       -5.2       +0.2
Global routing overflow               0          n/a        n/a        n/a
Router violations                     n/a        n/a        0          0
Design area (um2)                     4858       4861       4861       4861
Runtime (s)                           47         69         n/a        824
===================================== ========== ========== ========== ==========

In the rebuilt run the router's passes left 4237, 656, 527, 61, 17, 17 and
0 violations. It ended with 104,008 um of wire and 206,419 vias after
11 min 9 s on 8 threads, and no antenna violation was found.

4. Open items
=============

The overflow after the incremental reroute of the repaired stage was not
reported by the tool and is not given. Hold at FF is met by 0.2 ps, short
of the 10 ps margin that the clock tree stage asks for. The clock skew at
SS is over the specification (see the clock tree record). The 167 drivers
that stay unannotated were not examined. DRC by the sign-off deck, LVS and
sign-off timing were not run.
