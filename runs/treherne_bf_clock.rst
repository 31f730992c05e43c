=========================
Clock tree of the top
=========================

1. Design
=========

The stage ``4_2_cts`` of the top (``flow/cts_top.tcl``) takes the eight
partition clock pins off ``clk``, lets the tree builder make the tree of
the top's own registers, and drives the partition pins from an H-tree of
seven BUFx12 buffers along the spine. Delay buffers then balance the two
branches against each other, with the partitions' own latency taken from
their slow timing view. The runs below were made on placed databases of
the top in scratch build folders, with the partition's views of commit
fe61ac0, to find the structure before the top was built by make.

2. Cause and fix
================

The builder alone left the top's registers spread from 411 to 606 ps at
SS, because the top's registers stand all over the die (west strip, spine,
column channels, output strips, east strip):

.. code-block:: text

   bc_cfg        8   422.2   546.6
   bc_data     768   522.5   606.2
   g_output    473   411.1   591.1

In the second run every group of registers that ended more than 50 ps
before the latest group got delay buffers in front of its own clock pins,
565 of them. The top's registers then lay from 496 to 572 ps. Two faults
showed after the tree. Setup missed by 238 ps on clock gating checks,

.. code-block:: text

   Startpoint: g_output[0].u_output_pipe.rst_core$_DFF_P_
   Endpoint: g_output[3].u_output_pipe.u_first_gate.u_icg
                               -238.1   slack (VIOLATED)

because the buffers after each gate delayed its registers but not the gate
itself. Hold at the ingress registers missed by 97 ps, because they stood
about 35 ps after the mean of all registers, from which the port budgets
count. In the third run a gated group is delayed at the gate's clock pin,
and the registers on the budgeted port paths get a second pass. With a
window of 50 ps, 957 scan hops between groups of different latency still
missed hold at FF by up to 93 ps, and hold repair stopped at its cap of
buffers (``RSZ-0060``).

In the fourth run the window is 25 ps, and the builder's own chain of
delay buffers at the root (32 buffers, about 125 ps) is taken out first,
since the groups are balanced by delaying the early ones anyway:

.. code-block:: text

   cts: 32 delay buffers of the builder taken out
   cts: 571 delay buffers at gates and leaves
   cts: 3 delay buffers, partition registers +10.6 ps from the top's
   cts: 0 common delay buffers, top registers at 564.0 ps against 545.0 ps

Hold repair then completed with 4,455 buffers, under a cap raised to 60%
of the cells.

3. Results
==========

The results of the four runs are given in the following table, from
placement estimates at SS after the tree and before repair, unless a
column says otherwise.

=========================================== ========= ========= ========= =========
Figure                                      Run 1     Run 2     Run 3     Run 4
=========================================== ========= ========= ========= =========
Top registers, earliest to latest (ps)      411-606   496-572   n/a       n/a
Top registers, median (ps)                  n/a       542       545       564
Delay buffers at gates and leaves           0         565       242       571
Worst setup after repair at SS (ps)         -121      -121      n/a       -24.2
Hold buffers                                1,969     1,690     3,330     4,455
=========================================== ========= ========= ========= =========

Run 1 and run 2 had no scan at the top, so their worst setup was the path
from the last partition to ``scan_out``, which the scan stage now ends on a
top flop. Run 3 stopped in hold repair.

4. Not checked
==============

The median ended 19 ps above the 545 ps aim, because each round of delay
buffers also loads the nets above it and moves the latest group later. The
whole-block spread and the 495 to 595 ps band are judged by the flat timing
script on the routed top, not here.
