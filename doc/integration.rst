..
   ----------------------------------------------------------------------------
   integration.rst : the block as the chip integrator sees it
   ----------------------------------------------------------------------------

==================================
Treherne-BF integration guide
==================================

1 Block
=======

Treherne-BF is the transmit hybrid delay beamformer of a mmWave 5G radio
unit, one per polarization. It takes eight beams of 12-bit I/Q from the
channelizer on its west edge and drives eight subarray streams of 14-bit
I/Q to the DAC interface on its east edge. It is built in ASAP7 and closed
at 1.0625 GHz (941 ps) at SS, 0.63 V and 100 C.

The block is delivered as one hard macro, ``treherne_bf``. Inside it the
partition ``bf_subarray`` is hardened once and placed eight times, in two
rows of four with the lower row mirrored about the x axis. The chip sees
only the top's pins. The partition's views are delivered as well, because
the top's netlist, SPEF and flat timing refer to them.

Two revisions ship, the base and the B stepping. They share one outline,
one pin list and one set of constraints (section 8).

1.1 Sign-off state
------------------

The timing reference reset clears the strobe capture from its pin (design
review, row 21), so the top was laid out again, and the B stepping was built
again on it. The sign-off run is ``make signoff`` with the release bars at
commit ecc9fd2, on databases that make had built from the same committed
files, and an earlier run at 1e729ec gave the same figures (run record
"Power-up strobe commit and new base, 93b4832 to a154b0c"). The results
are as follows:

- The partition and the top each gave SIGNOFF PASS, with 29 and 30
  checks, and every project check of both levels passed, the flat timing
  of the whole block among them. The base revision is signed off.
- Both B levels fail the sign-off command's frozen check on its M1 item,
  which is listed as a fault of the command and is not allowed under the
  release bars (section 8.3). The B stepping is not signed off.

The partition is that of release 1.1, with the same figures. No release
from a clean clone has been made of this revision. The partition is routed
at 52.1% of its core against the specification's 52%, and the top plans
its long wires before placement (design specification, sections 8.1 and
8.5).

The figures in this guide come from that run unless they name another.
The hand-off folders are built from its databases by ``make handoff``
after the run (section 7.2).

1.2 Outline
-----------

The outlines of the final databases are given in the following table, beside
the specification's limits (run record "Power-up strobe commit and new base,
93b4832 to a154b0c").

================ ================= ============= =============
Level            Size (um)         Area (um2)    Limit (um2)
================ ================= ============= =============
``treherne_bf``  462.24 x 231.12   106,832.9     108,500
``bf_subarray``  98.584 x 102.600  10,114.7      10,300
================ ================= ============= =============

The top routes signals on M2 to M7 and carries power on M7 to M9, and the
partition routes M2 to M6 (design specification, section 8.3). No net of
the final databases lies above those layers.

2 Pins
======

2.1 Top level
-------------

The top has 477 pins, 475 for signals and one for each supply net. They
stand in groups along the die edges, as listed in the following table from
the final database of run record "Power-up strobe commit and new base,
93b4832 to a154b0c". Positions are given along the edge from its low end
(the south end of a side edge, the west end of the south edge), and a
negative end counts from the high end.

============== ====== ============== ====== ==================================
Group          Edge   Stretch (um)   Layer  Ports
============== ====== ============== ====== ==================================
Clock, reset   South  Middle, four   M5     ``clk``, ``rst_n``
                      tracks apart
Timing         South  2 to 18        M5     ``tref_clk``, ``tref_rst_n``,
reference                                   ``tref_strobe``
Test           West   8 to 28        M4     ``scan_en``, ``scan_in[4:0]``,
                                            ``scan_out[4:0]``
Status link    West   32 to 50       M4     ``status_ready``,
                                            ``status_valid``,
                                            ``status_data[31:0]``
Ingress        West   54 to -8       M4     ``in_valid``, ``in_data[191:0]``
Outputs        East   8 to -8        M4     ``out_valid[7:0]``,
                                            ``out_data[223:0]``
Supply         Above  Over the die   M9     ``VDD``, ``VSS``
============== ====== ============== ====== ==================================

Each subarray's 29 output pins (``out_valid[s]`` and
``out_data[28s+27:28s]``) stand together, the valid first and then the
data from bit 0 up. From the south end of the east edge the order is
subarray 4, 5, 6, 7, then 3, 2, 1, 0, so the upper row's outputs are on
the upper half. Pins are spread evenly over their stretch, about 0.93 um
apart on the east edge. Clock and core reset are fixed on the M5 tracks
at the middle of the south edge (231.036 and 231.228 um), because the
clock climbs the central column channel to the spine, and the core reset
register stands where that channel meets the spine (design specification,
sections 8.4 and 9). Port functions and widths are given in the interface
specification, section 2.1.

2.2 Partition
-------------

The partition's pins matter to the integrator only for reading the top's
netlist and its flat timing. Its 245 pins are listed in the following table,
in the partition's own orientation (R0), where the spine edge is the south
edge (run record "Power-up strobe commit and new base, 93b4832 to a154b0c").

============== ====== ====== ===============================================
Group          Edge   Layer  Ports
============== ====== ====== ===============================================
Clock, reset   South  M5     ``clk``, ``rst_n`` at the middle, four tracks
                             apart
Broadcast      South  M5     ``bc_valid``, ``bc_commit``, ``bc_cfg``,
                             ``bc_data[191:0]``
Spares         South  M5     ``spare_in[3:0]``, ``spare_out[3:0]``
Test           South  M5     ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
Subarray       North  M5     ``sa_valid``, ``sa_data[27:0]``
output
Supply         Above  M6     ``VDD``, ``VSS``, the partition's M6 straps
============== ====== ====== ===============================================

The top joins each partition's M6 supply pins from its M7 straps, and
blocks M1 to M6 over every copy up to 1 um from its edges.

3 Port timing
=============

3.1 Budgets
-----------

Every port of the top is constrained against its clock with the budgets in
the following table. Minimum delays are 0 on every port. Inputs are driven
by a ``BUFx4_ASAP7_75t_R`` and every output carries 10 fF.

============== ============================= ========= ========= ========= ========
Interface      Ports                         Clock     Input     Output    Shift
                                                       (ps)      (ps)      (ps)
============== ============================= ========= ========= ========= ========
Ingress        ``in_valid``, ``in_data``     clk       380                 4500
Status link    ``status_ready`` in,          clk       420       420       4500
               ``status_valid``,
               ``status_data`` out
Outputs        ``out_valid``, ``out_data``   clk                 470       4500
Core scan      ``scan_en``,                  clk       423       423       4500
               ``scan_in[3:0]``,
               ``scan_out[3:0]``
Timing         ``tref_strobe``,              tref_clk  3662      3662      4500
reference      ``scan_in[4]``,
               ``scan_out[4]``
============== ============================= ========= ========= ========= ========

The core scan ports take 45% of the core period, as the partition's ports
do, and the timing reference ports 45% of the ``tref_clk`` period. In
``shift`` mode every port takes 45% of the 10 ns period on its own clock.
Every ingress and status input goes straight into a register, and every
output comes straight from one. Each budget therefore leaves the port path
about 500 ps after uncertainty and setup (design specification, section
11).

Both resets are asynchronous at their pins. Their paths to the first
synchronizer stage, and those of ``tref_rst_n`` to the capture and arming
registers and its second stage, which it clears directly, are bounded by one
core period (941 ps) with no hold check. The captured strobe level, the only
signal from ``tref_clk`` to ``clk``, is bounded the same way into its
three-stage synchronizer. In the flat timing at SS the longest of these
paths take 123.6 ps from the capture register and 86.0 ps from
``tref_rst_n`` (to the arming register), against 941 ps (run record
"Power-up strobe commit and new base, 93b4832 to a154b0c").

3.2 Clock arrival
-----------------

The budgets count from the mean clock arrival at the block's port
registers. The channelizer and the DAC interface build their trees to
595 ps at SS, and the chip balances the three trees without offsets, so
that mean arrival must itself be close to 595 ps. Every sink of ``clk``
is therefore placed between 495 and 595 ps at SS (design specification,
section 9). The tree gives the figures in the following table, from the
project's flat timing and, for the port registers, from the sign-off
command's clock check (run record "Power-up strobe commit and new base,
93b4832 to a154b0c"). Every figure meets its limit.

=================================== =============================== =============
Figure                              Measured                        Limit
=================================== =============================== =============
Insertion delay, block (SS)         581.6 ps                        595 ps
Sinks of ``clk``                    21,123, from 502.3 to 581.6 ps, 495 to 595 ps
                                    none outside the band
Skew, block (SS)                    79.3 ps                         100 ps
Mean arrival, every sink (SS)       552.5 ps
Mean arrival, the top's registers   543.6 ps
(SS)
Skew, 492 port registers (SS)       40.9 ps                         47.05 ps
Insertion delay, partition (SS)     266.5 ps                        350 ps
Skew, partition (SS)                54.4 ps                         80 ps
=================================== =============================== =============

Insertion and skew are nominal arrivals from the extracted parasitics,
without the on-chip variation derates. The timer's own clock skew report
also counts the clock gates' pins, the derates and the 28 ps uncertainty,
and reads 186.2 ps at SS inside the partition and 201.7 ps across the
block (run record "Power-up strobe commit and new base, 93b4832 to
a154b0c").

The top's registers see the clock at a mean of 543.6 ps, earlier than the
neighbours' 595 ps, so the sign-off command's port slacks, which count from
their mean arrival, do not carry over to the chip as they stand. The flat
timing of section 3.3 times the ports against the neighbours' 595 ps and
gives the figures that apply on the chip.

3.3 How the ports were timed
----------------------------

The sign-off command times the ports against the mean arrival at the
port registers of the block's own tree, and each partition copy from its
timing views. The project's flat timing also reads the whole block flat,
with every partition copy from its netlist and SPEF, and times the ports
against an outside clock whose latency is 595 ps at SS. The neighbours'
latency at FF is not given, so it is scaled as this tree scales, by the
ratio of the mean arrival over every sink of ``clk`` at FF (327.1 ps) to
that at SS (552.5 ps), which gives 352.3 ps. The worst slacks of both are
given in the following table (run record "Power-up strobe commit and new
base, 93b4832 to a154b0c").

=========== ============= ============= ============= =============
Corner      Sign-off      Sign-off      Flat setup    Flat hold
            setup (ps)    hold (ps)     (ps)          (ps)
=========== ============= ============= ============= =============
SS          +77.1         +28.9         +71.7         +28.9
FF          +261.0        +10.9         +256.9        +9.2
=========== ============= ============= ============= =============

At the ports the tightest path of the same flat timing is the hold of
``out_data[176]``, +9.2 ps at FF, and the worst output hold at SS is
+36.2 ps (``out_valid[0]``). The worst output setup is +247.5 ps at SS
(``status_valid``), and the worst input setup is +71.7 ps at SS and
+256.9 ps at FF (``status_ready``). The flow repairs the output ports' hold
against the neighbours' clock in a routed ECO stage of its own (design
specification, section 11). The flat timing does not cover TT, where the
sign-off command gives +200.7 ps of setup and +19.9 ps of hold.

The partition's ports take 45% of the core period (423 ps) on every port
in ``func`` mode, and the top takes the rest, so no integrator budget
applies to them.

4 Clocks, modes and resets
==========================

4.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. They are
given in the following table.

============ =========== ============= ============= =============================
Clock        Port        ``func``      ``shift``     Domain
============ =========== ============= ============= =============================
``clk``      clk         941 ps        10 ns         Everything but the strobe
                                                     capture
``tref_clk`` tref_clk    8138 ps       10 ns         Strobe capture only
============ =========== ============= ============= =============================

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes.
On-chip variation is a 5% derate, early and late, on cells and nets, and
10% on the SRAM macros.

4.2 Modes
---------

In ``func`` mode ``scan_en`` is held low. In ``shift`` mode it is held high
and both clocks run at 100 MHz. The top has five scan chains: chains 0 to 3
on ``clk``, each through chain *i* of all eight partitions and then the
top's own segment, and chain 4 on ``tref_clk``. The top holds 5,274 to
5,283 flip-flops on each ``clk`` chain and 4 on the ``tref_clk`` chain,
and a pattern shifts through every chain without error (run record
"Power-up strobe commit and new base, 93b4832 to a154b0c"). No chain
mixes clocks.

4.3 Resets
----------

Each domain has one active-low reset, synchronized on entry. The minimum
lengths in the following table come from the interface specification,
section 9.

============== ======== ========================= ======================== ==============================
Reset          Clock    Minimum length            Registers cleared        First beat taken
============== ======== ========================= ======================== ==============================
``rst_n``      clk      4 periods of ``clk``,     The top's at edge        In cycle *r* + 3 after the
                        while ``clk`` runs        *a* + 3, after the first first high sample at edge *r*
                                                  low sample at edge *a*
``tref_rst_n`` tref_clk 4 periods of ``tref_clk`` At edge *g*, the first   ``tref_strobe`` first sampled
                                                  low sample, capture      at edge *f* + 2
                                                  register included
============== ======== ========================= ======================== ==============================

The two resets are independent and may overlap in any order. The block is
fully cleared once both have ended. A core reset leaves the codebook and
delay-line memories undefined. The bench's reset tests (``core_reset``,
``tref_reset``, and ``both_resets``, which opens with power-ups) pass on
the RTL and in gate simulation of the synthesized and final netlists (run
record "Power-up strobe commit and new base, 93b4832 to a154b0c").

5 Supplies and power grid
=========================

5.1 Supplies
------------

The block has one supply, ``VDD``, and one ground, ``VSS``. The corners
are 0.63 V at SS, 0.70 V at TT and 0.77 V at FF. Power pins are the M9
straps of the top, which span the die, 21 of ``VDD`` and 22 of ``VSS``
(run record "Power-up strobe commit and new base, 93b4832 to
a154b0c").

5.2 Straps
----------

The straps of both levels are listed in the following table.

========== ====== ============ ============ ====================================
Level      Layer  Width (um)   Pitch (um)   Use
========== ====== ============ ============ ====================================
Top        M1, M2 rail         row          Followpins in strips and channels
Top        M5     0.12         5.4          Strips, channels, spine
Top        M6     0.288        5.4          Strips, channels, spine
Top        M7     0.544        5.4          Over the die, joins partition M6
Top        M8     1.6          10.8         Over the die
Top        M9     1.6          21.6         Over the die, supply pins
Partition  M1, M2 rail         row          Followpins
Partition  M5     0.12         5.4          Upright straps
Partition  M6     0.288        5.4          Straps and supply pins
========== ====== ============ ============ ====================================

The M5 straps that cross the spine must reach the outermost rail of their
net on both sides. In the top all 85 of each rail do (run record
"Power-up strobe commit and new base, 93b4832 to a154b0c").

5.3 Static IR drop
------------------

The static drop limit of 3% of the supply per rail is shared as 2% in the
top and 1% in the partition, because the drops of the two levels add
(design specification, section 10). The measured drops are given in the
following table (run record "Power-up strobe commit and new base, 93b4832
to a154b0c"). Positions are in um, in the frame of the level.

=========== ====== ===================== ======== ==============================
Level       Rail   Drop                  Share    Worst point
=========== ====== ===================== ======== ==============================
Top         VDD    0.932% (6.52 mV)      2%       ``u_subarray_0``, at
                                                  (72.2, 175.9)
Top         VSS    0.839% (5.87 mV)      2%       ``long_wire_buffer_1134`` in
                                                  the spine, at (206.2, 116.6)
Partition   VDD    0.833% (5.83 mV)      1%       Delay-line SRAM, at
                                                  (5.3, 51.4)
Partition   VSS    0.765% (5.35 mV)      1%       Delay-line SRAM, at
                                                  (5.3, 51.0)
=========== ====== ===================== ======== ==============================

The top's drop is fed over its M9 pins with each partition's power in
place, and the partition's over its M6 pins. Added, the worst drops of the
two levels come to 1.77% on ``VDD`` and 1.60% on ``VSS``. The figures are
estimates, because the SRAMs' power is.

6 Power
=======

Power comes from the sign-off command's workload run of the bench (test
``workload``, 9,963 ns), at TT in ``func`` mode, as given in the following
table (run record "Power-up strobe commit and new base, 93b4832 to
a154b0c").

=============================== ============
Item                            Power (mW)
=============================== ============
Partition, each                 25.67
Of which SRAMs                  13.85
Top's own cells                 16.20
Block, top and eight            221.54
partitions
=============================== ============

The SRAMs' power rests on their typical views and on the 4 mW for each
delay-line macro and 1 mW for each codebook macro that the design
specification assumes (section 6), so every power figure is an estimate.
The activity comes from a simulation without cell delays, so glitch power
is left out. The radio unit carries two blocks.

7 Hand-off views
================

7.1 Views
---------

``make handoff`` writes the views of each revision into a folder of its
own, ``build/handoff/base`` and ``build/handoff/b``, with a ``SHA256SUMS``
file. The views are listed in the following table, for *level*
``treherne_bf`` and ``bf_subarray``.

================================ ==============================================
File                             Made by
================================ ==============================================
*level*.gds                      KLayout's DEF-to-GDS merge of the final DEF
                                 with the kit's cell GDS and, at the top, the
                                 partition's GDS. The SRAM cells stay empty,
                                 because the kit's SRAMs are abstracts.
*level*.lef                      ``write_abstract_lef`` on the final database.
                                 A pin's own wire stub that the abstract lists
                                 as an obstruction over the pin is moved into
                                 the pin's port.
*level*\_slow.lib,               ``write_timing_model`` on the final database
*level*\_typical.lib,            and its SPEF, one corner in each OpenROAD
*level*\_fast.lib                session, with the clock ports left ideal
*level*.v                        ``write_verilog`` of the final database,
                                 without fillers and taps
*level*\_slow.spef,              The level's one extraction (see below)
*level*\_typical.spef,
*level*\_fast.spef
*level*.func.sdc,                The project's constraints of each mode
*level*.shift.sdc
================================ ==============================================

``make handoff`` builds every product that is missing, the B stepping's
ECO stages among them, and fails on any view that it cannot make. Nothing
is skipped.

Each level is extracted once, after the final stage, with the kit's one
set of extraction rules. The corners differ only in their cell libraries,
so the same SPEF serves every corner, and the three SPEF files of a level
are identical copies. The top's SPEF holds the top's own nets only. Each
partition copy is timed from the partition's netlist and SPEF, or from its
timing model.

A timing view with several corners loaded takes the slow corner's
clock-to-output into the fast view and hides hold misses, so each corner
is written in a session of its own. The clock ports are left out of the
driving cell, because the model would count the driver's delay into every
arc while the chip drives the pin from its own tree. The top's views read
the partition's timing views of the same revision.

The SDC files read the sign-off command's clock-arrival procedures
(``at_mean_arrival``), so they load only where that command is installed.

7.2 State of the views
----------------------

The sign-off run wrote the partition's GDS, abstract, three timing views,
netlist and SPEF, and the top's GDS, netlist and SPEF (run record "Power-up
strobe commit and new base, 93b4832 to a154b0c"). The partition's abstract
is 98.584 x 102.600 um with 245 pins, and one pin stub (``spare_in[2]``) was
moved into its pin. The top's sign-off found no difference between that
abstract and the one the top's layout was made with, nor between the timing
views and the abstract, and timed every partition copy from the timing
views.

The top's abstract and timing views of both revisions were written by
``make handoff`` from the run's databases after the run, into
``build/handoff/base`` and ``build/handoff/b``, 22 files each with their
checksums. Their contents were not examined beyond the file list, so no
figure of the top's abstract or timing models is given. The top's views
are not read by the sign-off command.

8 B stepping
============

8.1 Changes
-----------

The B stepping is a metal-only change of the base, made from its final
databases with spare cells. Its ports, pins, outline and constraints are
those of the base. It differs in two functions, as given in the following
table.

================= ======================================= ======================
Change            Function                                Interface spec.
================= ======================================= ======================
Commit rule       The commit falls on the sample whose    Section 5.2
                  count equals CP_OFFSET
Subarray flags    Bits 15:8 of the error word are sticky  Section 6.4
                  saturation flags, bit 8 + *s* for
                  subarray *s* (reserved, read 0 in the
                  base)
================= ======================================= ======================

No register tells the steppings apart. Host software that serves both
keeps CP_OFFSET at 0 where the base's commit timing is wanted (interface
specification, section 11).

8.2 How the B views are made
----------------------------

Three ECO stages start from the base's final databases. The saturation
flag changes the partition, the commit rule changes the base top, and the
saturation flags then change that top with the B partition in every copy.
Each stage takes spares by cluster and master, rewires them on M2 and
above, routes the touched nets alone and writes the database, DEF, netlist
and SPEF. The B GDS, abstracts and timing views are then made by the same
commands as the base's. The spares taken are given in the following table
(run record "Power-up strobe commit and new base, 93b4832 to a154b0c").

=================== ========= ============ ==================
Change              Level     Spares taken Limit
=================== ========= ============ ==================
Commit rule         Top       16           30
Saturation flag     Partition 2            30, with the top
Saturation flag     Top       28           28
=================== ========= ============ ==================

8.3 State of the B stepping
---------------------------

The B stepping was built on the new base by the respin targets at both
levels, with the patches of ``eco/`` made again on that base (run record
"Power-up strobe commit and new base, 93b4832 to a154b0c"). The results are
given in the following table.

=============================== ===================================================
Check                           Result
=============================== ===================================================
Base layers by XOR              20 of 20 layers through M1 identical, at the B
                                partition, the commit-rule top and the B top
Spare cells                     Commit rule 16, saturation flag 2 + 28, no cell
                                added or moved, clock tree unchanged
Equivalence                     B partition and commit-rule top against the RTL
                                with its patch, resynthesized: pass. B top:
                                pass (6 of 6 items)
B partition timing (sign-off)   Setup +75.5 ps at SS, hold +10.0 ps at FF
B top flat timing               Setup +72.0 ps and hold +30.2 ps at SS, hold
                                +9.2 ps at FF, no slew or capacitance miss,
                                80 ECO nets timed, at most 204.7 ps of slew at
                                SS
B partition sign-off            SIGNOFF FAIL, 29 checks pass and frozen fails
                                on its M1 item (5 changes)
B top sign-off                  SIGNOFF FAIL, 29 checks pass; frozen fails on
                                its M1 item (111 changes), and levels on the B
                                partition's verdict
=============================== ===================================================

The sign-off command's frozen check counts each new V1 via as a change of
M1, even where its enclosure lies inside the pin and the GDS of M1 is
unchanged. That item is listed as a fault of the command, with the XOR in
its place, but the release bars allow no such item, so the frozen check
fails and neither B level is signed off.

The B top keeps the clock tree of the base top, and with it the insertion
figures of section 3.2. The respin's flat timing of the B top does not
check insertion. The saturation flag at the top takes the partitions'
reset through a spare buffer of the spine beside partition 4's reset pin,
because wired from the middle of the die to the status unit its slew was
617 ps at SS. The flag nets run at double spacing, so that no two of them
lie on neighbouring tracks. The ECO route makes its keep-outs in net-name
order and repeats exactly with the same inputs (run record "B top ECO
route in net-name order, d907e35").

9 Known limits
==============

9.1 Clock insertion at the top
------------------------------

The top meets the specification's insertion limit with 13.4 ps in hand. In
the flat timing at SS the latest sink of ``clk``
(``u_subarray_4/data_p0[106]``) is at 581.6 ps and the earliest
(``out_data[160]``) at 502.3 ps, a skew of 79.3 ps (run record "Power-up
strobe commit and new base, 93b4832 to a154b0c"). The latest sinks are the
partitions' latest registers, 266.5 ps inside the partition, so the arrival
at the partitions' clock pins decides them.

Release 1.0 missed the limit at 599.1 ps. The trunk to the partitions'
clock pins is an H-tree of BUFx12 cells, placed by script, whose wires the
router lays out freely, and its first wire from the spine's middle took
other layers than in an earlier run and delayed one column's partition
pins by 18.6 ps (run record "Release 1.0, 5d69afd", section 3). Commit
84253a4 puts a repeater halfway along each of the two trunk wires from the
spine's middle to the halves, and sets the last common delay buffer's size
so that the median comes nearest its target (run record "Top clock trunk
repeaters, 84253a4"). The trunk's wires are still routed freely. In
release 1.1 the partition columns received the clock up to 12.5 ps apart,
and the spread was not measured again on the new top.

9.2 SRAM views
--------------

The kit's SRAMs have abstract views with a typical corner only. SRAM
timing carries a 10% derate in place of corner views, and the block's
power, IR drop and SRAM timing are estimates. The SRAM cells of the GDS
are empty, so DRC and LVS take each SRAM as the pins of its abstract.

9.3 Physical checks
-------------------

The DRC deck ran on 36 of the partition's 110 windows and on 226 of the
top's 1,128 windows, and the other windows were not checked (run record
"Power-up strobe commit and new base, 93b4832 to a154b0c"). Markers in rules
that the kit's stock blocks also break are not judged, 13,093 in 13 rules in
the partition and 200,617 in 16 rules at the top. The kit has no antenna
rules, so the antenna check was not applicable at either level. The kit has
no LVS deck, so LVS traced metal and vias to the cells' pins and extracted
no device. At the top it traced the partitions to their pins only, and their
insides rest on the partition's own LVS.

9.4 Power grid
--------------

The IR drop of section 5.3 is static, with ideal supplies at the top's M9
pins, so the drop in the chip's grid above the block is not included. No
dynamic drop was computed.

9.5 Mutant survivor
-------------------

The sign-off of run record "Power-up strobe commit and new base, 93b4832 to
a154b0c" left six mutant survivors (top 2 and 20, partition 12, 93, 99 and
108) and set top mutants 9, 92 and 99 aside by rule. The fix of the strobe
capture moved the top's draw by one from mutant 6 on, so these are the nine
answered in run record "Mutant survivors answered" under their new numbers
(design specification, section 14.1). Eight were proved unseen at the ports
and one stays open, partition mutant 12, a spare flip-flop whose clock is
held at 0. The mutant check starts every run from all ones, where that
flip-flop drives the same 0 as the design, and a test cannot choose the
start. The proofs cover functional mode after a reset only.
