==========================================
Partition with spares, to GDS and views
==========================================

1. Design
=========

The partition was rebuilt from synthesis with the spare stage after global
placement (18 clusters of 28 cells, 504 spares), sink clusters of at most
20 um in the clock tree, a hold margin of 20 ps on global routes and the new
final stage (fillers, DEF, netlist, SPEF), then written out as the abstract,
three timing views and the GDS. The first such run was made on the work
tree committed as fe61ac0. It was rebuilt from placement repair with one
tie cell a constant load, as committed in ed9d9a6, and the figures below
are those of the rebuilt run.

2. Cause and fix
================

In the previous run the clock tree spread over 95.0 ps at SS in
``report_clock_latency``, which counts the early derate on the earliest pin
and the late one on the latest. The spread came from one leaf cluster that
the builder had stretched 36 um along the spine edge, 66 um from its
driver, and from two flops that it had left on trunk buffers:

.. code-block:: text

   clkbuf_leaf_15_clk_regs  15 sinks  293.2  296.7  sinks y 1.08..37.26
   clkbuf_1_1__f_clk_regs    1 sink   235.8  235.8  u_allpass.switch_p7

A cluster diameter of 20 um keeps every leaf compact, and a flop more than
30 ps ahead of the median is now hung on the one of its eight nearest
ungated nets that brings it closest to the median. With the spares in, the
builder left no flop that early, so the move found nothing to do:

.. code-block:: text

   cts: flop latency at SS 240.8 to 283.4 ps, median 264.3 ps

The routed hold at FF had been 9.8 ps below the estimate on global routes,
so hold is now repaired there to 20 ps. That took 385 buffers more in the
first run and 6 in the rebuilt one.

The first final stage stopped at ``DPL-0050 No fillers found for RVTN``,
since every flavour has its own implant. The stage now places the fillers
of all three flavours. The scan shift simulation of the final netlist then
stopped in Icarus on ``'spare_c00_tie_high_2' has already been declared``,
because the spare stage names a tie cell and its net alike. The final
stage renames such nets (90 of them) before the netlist is written.

The first sign-off run of the final database failed ``electrical`` on 127
to 140 pins at each corner. Synthesis gives each constant one tie cell for
the whole partition, and placement repair leaves tie nets alone:

.. code-block:: text

   u_allpass.g_rail[0].u_rail/_4568_/A     0.320000    3.726109   -3.406109 (VIOLATED)

The net held 101 loads, the delay-line SRAM's write mask among them.
Placement repair now runs ``repair_tie_fanout``, which gave 100 TIEHI and
59 TIELO cells, each beside its load.

3. Results
==========

Timing is from the final stage and from ``scripts/flat_timing.tcl`` in
sta on the final netlist and SPEF. Clock figures are nominal arrivals at
every flop and SRAM clock pin. The results before and after are given in
the following table.

====================================== ================== ==================
Figure                                 Previous run       This run
====================================== ================== ==================
Setup at SS, routed (ps)               +62.9              +50.1
Hold at FF, routed (ps)                +0.2               +15.3
Hold buffers (tree, global route)      1,787 + n/a        1,641 + 6
Clock insertion at SS (ps)             315.3 derated      271.1 nominal
Clock spread at SS (ps)                95.0 derated       50.5 nominal
Clock spread at FF (ps)                61.3 derated       35.4 nominal
Standard cells                         21,680             23,821
Spare cells                            0                  504 (2.12%)
Utilization, routed                    not taken          50.4%
SLVT share                             not taken          0.4%
Global route overflow                  0                  0
Router violations                      0                  0
====================================== ================== ==================

The scan shift simulation of the final netlist passes on all four chains
(576, 577, 577 and 577 flops). The spare check passes on the final
database. The extraction leaves 653 drivers unannotated. These are outputs
with no net (spare cells, the tree builder's dummy loads), so nothing reads
them.

4. Not checked
==============

The 80 ps limit is judged on nominal arrivals at flip-flop and SRAM clock
pins. The timer's own ``report_clock_skew``, which the flat timing script
prints beside it, also counts the clock gates' pins, the derates and the
28 ps uncertainty, and reads 170.6 ps at SS (from ``u_input.reset_n_q`` to
the gate ``u_matrix/u_partial_gate.u_icg``).
