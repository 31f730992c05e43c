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

The signed-off databases of the base revision are those of commit 004b604.
Both levels were rebuilt from an empty build folder by one ``make signoff``
and gave SIGNOFF PASS, 29 checks for the partition and 30 for the top,
with every project check passing (run record "Sign-off steps from a clean
checkout, 004b604"). They are sized to 52% routed utilization, and the top
plans its long wires before placement (sections 9.4 and 9.5).

The figures in the later sections of this guide come from the earlier
sign-off of commit 00eb8d1, on the larger outline of the table below,
unless they name another run. They have not yet been renewed from the
databases of 004b604, so views and figures for integration must be taken
from ``make handoff-base`` on that commit. The B stepping is not signed
off (section 8.3).

1.2 Outline
-----------

The outlines of the earlier signed-off databases are given in the
following table.

================ ================= ============= =================================
Level            Size (um)         Area (um2)    Run
================ ================= ============= =================================
``treherne_bf``  470.88 x 235.44   110,864       Sign-off steps from a clean
                                                 checkout
``bf_subarray``  99.66 x 104.76    10,440.8      Partition at 52% of its core
                                                 ("before" column)
================ ================= ============= =================================

The base revision's partition is 98.58 x 102.60 um (10,114.7 um2), and
the top that follows from it is 462.24 x 231.12 um (106,833 um2), within
the limits of 10,300 and 108,500 um2 (run record "Sign-off steps from a
clean checkout, 004b604").
The top routes signals on M2 to M7 and carries power on M7 to M9 (design
specification, section 8.3).

2 Pins
======

2.1 Top level
-------------

The top's pins stand in groups along the die edges, as listed in the
following table. Positions are given along the edge from its low end (the
south end of a side edge, the west end of the south edge), and a negative
end counts from the high end.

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
the upper half. Pins are spread evenly over their stretch. Clock and core
reset are fixed on the M5 tracks at the middle of the south edge, because
the clock climbs the central column channel to the spine, and the core
reset register stands where that channel meets the spine (design
specification, sections 8.4 and 9). Port functions and widths are given in the interface specification,
section 2.1.

2.2 Partition
-------------

The partition's pins matter to the integrator only for reading the top's
netlist and its flat timing. They are listed in the following table, in
the partition's own orientation (R0), where the spine edge is the south
edge.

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
synchronizer stage are bounded by one core period (941 ps) with no hold
check. The captured strobe level, the only signal from ``tref_clk`` to
``clk``, is bounded the same way into its three-stage synchronizer.

3.2 Clock arrival
-----------------

The budgets count from the mean clock arrival at the block's port
registers. The channelizer and the DAC interface build their trees to
595 ps at SS, and the chip balances the three trees without offsets, so
that mean arrival must itself be close to 595 ps. Every sink of ``clk``
is therefore placed between 495 and 595 ps at SS (design specification,
section 9). The signed-off tree gives the figures in the following table
(run record "Sign-off steps from a clean checkout").

=================================== ================= =================
Figure                              Measured          Limit
=================================== ================= =================
Insertion delay, block (SS)         592.3 ps          595 ps
Sinks of ``clk``                    21,107, from      495 to 595 ps
                                    529.2 to 592.3 ps
Skew, block (SS)                    63.1 ps           100 ps
Insertion delay, partition (SS)     271.1 ps          350 ps
Skew, partition (SS)                50.5 ps           80 ps
=================================== ================= =================

Insertion and skew are nominal arrivals from the extracted parasitics,
without the on-chip variation derates. The timer's own clock skew report
also counts the clock gates' pins, the derates and the 28 ps uncertainty,
and reads 170.6 ps at SS inside the partition (run record "Partition with
spares, to GDS and views").

3.3 How the ports were timed
----------------------------

The sign-off command times the ports against the mean arrival at the
port registers of the block's own tree. The project's flat timing also
reads the whole block flat, with every partition copy from its netlist and
SPEF, and times the ports against an outside clock whose latency is 595 ps
at SS. The neighbours' latency at FF is not given, so it is scaled as this
tree scales, by the ratio of the mean arrival over every sink of ``clk`` at
FF to that at SS, which gives 354.0 ps (run record "make signoff from a
clean checkout"). The results are given in the following table (run record
"Sign-off steps from a clean checkout").

=========== ============= =============
Corner      Setup (ps)    Hold (ps)
=========== ============= =============
SS          +30.1         +18.5
FF          +204.8        +4.6
=========== ============= =============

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

In ``func`` mode ``scan_en`` is held low. In ``shift`` mode it is held
high and both clocks run at 100 MHz. The top has five scan chains: chains
0 to 3 on ``clk``, each through chain *i* of all eight partitions and then
the top's own segment, and chain 4 on ``tref_clk``. The signed-off top
holds 5,266 to 5,275 flip-flops on each ``clk`` chain and 4 on the
``tref_clk`` chain (run record "Sign-off steps from a clean checkout"). No
chain mixes clocks.

4.3 Resets
----------

Each domain has one active-low reset, synchronized on entry. The minimum
lengths in the following table come from the interface specification,
section 9.

============== ======== ========================= ==============================
Reset          Clock    Minimum length            First beat taken
============== ======== ========================= ==============================
``rst_n``      clk      4 periods of ``clk``,     In cycle *r* + 3 after the
                        while ``clk`` runs        first high sample at edge *r*
``tref_rst_n`` tref_clk 4 periods of ``tref_clk`` ``tref_strobe`` first sampled
                                                  at edge *f* + 2
============== ======== ========================= ==============================

The two resets are independent and may overlap in any order. The block is
fully cleared once both have ended. A core reset leaves the codebook and
delay-line memories undefined.

5 Supplies and power grid
=========================

5.1 Supplies
------------

The block has one supply, ``VDD``, and one ground, ``VSS``. The corners
are 0.63 V at SS, 0.70 V at TT and 0.77 V at FF. Power pins are the M9
straps of the top, which span the die.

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

5.3 Static IR drop
------------------

The static drop limit of 3% of the supply per rail is shared as 2% in the
top and 1% in the partition, because the drops of the two levels add
(design specification, section 10). The measured drops are given in the
following table.

=========== ====== ===================== ======== ==============================
Level       Rail   Drop                  Share    Run
=========== ====== ===================== ======== ==============================
Top         VDD    0.816% (5.71 mV)      2%       Spine straps of the top's
                                                  power grid ("before")
Top         VSS    1.267% (8.87 mV)      2%       Same
Partition   worst  0.84% (5.9 mV)        1%       Sign-off run of the partition
=========== ====== ===================== ======== ==============================

The top's drop is fed over its M9 pins with each partition's power in
place. The figures are estimates, because the SRAMs' power is.

6 Power
=======

Power comes from the sign-off command's workload run of the bench (test
``workload``), as given in the following table.

=============================== ============ ==================================
Item                            Power (mW)   Run
=============================== ============ ==================================
Partition, each                 25.64        Sign-off run of the partition
Of which SRAMs                  13.85        Same
Block, top and eight            220.02       Slew repair on the ECO's
partitions                                   extraction
=============================== ============ ==================================

The SRAMs are taken at 4 mW for each delay-line macro and 1 mW for each
codebook macro (design specification, section 6), so every power figure
is an estimate. The radio unit carries two blocks.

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

The top's abstract and timing views are new, and neither has been read by
the sign-off command. A trial wrote them from the signed-off top of commit
00eb8d1 (run record "Abstract and timing views of the top"). The abstract
is 470.88 x 235.44 um with 477 pins, and each corner's model holds the
same 477 pins. The worst slacks of each model's session agree with the
sign-off figures (setup +30.1 ps at SS, hold +4.6 ps at FF). The arcs of
the top's model count from its clock pin, so the block's own clock tree
lies inside them, and ``in_data[0]`` shows a setup of -214.7 ps and a hold
of 330.7 ps at SS.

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
(run record "B stepping, metal-only ECO stages").

=================== ========= ============ ==================
Change              Level     Spares taken Limit
=================== ========= ============ ==================
Commit rule         Top       16           30
Saturation flag     Partition 2            30, with the top
Saturation flag     Top       27           28
=================== ========= ============ ==================

8.3 State of the B stepping
---------------------------

No B database is signed off, and no B view is handed over yet. On the
development databases of commit 00eb8d1, one make run of the respin
targets built the B partition, the commit-rule top and the B top, and all
three pass the base-layer XOR on every layer through M1, with 16 spare
cells for the commit rule and 2 + 27 for the saturation flag. Their flat
timing at SS and FF matches the base's (B top: setup +30.1 ps and hold
+18.4 ps at SS, hold +4.6 ps at FF).

On the partition of the clean base (run record "Sign-off steps from a
clean checkout, f00aa52"), the B partition passes the XOR, equivalence
with the patched RTL resynthesized, the bench, gate simulation, DRC, LVS,
timing and IR drop. The sign-off command's frozen check counts each new V1
via as a change of M1, even where its enclosure lies inside the pin and the
GDS of M1 is unchanged, so that item stays open as a fault of the command,
with the XOR in its place. The B tops have not been built on the clean
base (run record "B stepping, metal-only ECO stages", section 5).

9 Known limits
==============

9.1 SRAM views
--------------

The kit's SRAMs have abstract views with a typical corner only. SRAM
timing carries a 10% derate in place of corner views, and the block's
power, IR drop and SRAM timing are estimates. The SRAM cells of the GDS
are empty.

9.2 Physical checks
-------------------

The DRC deck ran on 36 of the partition's 110 windows (run record
"Sign-off run of the partition") and on 231 of the top's 1,152 windows
(run record "Sign-off steps from a clean checkout"). Markers in rules that
the kit's stock blocks also break are not judged. The kit has no antenna
rules, so the antenna check was not applicable at either level. The kit
has no LVS deck, so LVS traced metal and vias to the cells' pins and
extracted no device (run record "Sign-off run of the partition").

9.3 Power grid
--------------

18 of the top's 72 M5 VSS straps above the spine stop short of the lower
row's outer rail. The cause is open. The VSS drop of 1.267% passes its 2%
share with those straps as they are. A fixed grid, grafted onto a copy of
the signed-off top, gave 0.961% on VSS, but no top has been built with it
(run record "Spine straps of the top's power grid").

9.4 Rebuilt partition
---------------------

The partition rebuilt at 52% utilization (run record "Partition at 52% of
its core") has not been signed off. Its first sign-off run failed two
checks, and no run record holds that run yet. The slew
check found 20 pins of ``u_matrix`` over the 320 ps limit at SS (10 at
TT, 12 at FF), the worst at 340.3 ps. The record check found the core
area (9,681.4 um2), the die area (10,115 um2) and the setup slack
(+24.9 ps) outside the figures recorded for the partition of commit
00eb8d1. The partition's routed ECO stage now repairs slew on the routed
extraction first, and it has not been run since.

9.5 Top with planned long wires
-------------------------------

The top with its long wires planned before placement was routed but not
signed off, and its routed ECO stages were not run (run record "Long wires
of the top planned before placement"). After the detailed route six pins
stayed above 320 ps, all on the scan links into ``u_subarray_4`` (worst
``scan_in[2]`` at 527.7 ps), and one output hop missed hold at FF by
4.5 ps.

9.6 Mutant survivor
-------------------

Of the nine mutant survivors eight were proved unseen at the ports and one
stays open, partition mutant 12, a spare flip-flop whose clock is held at
0. The mutant check starts every run from all ones, where that flip-flop
drives the same 0 as the design, and a test cannot choose the start. The
proofs cover functional mode after a reset only (run record "Mutant
survivors answered").
