==============================================
Long wires of the top planned before placement
==============================================

1. Design
=========

Each partition's 28 output bits and valid leave by its far edge and run
east along the north or south output strip to the output registers at the
east edge, up to about 400 um. The broadcast bus runs along the spine from
the west stage to one register in every column. In the signed-off top of
commit 00eb8d1 these nets were left to the flow. Global placement put the
output stages where the timing estimate pulled them, for example the east
registers of subarrays 0, 1 and 5 in the north strip or a column channel,
30 to 110 um short of their ports:

.. code-block:: text

   ('0', 'east')   28 x 388..432 y 231..233
   ('1', 'east')   28 x 351..359 y 207..226
   ('5', 'east')   28 x 353..359 y 12..23

The routed ECO stages then split the long nets by the resizer's own
estimate and placed slew buffers halfway between driver and loads, six of
them over a partition, and three pins stayed above the routed margin of
256 ps (runs record "Slew repair on the ECO's extraction").

2. Fix
======

A new stage, ``2_3_long_wires``, runs between the power grid and global
placement. It fixes the output pipe of every subarray along a path of its
own for each bit (first stage at the far-edge pin, east register at the
port, second stage halfway), each stage's clock gate in the middle of its
registers, and BUFx6f chains on the 464 output hops and the 192 spine nets,
no more than 120 um apart. The pitch is derived in the design
specification (section 8.5). Global routing leaves M2 a fifth of its tracks
in the output strips and the spine. The slew ECO stage moves a halfway
point that lies over a partition into the strip or channel past the
nearest partition edge. Every position is found by query of the
partitions, their pins and the top's ports.

.. code-block:: text

   long wires: subarray 0, second stage from 199.9 to 227.2 um along its path
   long wires: 464 output nets, 696 repeaters
   long wires: 192 spine nets, 960 repeaters

All 1,656 repeaters are still BUFx6f at global route, fixed, and none
stands over a partition.

3. Runs
=======

Every run rebuilt the top from the power grid of commit 00eb8d1 with its
partition views, stage by stage, to global route.

The first run kept the repeaters from the resizer, and the routed slew
repair stopped at one of them:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'long_wire_buffer_229/A' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net230

The repeaters are now left free, and the resizer kept every one of them.

The second run packed each stage at one point, with the chains' first
repeaters beside it. The strip could not carry the local wiring of those
clusters (up to 166 nets on M4 in 10 um of the north strip), global routing
cleared its overflow by detours through the channels and the spine, and
the repair then buffered along the detour:

.. code-block:: text

   long_wire_buffer_240/Y  58.2 fF  wire9775/A  slew 983.5 ps
   first to second   setup -168.1 ps

Each bit now keeps the spread of its own pin and port, and the first stage
stands 1 um a bit along the strip, which spreads the second stage over
about 27 um. Total wire came back from 271.1 to 249.0 mm (248.5 mm in the
base), and no planned net is routed more than 1.5 times its span.

The third run showed 51% of the strip wiring on M2, the most resistive
horizontal layer (31.5 ohm/um extracted). The router takes no layer range
for a single net (``set_routing_layers`` is global, ``create_ndr`` and
``assign_ndr`` set width and spacing only), so the fourth run takes M2
capacity in the strips and the spine (adjustment 0.8):

.. code-block:: text

   strip nets 467  M2 51%  M4 43%  M6 4%    (third run)
   strip nets 467  M2 25%  M4 61%  M6 10%   (fourth run)
   spine nets 876  M2 3%   M4 52%  M6 36%   (fourth run)
   Total wirelength: 253358 um, overflow 0

4. Results
==========

The paths are measured by ``scripts/report_long_wires.tcl`` at SS for slew
and setup and at SS and FF for hold. Slew is the worst pin from the start
of the hop through buffers to the next register, port or partition, with
branches that end only on scan inputs given apart. The base is the signed-
off top of commit 00eb8d1 on its own global routes and extractions, after
is the fourth run on routed estimates and after its detailed route (0
violations), from that stage's extraction. Pins above 256 and 320 ps count
every pin of the top at SS, the final figure from the slew ECO stage.

=========================== ============ ============ ============ ============ ============
Figure                      Base,        Base,        Base,        After,       After,
                            global route routed       final        global route routed
=========================== ============ ============ ============ ============ ============
Partition to first, slew    173.7        176.7        176.7        27.5         24.6
Partition to first, setup   +555.9       +532.1       +532.7       +637.8       +600.0
Partition to first, hold    -0.3         +14.4        +27.2        +5.6         +25.2
First to second, slew       262.4        296.6        247.4        238.9        211.2
First to second, setup      +437.7       +460.1       +465.7       +485.0       +501.9
First to second, hold       +9.0         +14.8        +12.9        +23.0        -4.5
Second to east, slew        284.1        292.6        262.7        199.7        178.5
Second to east, setup       +471.9       +490.1       +495.4       +470.9       +508.3
Second to east, hold        +12.1        +16.7        +14.1        +44.3        +42.1
East to port, slew          287.2        338.7        247.5        233.4        157.8
East to port, setup         -11.8        +31.3        +47.1        +280.2       +298.8
East to port, hold          +55.0        +37.2        +37.3        +10.5        +11.1
Spine, slew                 246.4        296.0        254.5        221.5        227.1
Spine, setup                +250.5       +233.9       +255.5       +260.4       +293.5
Spine, hold                 +30.9        +24.5        +24.6        +46.9        +36.8
Scan hops, worst slew       323.4        278.9        247.9        337.7        280.9
Top setup at SS             -12.9        +31.3        +30.1        +3.4         +46.7
Top hold at FF              -0.3         +5.4         +4.6         -5.6         -4.5
Pins above 256 ps                        84           3                         47
Pins above 320 ps                        5            0                         6
Overflow, DRC               0            0            0            0            0
=========================== ============ ============ ============ ============ ============

All figures are in ps. Before any routed ECO, the worst data slew on the
output paths drops from 339 to 211 ps, the port paths gain about 270 ps of
setup, since every east register now stands by its port, and the pins
above 256 ps fall from 84 to 47. The pins of the base above 320 ps included
an east register's input (374.4 ps) and a port path (338.7 ps). Those of
the planned top are all on the scan links into ``u_subarray_4``, which the
base also had above 320 ps. The spine's worst pins are on the valid, commit and
configuration nets, which feed gate logic at every column and are left to
the flow. On routed estimates the planned spine chains reach 183.4 ps at
worst, and the planned output chains 209.0 ps.

5. Open
=======

The routed ECO stages were not run on the planned top, so the slew ECO's
new placement of its buffers was not exercised, and the trim that those
stages should now make was not measured. Six pins stay above 320 ps after
the detailed route, all on the scan links into ``u_subarray_4``, driven by
BUFx2 placement buffers (worst ``scan_in[2]`` at 527.7 ps, 369.2 ps in the
base). One first-to-second hop misses hold at FF by 4.5 ps, and the
column-to-partition pins of the broadcast, which carry no planned chain,
reach 276.5 ps, as in the base. The scan chains still join the spread
output stages to flops elsewhere in their band, up to about 100 um. The
valid, commit and configuration nets of the broadcast are left to the flow.
The floorplan with the smaller partitions was not built, and the top was
not signed off from these runs.
