==============================================
Top placement, zone clock tree and core reset
==============================================

1. Design
=========

The top built by make at commit d8e2ae8 stopped in repair at global
route, with setup at -1281.9 ps and hold at -748.3 ps on routed estimates
(``runs/treherne_bf_route.rst``). The runs below rebuilt the top from its
floorplan in scratch build folders with the partition of commit ed9d9a6,
one change of cause at a time, and then by make at commit e9a1cd6.

2. Pins and placement
=====================

The floorplan gave each pin group a stretch of its edge, but the pin
placer packed the 227 west pins into 20 um where the spine meets the west
edge and the 232 output pins likewise on the east edge:

.. code-block:: text

   in_data[0]    0.000 131.424      in_data[191]   0.000 121.728
   out_data[0] 470.796 104.832      out_data[223] 470.796 117.984

Ingress, configuration, status and the response FIFO then packed
themselves around that point, and the hold and delay buffers of the
clock tree joined them there. Each group's pins are now spread evenly
over its stretch, in the order of the settings, with each subarray's
outputs together and the upper row's on the upper half of the east edge.
The target density of global placement went from 0.60 to 0.40, since the
top's own cells fill only about a tenth of the area outside the
partitions. Placed, the FIFO stands beside the status pins, the ingress
registers along the west edge and the output pipes in the north and
south strips.

3. Clock tree
=============

The builder's tree over the whole top left the registers about 200 ps
apart, and 695 delay buffers at gates and leaves had to close the gap.
The tree is now built in zones. The H-tree to the partition pins stays,
and each column buffer also feeds the top's registers in its column, cut
into three bands (north strip, spine, south strip), with the west and east
strips hung on the first and last column. Each zone starts with a BUFx12
beside its column buffer and splits at the middle of its registers into
branches for clock gates, for wide clock gates (a broadcast stage of 192
registers behind one gate) and for ungated registers, which the builder
completes. Delay buffers at the branch heads equalize the branches of each
zone, then the zones and the partitions, and a last pass delays register
groups that are still early.

Three faults were found on the way. With whole columns as zones, the gates
in the strips sat 110 um from their zone's root and their registers came
up to 100 ps after the rest. Head delays placed beside the zone root drove
the long wire themselves, so one step moved a branch by up to 100 ps, and
the balance loop swung back and forth. A common delay in front of the
trunk, placed at the clock port, added 100 ps in one step. Head delays now
stand beside the buffer that they precede, the common delay beside the
trunk's root, and the target of each loop is fixed at its start.

The table gives the clock tree stage at SS (latencies nominal, before hold
repair) and hold buffers inserted there.

.. list-table::
   :header-rows: 1

   * - Run
     - Top registers (ps)
     - Delay buffers
     - Hold buffers
   * - By make, d8e2ae8
     - 506.7 to 703.1 (derated)
     - 695 at leaves
     - 3,663
   * - Zones by column
     - 519.3 to 639.7
     - 37 head, 2 leaf, 1 common
     - 2,372
   * - Zones by column and band, three branches
     - 527.9 to 566.4
     - 106 head, 4 leaf, 1 common
     - 1,856 (margin 10 ps)
   * - The same, hold margin 30 ps, scan enable buffered, reset
       register centred (by make, e9a1cd6)
     - 518.0 to 599.6
     - 95 head, 1 common
     - 3,338

4. Global route
===============

On routed estimates the worst setup paths all started at one register,
the core reset after its synchronizer, which synthesis had named
``g_output[0].u_output_pipe.rst_core``. It resets every register of the top
and enables every clock gate. The placer had put it in the south strip,
470 um from the farthest gates, and its buffer tree saw slews of 440 ps on
routed wires:

.. code-block:: text

   g_output[0].u_output_pipe.rst_core$_DFF_P_/CLK   622.7
   place3044/A                slew 443.2            1439.7
   g_output[3].u_output_pipe.u_second_gate.u_icg/ENA 1528.2
                                         -246.9   slack (VIOLATED)

The floorplan now finds that register three stages from ``rst_n`` and
fixes it in the central column channel just below the spine. Global
routing of the top repairs slew before timing (``repair_design_routed``).
The scan enable, which reached 2,679 pins straight from its port because
case analysis keeps both ``buffer_ports`` and ``repair_design`` off it, gets
a port buffer and a buffer tree in the scan stage.

Hold repair at global route stalled for over 10 minutes in its first pass
with 1,954 endpoints, so the clock tree stage repairs hold with a margin
of 30 ps and global route with 5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup before repair (ps)
     - Setup after (ps)
     - Hold at FF after (ps)
   * - By make, d8e2ae8
     - -1281.9
     - stopped
     - stopped
   * - Zones, reset register placed by the tool
     - -255.4
     - -34.6
     - -3.6
   * - Reset register in the central channel
     - -222.2
     - -5.5
     - +4.3

5. Detailed route
=================

The first detailed route stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_subarray_0/bc_cfg (bf_subarray).
   [ERROR DRT-0073] No access point for u_subarray_4/bc_cfg (bf_subarray).

The two copies named are the representatives of the upright and mirrored
copies. The fault stayed with every copy moved by 0.048 to 0.432 um, with
every supply wire near the pin removed, and with the obstructions moved
off the pin's edge, and it went away only with an abstract that keeps the
partition's own shapes instead of blocking its layers whole. The top now
blocks M1 to M6 over each copy, 1 um short of its edges, so that it still
routes over a partition on M7 only.

6. Routed top and the first sign-off runs
=========================================

Built by make at commit e9a1cd6, the top routed with no violation, setup
at +28.4 ps at SS and hold at -7.9 ps at FF. The routed ECO stage
(``5_3_eco``) added one hold buffer and closed hold at +3.2 ps. Its first
version extracted parasitics in its own session, which drops the router's
patches, and the incremental detailed route then stopped with nets broken
at their pins (``DRT-0206``); it now reads the routed stage's SPEF.

The first ``signoff run`` of that layout failed on six checks:

.. code-block:: text

   FAIL  structure    2 constant outputs: status_data[14], status_data[15]
   FAIL  crossings    3 crossings with no [[crossing]] entry
   FAIL  electrical   slew/func/SS: 11 pins over; worst bc_commit[3]$_DFF_P_/D 0.5234 ns
   FAIL  clocks       slew/func/TT: 110.88 ps (at most 60), g_output[0].u_output_pipe.rst_core$_DFF_P_/CLK
   FAIL  macros       lef/bf_subarray: 11 differences from the LEF that the layout was made with
   FAIL  lvs          shorts: 55 shorts: VDD to VSS to bc_cfg[2] to bc_cfg[5], ...
   FAIL  ir           drop/VDD: 2.237 %, drop/VSS: 3.5457 % (at most 2)

and the spare check found 180 spares in 14,528 cells (1.24%). The layout
had been made with the placed partition's abstract, which holds none of
the partition's routing, so top wires in the 1 um band at its edges met
partition wires in the GDS. The fixes of commit 1e7b8a9: the final
abstract from the floorplan on, the reset register inside the spine,
slew repair in the ECO stage, the crossings and the two reserved response
bits listed, 328 spares, and straps at 5.4 um on M5 to M7 and 10.8 um on
M8. Flat timing of that first layout also showed the port paths missing
against the neighbours' 595 ps at SS (setup -13.8 ps at ``status_ready``,
hold -33.4 ps at ``out_data``), since the top's registers sat about 90 ps
below 595 ps once routed (median 507.4 ps); the tree's median now aims at 585 ps at the
clock tree stage.

The second layout (commit 1e7b8a9) gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Second layout
   * - Setup at SS, flow (ps)
     - +28.4
     - +28.1
   * - Hold at FF, flow (ps)
     - +3.2
     - +5.1
   * - Spare share
     - 1.24%
     - 2.20% (328 of 14,910)
   * - IR drop VDD, VSS
     - 2.24%, 3.55%
     - 0.64%, 2.15%
   * - LVS shorts
     - 55
     - 0
   * - Slew misses at SS
     - 11 pins, 523 ps
     - 2 pins, 328 ps
   * - Flat clock, SS (ps)
     - 467 to 547, skew 79.4
     - 523.9 to 605.0, skew 81.1
   * - Flat setup and hold at SS (ps)
     - -13.8, -33.4
     - +33.3, +15.1
   * - Scan shift, five chains
     - passes
     - passes

7. Not checked
==============

The cause of the access fault inside the bloated abstract was not found,
nor why VSS drops three times as much as VDD on equal straps. The clock
band of the second layout misses at its top (58 sinks above 595 ps), and
at FF flat timing misses hold by 10.1 ps on three paths out of
``u_subarray_0``, which the partition's timing view shows at +5.1 ps. The
flat script times the ports at FF against the same 595 ps as at SS, which
is not a latency that the neighbours' trees have at FF, so its port hold
misses at FF (up to 240.7 ps) say nothing about the chip. Every open item
stands in ``signoff/pending``.
