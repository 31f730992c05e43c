..
   ----------------------------------------------------------------------------
   specification.rst : design specification of Treherne-BF
   ----------------------------------------------------------------------------

==================================
Treherne-BF design specification
==================================

1 Design
========

Treherne-BF is the transmit hybrid delay beamformer of a mmWave 5G radio
unit. The radio unit carries two of them, one per polarization. Eight beams of
12-bit I/Q samples enter on the west edge at 983.04 Msps. Each of eight
subarray partitions selects K beams, applies complex weights, sums the
products, delays the sum by an integer and a fractional number of samples and
drives 14-bit I/Q samples to the DAC interface on the east edge. The block is
built in ASAP7 and closed at 1.0625 GHz (941 ps) at SS, 0.63 V and 100 C. A
metal-only B stepping follows the base revision, and both ship.

What is seen at the ports and registers, and the outcome wherever two
requests meet on one resource, is specified in the Treherne-BF interface
specification. This document gives the structure, the sizes and the margins
behind it.

The block has two levels. The top, ``treherne_bf``, holds ingress,
configuration, scheduler, status, the broadcast pipeline and the output
pipeline. The partition, ``bf_subarray``, is hardened once and placed eight
times as ``u_subarray_0`` to ``u_subarray_7``.

2 Units
=======

2.1 Top
-------

The top's units are listed in the following table, in the order of the data
flow.

=============== ==============================================================
Unit            Function
=============== ==============================================================
Ingress         Registers ``in_valid`` and ``in_data`` at the west edge
Configuration   Decodes packets, writes the top's registers and builds the
                response of every packet
Scheduler       Strobe synchronizer and edge detector, sample counter,
                CP_OFFSET, commit-pending flag and commit tag
Status          Registers, error flags, drop counter and the response FIFO
                of 16 words on the status link
Broadcast       Two stages that carry the beam bus, valid, commit tag and
                per-partition configuration strobe to the eight partitions
Output pipeline Three stages from each partition to the east edge
Reset           Synchronizers of both resets and the reset pipe to the
                partitions
Strobe capture  Timing reference reset synchronizer, arming flag and the
                capture register on ``tref_clk``
=============== ==============================================================

2.2 Partition
-------------

The partition's units follow the data flow from the spine edge to the far
edge.

=============== ==============================================================
Unit            Function
=============== ==============================================================
Input           Registers the broadcast bus at the spine edge
Codebook        One single-port 256x128 SRAM, the staged register and the
                commit snapshot
Matrix          Crossbar of K out of eight beams, K complex products and their
                sum in one carry-save tree, rounded to 16 bits
Integer delay   One 1R1W 128x64 SRAM with two samples a word, 0 to 255
                samples, and the switch rule of the interface specification
Fractional      First-order Thiran all-pass per rail in look-ahead form with
delay           a two-cycle loop
Output          Rounds and saturates to 14 bits and registers the sample at
                the far edge
Spares          Four spare inputs and four spare outputs, each on a spare
                flip-flop
=============== ==============================================================

3 Clocks and modes
==================

The block has two clocks, given in the table below. They are asynchronous to
each other.

============ =========== ============ =============== ==========================
Clock        Port        ``func``     ``shift``       Domain
============ =========== ============ =============== ==========================
``clk``      clk         0.941 ns     10 ns           Everything but the strobe
                                                      capture
``tref_clk`` tref_clk    8.138 ns     10 ns           Strobe capture only
============ =========== ============ =============== ==========================

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes. On-chip
variation is modelled as a 5% derate, early and late, on cells and nets, and
10% on the two SRAM macros, whose kit views are typical only.

In ``shift`` mode ``scan_en`` is high and every clock runs at 100 MHz. Full
scan uses the kit's scan flip-flops, which have no asynchronous reset, so every
reset is synchronous. Each partition has four chains.
The top has four chains on ``clk``, each passing through chain *i* of all
eight partitions, and one chain on ``tref_clk``. No chain mixes clocks. Every
clock gate is the kit's integrated clock gate behind a wrapper, with
``scan_en`` as its test enable, and every gate's enable includes the reset of
its domain.

The only signal that crosses from ``tref_clk`` to ``clk`` is the captured
strobe level. It passes a three-stage synchronizer, and its timing is bounded
by a maximum delay of one ``clk`` period instead of a false path, so that the
crossing stays timed. The resets enter through their own synchronizers,
and the timing reference reset also clears the strobe capture directly
(section 7).

4 Pipeline and latency
======================

The latency at every delay setting is 19 cycles from a sample on the ingress
pins to the same sample on the output pins, the same in every subarray, against
a limit of 22. The stages are given in the following table.

========================================== ======= ==========================
Section                                    Cycles  Level
========================================== ======= ==========================
Ingress register                           1       top
Broadcast, one west copy and one copy per  2       top
column
Partition input register                   1       partition
Crossbar select                            1       partition
Products and carry-save sum                2       partition
Final adder and rounding to 16 bits        1       partition
Integer delay (SRAM read, output select)   2       partition
Feed-forward terms of the all-pass         2       partition
All-pass loop, carry-save register         1       partition
All-pass final adder, output register      1       partition
Round and saturate to 14 bits              1       partition
Partition output register                  1       partition
Output pipeline and east register          3       top
Total                                      19
========================================== ======= ==========================

The integer delay counts samples, not cycles, so a delay of *d* adds exactly
*d* sample beats to the path of a sample without adding cycles to the
pipeline. Idle and packet beats do not stall the pipeline: every register
advances every cycle, and the stages that hold state (the delay line, the
all-pass taps and the loop) advance only on samples.

5 Partition arithmetic
======================

5.1 Matrix
----------

A product of a 12-bit sample and a 10-bit weight has 21 bits and a sign. With
K = 4 each rail sums 2K = 8 such products, so the exact sum fits in 25 bits
and its magnitude is at most 8 x 2048 x 512 = 2^23. Rounding away the 9
fraction bits of the weights leaves a magnitude of at most 2^14, which is held
in 16 bits without saturation. The 2K products of a rail are reduced in one
carry-save tree of 3:2 and 4:2 compressors ahead of one final adder, so only
one carry-propagate addition is paid per rail.

5.2 Integer delay
-----------------

The delay line stores two 32-bit samples (16-bit I and Q) in each 64-bit word,
so 128 words hold 256 samples and any delay from 0 to 255 samples can be
served. A word is written when its second sample arrives. The sample that is
read is never in the word written in the same cycle, because delays of 0, and
of 1 where the partner is still in the pair register, are served from the
pair register and the input itself. The read for delay 255 reaches the
oldest word just before it is overwritten.

The switch rule of the interface specification (section 7.3) makes the new
delay take effect at the commit sample's own output beat. A consequence is
that the delay line never reads a word that has not been written since
reset, because every read sample is at or after the commit sample of the
delay in force.

5.3 All-pass
------------

The first-order Thiran all-pass y(n) = a x(n) + x(n-1) - a y(n-1) is used in
its look-ahead form y(n) = a x(n) + (1 - a^2) x(n-1) - a x(n-2) +
a^2 y(n-2), so that the recursion spans two samples and its multiply-add can
take two cycles. The loop holds two registers: one with Y resolved and one with
the carry-save pair of a2 x Y plus the feed-forward term. Both advance only on
samples. The final adder's output is also taken every cycle into the output
register, so the latency does not depend on idle beats.

The impulse response of the all-pass has an absolute sum of 1 + 2|a|, at most
3. With inputs of at most 2^14 in magnitude the output stays below 3 x 2^14,
and with four fraction bits Y stays below 2^20, inside the 22 bits that are
kept. Coefficients that do not form a Thiran pair can make Y wrap, and the
interface specification defines the wrap.

6 Memories
==========

The block holds 16 SRAMs, two in each partition. Both are the kit's abstract
macros, so their timing is typical only, and every figure that rests on them
is an estimate.

=========== ==================== ============== ============ ===========
Use         Macro                Size (um)      Ports        Power
=========== ==================== ============== ============ ===========
Delay line  fakeregfile_128x64   8.36 x 33.6    1R1W         4 mW
Codebook    fakeram_256x128      16.72 x 84.0   1RW          1 mW
=========== ==================== ============== ============ ===========

Each macro sits behind a wrapper with a simulation model of its own, because
the kit's regfile model has other ports than its abstract and the kit's
fakeram model ORs each write into the old word. Both clock pins of the regfile
take ``clk``. The read data of both macros is registered at once, because the
macro's clock-to-output of 218 ps, with its 10% derate, leaves about 650 ps
for what follows in the cycle.

7 Resets
========

Each domain has one active-low reset, synchronized on entry. The reset
timelines at the pins are given in the interface specification (section 9).

The core reset passes two synchronizer stages and one register, and then two
pipe stages to the partitions, which register it once more. The pipe to a
partition is therefore three stages behind the top's own reset register, the
same as the ingress register and the two broadcast stages, so a beat taken in
the first cycle after the reset meets a partition that is out of reset.

Every register is cleared at the first edge at which its reset is asserted,
because every clock gate's enable includes the reset and the gate's latch is
open in the low phase before that edge. The longest chain from the pin is the
partition's: two synchronizer stages, the core reset register, two pipe
stages and the partition's own register. A reset that is sampled low at one
edge is therefore seen by every register. The minimum length of 4 periods adds
two periods to that, to cover a first synchronizer stage that resolves late
and an edge lost at the start. The timing reference reset has the same
minimum length of 4 ``tref_clk`` periods for the same reason.

The timing reference reset clears the strobe capture's registers, its
synchronizer stages among them, straight from the pin at the first
``tref_clk`` edge that samples it low, and ends through the two stages. A
register that waited for the synchronizer would act on its power-up value
for two edges, and at power-up the capture register could then rise while
the pin is already low. If the core reset has ended by then, the core takes
that rise as a strobe event and commits with no slot strobe behind it. The
pin's paths to these registers are bounded by one core period with no hold
check, as are both resets' paths to their first stages.

The subarray flags of the B stepping are set from the partitions, which
leave the reset three cycles after the top. Section 12.3 shows how a reset
of the same minimum length clears them.

8 Floorplan
===========

8.1 Outline
-----------

The block outline is 2:1. The partitions stand in two rows of four with a
spine channel between the rows that carries the broadcast bus from west to
east. The lower row is mirrored about the x axis, so that every partition's
spine edge faces the spine and its far edge faces a die edge. The partition
is sized from its synthesized cell area so that cells, taps and SRAMs reach
52% of its core once routed. The growth from the synthesized netlist to the
routed database (scan, spares, taps, clock tree, repair and hold buffers)
was measured on the signed-off partition as 1.2155 (2,756.9 um2 of
synthesized cells became 3,351.0 um2), so the core is 2,756.9 x 1.2155 plus
the SRAMs' 1,685.4 um2, over 0.52, or 9,685 um2. The core's height is the
row count nearest an aspect of about 1.04 at which the codebook SRAM, flush
with the far edge, keeps its pins on the M4 track grid (every eighth row,
2.16 um), and the width follows from the area. That aspect makes the die
about 4 um taller than it is wide, which is what a 2:1 outline around two
rows of four needs when the west strip is at its minimum of 20 um and the
output strips at theirs of 6.5 um. The top is built around eight copies of
the partition. The sizes of the current floorplan are derived in the table
below, with positions snapped to the site, row and track grids (runs
record ``bf_subarray_utilization``).

================================ ============= ==================================
Item                             Size (um)     Reason
================================ ============= ==================================
Partition core                   96.4 x 100.4  Cells, taps and SRAMs at 52%
                                               after the measured growth
Partition die                    98.6 x 102.6  Core and a 1.08 um margin
Column channels                  3 x 11.6      Limit of 12 um
Spine channel                    11.9          Limit of 12 um, broadcast bus
South and north output strips    8.6 and 5.4   116 output nets each
Height                           231.1         Two rows, spine and strips,
                                               on the 2.16 um grid
Width                            462.2         Twice the height
East strip                       10.3          Output registers
West strip                       22.9          Ingress, configuration,
                                               scheduler, status, reset, and
                                               the width left by the 2:1
                                               outline on its grid
================================ ============= ==================================

The block's die is 106,833 um2 against at most 108,500, and the partition's
10,115 um2 against at most 10,300. The north strip is 1.1 um under its
minimum, because the rows are placed on the 2.16 um grid from the south
edge and the spine is held under its limit.

8.2 Partition
-------------

In the partition's own orientation (R0) the spine edge is the south edge and
the far edge is the north edge, and the data flows from south to north. The
codebook SRAM stands on the east edge, flush with the core's east and north
edges. The delay-line SRAM stands at mid-height, between the matrix and the
all-pass. Both keep R0 or MY so that their M4 pins stay horizontal, and both
face the logic that uses them. Signal pins are on M5 along the spine and far
edges, and supply pins are on M6.

8.3 Routing layers
------------------

Partitions route M2 to M6. The top routes signals to M7 and carries power on
M7 to M9. Above a partition only M7 is free for the top's signals, so the
top's horizontal wires run in the spine, the column channels and the output
strips. In the spine, M4 and M6 give about 245 and 185 tracks, enough for the
about 200 broadcast nets with half the tracks left for repeaters and clock.

The partition's abstract keeps its own shapes, and the top blocks M1 to M6
over each copy up to 1 um from its edges, so that the pins along the edges
stay open to the top's router while the rest of the partition is closed to
it.

The top's long wires are repaired twice after routing. The timing ECO stage
works from the routed extraction, but the nets of the buffers that it
inserts have no extracted wires yet, and the kit's average layer values that
the resizer uses for them give about half the capacitance that extraction
later finds on the output strips. A second ECO stage therefore reads the
extraction of the first one's route. A driver whose output is slower than
256 ps (the 320 ps limit less the 20% routed margin) takes a larger cell of
its family and flavour. Where only the loads are slow, a buffer is placed
halfway between the driver and those loads, or, where that point lies over a
partition or its halo, past the nearest edge of that partition in the strip
or channel beside it. Slow loads on both sides of their driver along x get
one such buffer for each side; this serves the partitions' reset, which
leaves the middle of the spine for rst_n pins on either side. The changed
nets are routed again. With the long wires
planned before placement (section 8.5), these stages are expected to trim
only.

8.4 Pins
--------

The top's pins of each group are spread evenly over their stretch of the
edge: the test pins from 8 to 28 um and the status link from 32 to 50 um
up the west edge, the ingress bus from 54 um to 8 um short of the north-west
corner, and the outputs along the whole east edge, each subarray's 29 pins
together, the upper row's on the upper half. Clock and core reset stand at
the middle of the south edge and the timing reference pins at its west end.
The core reset register, which resets every register of the top and enables
every clock gate, is fixed in the spine where it meets the central column
channel.

8.5 Long wires
--------------

Each partition's 28 output bits and valid leave by its far edge into the
output strip and run east to the output registers at the east edge, up to
about 400 um. The broadcast bus runs along the spine from the west stage,
where the spine meets the west strip, to one register in every column. Both
are planned in a stage of their own ahead of global placement, in which the
output pipe and the repeaters of these nets are fixed, so that the placer
works around them. Every position is found by query of the partitions'
boxes and pins and of the top's ports.

The output pipe of each subarray is placed as given in the following table,
with each stage's clock gate among its registers. Both hops across the die
are then about equally long, about 200 um for the westmost column.

=============== ==============================================================
Stage           Position
=============== ==============================================================
First stage     In the output strip, at the middle of the partition's
                far-edge pins
Second stage    Halfway along the path from the first stage to the east
                register, east along the strip and then along the east strip
East register   In the east strip, at the middle of the subarray's ports
=============== ==============================================================

The registers are given the width of their scan twins, so that the scan
stage can swap them in place. Every hop of the output pipe longer than 20 um
and every net of the broadcast's west stage carries a chain of BUFx6f
repeaters. A chain starts with a repeater beside its register, because a
register's QN output (DFFHQNx1) slows by 11.2 ps of transition per fF at SS
and cannot drive more than a few um. The remaining repeaters stand at equal
spacing along the path, no more than the pitch apart. On the spine, the
chain starts where the spine meets the west strip and stops at the middle of
each column, where that column's register takes the signal. A column pitch
of about 111 um therefore needs one repeater a column. Every repeater stands
at a free site in a strip or channel, since the top has no rows over a
partition.

The pitch follows from the resistance and capacitance per um of the wires
that carry these nets, and from the repeater's drive at SS. The layer values
in the following table are the medians, over the strip and spine nets longer
than 40 um with at least 85% of their length on one layer, of the routed
extraction of the top at commit 00eb8d1. The kit's layer values for M6 and
M7 are given beside them. Extraction finds more capacitance than the kit's
values, because the long wires run beside each other.

=========== =============== =============== ==================================
Layer       R (ohm/um)      C (fF/um)       Source
=========== =============== =============== ==================================
M2          31.5            0.163           Extraction, 173 nets
M4          20.8            0.187           Extraction, 353 nets
M6          14.5            0.216           Extraction, 151 nets
M6          11.9            0.176           Kit
M7          12.5            0.147           Kit
=========== =============== =============== ==================================

The cell figures in the following table are read from the kit's SS library
at an input transition of 40 ps, as slopes of the rising output over its
load.

=========== =========== =============== =============== ======================
Cell        Input (fF)  Delay (ps/fF)   Transition      Intrinsic delay (ps)
                                        (ps/fF)
=========== =========== =============== =============== ======================
BUFx4f      0.98        1.28            2.93            23.0
BUFx6f      1.16        0.86            1.98            21.5
DFFHQNx1                                11.2
=========== =========== =============== =============== ======================

A segment of length L, driven by a repeater of intrinsic delay d, delay
slope R and transition slope k, and loaded by the next repeater's input Ci,
has on a wire of r and c per um a delay and a far-end transition of about::

    t = d + R (c L + Ci) + 0.38 r c L^2 + 0.69 r L Ci
    s = k (c L + Ci) + 2.2 r L (c L / 2 + Ci)

The transition adds the driver's part and the wire's part, which
overestimates it. The delay per um is lowest at L = sqrt((d + R Ci) /
(0.38 r c)). The results are given in the following table, with the length
at which the transition reaches 256 ps, the slew limit less the routed
margin of 20%.

=========== =========== =========== =========== =========== =========== ==========
Cell        Layer       Best L      Delay at    Delay at    Transition  L at
                        (um)        best L      120 um      at 120 um   256 ps
                                    (ps/um)     (ps/um)     (ps)        (um)
=========== =========== =========== =========== =========== =========== ==========
BUFx4f      M2          111         0.66        0.67        155         167
BUFx4f      M4          128         0.63        0.63        141         182
BUFx4f      M6          143         0.63        0.63        137         189
BUFx6f      M2          107         0.58        0.59        137         178
BUFx6f      M4          123         0.54        0.54        120         197
BUFx6f      M6          137         0.52        0.53        113         210
BUFx6f      M6 (kit)    168         0.43        0.44        86          257
BUFx6f      M7 (kit)    179         0.39        0.41        75          280
=========== =========== =========== =========== =========== =========== ==========

The pitch is 120 um with BUFx6f. It lies within 2% of the lowest delay per
um on M4 and M6 as extracted, and its transition stays below 140 ps on every
horizontal layer, M2 included, so that a segment can be routed about half
as long again as placed before it reaches 256 ps. BUFx4f gives about 17%
more delay per um at the same pitch.

The router takes no layer range for a single signal net. Its layer range
applies to every signal net, with a second one for the clock, and a
non-default rule sets width and spacing on each layer but not the layers
that a net may use. The long wires are kept off M2 instead by leaving M2 a
fifth of its tracks in the output strips and the spine, where most of the
horizontal wiring belongs to them. Global routing then puts about a quarter of
the strips' wiring on M2, against half without the adjustment, and the
pitch above holds on M2 for the nets that still take it.

9 Clock tree
============

The clock enters at the middle of the south edge and climbs the central
column channel to the spine, where a balanced tree feeds each partition's
clock pin and the top's own sinks. Insertion delay is at most 595 ps from
``clk`` to any flip-flop or SRAM clock pin, and at most 350 ps inside a
partition. Skew is at most 100 ps across the block and 80 ps within a
partition. No useful skew is planned.

Inside the partition the tree is built from the clock pin by the tree
builder, with sink clusters of about 20 flip-flops within 20 um. The two SRAM
clock pins are taken off the net before the tree is built and each is hung,
through a buffer beside its pin, on the ungated tree net that brings it
nearest the flip-flops' median latency. A flip-flop that the builder leaves
more than 30 ps ahead of the median is moved the same way.

At the top the eight partition clock pins, which stand in pairs across the
spine at the centre of each column, are driven by an H-tree of seven
buffers: one at the middle of the spine, one for each half and one for each
column. A repeater stands halfway along each of the two 110 um wires from
the middle to the halves, so that no trunk wire is longer than about 55 um
and the layers that the router gives it move the arrival little. The top's own registers and clock gates are grouped into zones by
column (the west and east strips count with the first and last column) and
by band (north strip, spine, south strip). A register in a column channel
counts with the spine when it lies nearer the spine than the die edge.
Each zone hangs on its column buffer through a strong head buffer, and
splits at the middle of its sinks
into a branch for its clock gates, one for its wide clock gates (a
broadcast stage of 192 registers behind one gate) and one for its ungated
registers. The tree builder completes each branch and each gated net. Delay
buffers at the heads of the branches equalize the branches of a zone, then
the zones and the partitions' registers, whose latency is the pin arrival
plus the middle of the shortest and longest clock tree paths of the
partition's slow timing view. A last pass delays register groups that stay
more than 25 ps early, and common buffers beside the root set the level of
the whole tree. The median of the top's registers aims at 560 ps, and the
last common buffer takes the buffer size that brings it nearest.

The zones are balanced on placement estimates, which are least accurate on
the long wires from the spine out to the north and south strips. Once
routed, the ECO stage reads the routed extraction and takes head delay
buffers out of every zone whose latest register lies above 585 ps, 10 ps
inside the limit, as long as its earliest register stays above 505 ps.

The latency that the clock tree stage estimates reads about 50 ps above the
routed extraction, so the stage aims its median at 585 ps for a routed
median near 550 ps. The chip's neighbours build their trees to 595 ps, so
the port registers should sit close to 595 ps for the port budgets, while
no sink may exceed it. With the tree's spread of about 80 ps these two aims
leave a window of about 50 ps at the output ports.

Insertion delay and skew are measured on nominal arrival times at SS, from
extracted parasitics, without the on-chip variation derates, because the
limits bound the tree itself while the derates are a timing margin. Skew is
the latest minus the earliest arrival over every flip-flop and SRAM clock
pin of the level (at the top, of the whole block, with every partition copy
read flat). The spread with the derates is reported beside it.

The channelizer and the DAC interface build their trees to 595 ps, and the
chip balances the three trees without offsets. Port timing is signed off from
the mean clock arrival at the port registers, so that arrival must itself be
close to 595 ps, or a path that passes sign-off fails on the chip by the
difference. Every sink of ``clk`` is therefore placed between 495 and 595 ps
at SS, which the 100 ps skew limit allows only with the tree built to the
ceiling. The ports are also timed flat against outside clocks with 595 ps of
latency at SS, by the project's own timing script. The neighbours' latency at
FF is not given, so it is taken to scale as this tree does, by the ratio of
the mean arrival over every sink of ``clk`` at FF to that at SS (353.3 ps
for the routed tree of commit 1e7b8a9).

10 Power
========

The static IR drop limit of 3% of the supply per rail is shared out as 1%
inside a partition and 2% in the top, because the drops of the two levels add.
The partition's grid runs on M1, M2, M5 and M6, with supply pins on M6. The
top's grid keeps the rails and M5 and M6 straps in its strips and channels,
with straps every 5.4 um on M5 to M7, every 10.8 um on M8 and every 21.6 um
on M9, and joins the partitions' M6 pins from M7. The top's straps keep the
placement halo of 1.08 um from a partition's edges, but half of it on the
spine edge, so that the M5 straps above the broadcast pins reach the spine's
outer rails. Power
estimates assume 4 mW for each delay-line SRAM and 1 mW for each codebook SRAM.

11 Port budgets
===============

The ports' budgets are given in the following table. They count from the mean
clock arrival at the port registers.

=============== ============= ============= ===================================
Interface       Input delay   Output delay  Neighbour
=============== ============= ============= ===================================
Ingress         380 ps                      Channelizer, abutting
Status link     420 ps        420 ps        Host interface
Outputs                       470 ps        DAC interface, across the die
=============== ============= ============= ===================================

Every ingress and status input goes straight into a register, and every
output comes straight from one, so each budget leaves the port path about
500 ps after uncertainty and setup.

The neighbours' trees reach their registers at 595 ps at SS, later than
this block's mean, so an output register early in the tree needs more hold
delay than the budgets ask for. After the last routed repair a further ECO
stage of the top lowers the output ports' minimum delay by the neighbours'
lead over the SDC's reference register, repairs hold against it with 2 ps
of margin, and routes the new buffers. At FF it takes the neighbours'
latency as 595 ps scaled by the ratio of the top's mean arrivals at FF and
SS. The project's flat timing then times every port against the
neighbours' clock.

12 Respin readiness and the B stepping
======================================

12.1 Spares
-----------

Spare cells make up at least 2% of the cells of each partition and of the
top. They stand in clusters with their inputs tied, beside the output stage of
each partition and spread over the rest, and beside the scheduler and the
status unit at the top. Top clusters of flip-flops and strong buffers also
stand in the spine at every partition column, so that a late net crosses the
die in hops of about 110 um. Spare flip-flops are clocked and on the scan
chains.

The clusters are placed by the flow after global placement, so that they
stand where the logic that a change touches has been placed. Their mix is
given in the following table.

============= ============ ======= =============================================
Level         Cluster      Cells   Contents
============= ============ ======= =============================================
Partition     Each of 19   28      2 flip-flops, 4 NAND2, 4 NOR2, 2 AND2,
                                   2 OR2, NAND3, NOR3, XOR2, XNOR2, AO21, OA21,
                                   AOI21, OAI21, AOI22, 3 inverters, 2 buffers
Top           Compare      76      12 XNOR2, 6 XOR2, 14 NAND2, 10 NOR2,
                                   4 NAND3, 2 NOR3, 4 AND4, 4 AND2, 2 AO21,
                                   2 OA21, 12 inverters, 4 buffers
Top           Status       60      14 flip-flops, 10 AND2, 10 OR2, 7 AO21,
                                   7 OA21, 6 NAND2, 4 NOR2, 2 inverters
Top           Spine, 4     60      12 flip-flops, 26 strong buffers,
                                   6 inverters, 6 NAND2, 6 NOR2, 4 AO21
============= ============ ======= =============================================

Each gate input is tied through a tie cell of its cluster, on a wire of M2
or above. Spare gates and their tie cells are kept from repair, while spare
flip-flops stay free so that the clock tree reaches them. Every spare
flip-flop is the kit's scan flip-flop, whose only output is QN.

Every partition has four spare ports each way. Each is launched by a spare
flip-flop with its input tied and captured by a spare flip-flop on the far
side, so that every spare path is timed in the base revision. The flip-flop
of each partition's ``spare_out[0]`` (``u_spare_out_0``) stands beside the
output stage with its input tied high, and the partition's saturation event
is a kept net beside it. In the base the error word's bits 15 to 8 read the
eight ``spare_out[0]`` ports, which are 0.

The commit beat is written in one place as the AND of the commit-pending
flag and a sample in the ingress register, and the net that clears the
error word is one named signal, asserted by the core reset and by a read of
the error word whose response is written. Synthesis merges both into their
loads, so in the base's netlist an ECO finds their inputs rather than one
net.

12.2 Commit rule
----------------

The B stepping commits at the sample whose count equals CP_OFFSET
(interface specification, section 5.2). The twelve bits of SAMPLE_COUNT
are compared with CP_OFFSET, and the equality is ANDed with the held sample
of the ingress register into ``sample_at_offset``. Every gate of the base
that joins ``commit_pending`` with the held sample takes
``sample_at_offset`` in its place, so the commit beat reaches the west
commit register, the commit status and, through ``bc_commit``, every weight
register of the eight partitions as before. The pending flag's own update
is one of those gates, and it stays right however synthesis folded it,
because the flag is kept for as long as no sample at the offset is held.
COMMIT_OVERRUN, COMMIT_STATUS bit 13 and the sample counter keep their
inputs. The partition is unchanged. The cells come from the compare cluster
beside the scheduler, as listed in the following table.

============ ===== ======================================================
Cell         Count Function
============ ===== ======================================================
XNOR2        12    ``offset_match``, one bit of SAMPLE_COUNT against
                   CP_OFFSET
AND4         3     ``offset_group``, four matches each
AND4         1     ``sample_at_offset``, the three groups and the held
                   sample
============ ===== ======================================================

The change takes 16 gates.

12.3 Subarray flags
-------------------

In the B stepping ``u_spare_out_0`` takes the kept net
``saturation_event`` on its input, through a spare inverter of the output
cluster in place of the tie. The net is already the AND of the clip of the
rounded sample with that sample's valid at the round-and-saturate stage,
which the output register passes on as ``sa_valid`` at the edge that loads
the spare flip-flop. An AND with ``sa_valid`` itself would take the
previous sample's valid and lose a saturated sample that follows an idle
beat. Through the flip-flop's QN output, ``spare_out[0]`` is high for one
cycle, the cycle in which the saturated sample's ``sa_valid`` is high, and
reads 0 otherwise, as in the base.

Eight spare flip-flops of the status cluster hold the flags. Each holds its
flag inverted, so that its QN output is the flag, and that output takes the
place of ``spare_out[s][0]`` in the read of bit 8 + *s* of the error word.
The next state of the flip-flop is

    flag_next_n = ~(saturation_pulse | (flag & keep))

    keep        = ~(error_clear | subarray_reset)

so a pulse sets the flag, the clear of the error word clears it, and a
pulse in the cycle of a clear wins. ``subarray_reset`` is the second stage
of the reset pipe to the partitions, active high, which is the QN output of
that stage's register in the base's netlist.

The partitions run three stages behind the top's reset, so a sample that a
core reset cuts off can still pulse in cycle *a* + 7, while the clear of
the error word ends in cycle *r* + 2 (interface specification, section
9.1). A flag set by that pulse would outlive a reset of 4 or 5 periods, and
from power-up the flags would stay unknown. They are therefore also cleared
while ``subarray_reset`` is asserted, in cycles *a* + 5 to *r* + 4. At a
reset of the minimum length that holds the clear through edge *a* + 8,
where every pulse is 0, also in four-state simulation, because the
partition's valid is 0 from cycle *a* + 7.

The cells of the change are listed in the following table. Flip-flops are
counted apart from the gates, and the partition's inverter once, because
the partition is hardened once. No net of the base carries
``error_clear``, so ``keep`` is made from the core reset, the written read
of ERROR_FLAGS and ``subarray_reset``, which synthesis left as nets.

============ ===== =============== ==========================================
Cell         Count Cluster         Function
============ ===== =============== ==========================================
INV          1     Partition       ``saturation_event_n`` into
                   output          ``u_spare_out_0``
INV, AND2    1 + 2 Status          ``keep``
AND2, NOR2   4 + 4 Status          ``hold`` and ``flag_next_n`` of four
                                   flags
AO21, NAND2  4 + 4 Status          The same for the other four flags, the
                                   NAND2 with its inputs joined
Flip-flop    8     Status          The flags
============ ===== =============== ==========================================

The change takes 20 gates and eight flip-flops, all of the flags' cells
from the status cluster.

The pulse travels from the partition's far edge to the west strip on the
net that reads ``spare_out[s][0]`` into the error word in the base, which
is routed, buffered and timed there. Only the cells at its two ends change.

12.4 Building the B stepping
----------------------------

The base's RTL and scripts stay as they are, so make rebuilds the base's
databases unchanged. Each change is a patch in ``eco/``, of the RTL, the
testbench, the design files and the four-state testbench, and make applies
them in order to copies of the sources. The targets are listed in the
following table.

============================ ==================================================
Target                       Result
============================ ==================================================
respin-source                ``build/respin/src`` with both patches, and
                             ``build/respin/commit_rule/src`` with the commit
                             rule alone
respin-synth                 The project's synthesis of each copy, in
                             ``build/respin/bf_subarray``,
                             ``build/respin/treherne_bf`` and
                             ``build/respin/commit_rule/treherne_bf``
respin-bench                 Lock, design and bench of the B top
respin-bench-commit_rule     The same with the commit rule alone
respin-check-bench           Bench and coverage at both levels
respin-check-mutants         Mutants at both levels
respin-four-state            Four-state simulation of the B RTL
respin-four-state-test       Its fault cases, each of which must fail it
============================ ==================================================

The ECO stages start from the base's final databases. Their route holds
every other net's wires and routes the changed nets alone. A routed net
whose pins lie more than 60 um apart takes a rule of double spacing from
M2 up, because the flag nets at the top run about 165 um from drivers of
the base that a metal-only change cannot resize, and on neighbouring
tracks their coupling took one of them over the slew limit. With that rule
the router's result depends on the order of the keep-out boxes around the
changed pins, so they are made in net-name order and the route repeats
exactly at its fixed thread count. The commit rule
changes the top alone and is signed off by itself, against the copy with
that patch alone. The flags then change both levels. The B configurations,
``signoff/bf_subarray_b.toml`` and ``signoff/treherne_bf_b.toml``, include
the same limits as the base's. Their netlist for equivalence is the
resynthesized copy, and their frozen table holds the placement, base
layers, M1, clock tree, ports, pins and outline of the base's final
database.

13 Size
=======

K was set after the first synthesis of both levels, to the value that brings
the block nearest the planned 214,000 cells as placed. The counts are given
in the table below. They come from the flow's own synthesis and placement
(runs record ``bf_subarray_floorplan``), with the partition's K = 3 count
scaled from the ratio of a trial synthesis of both values.

=============================== ============= =============
Item                            K = 4         K = 3
=============================== ============= =============
Partition, synthesized          19,715        about 17,100
Partition, placed               19,364        about 16,800
Top's own logic, synthesized    5,582         5,582
Block, placed (8 partitions     about 160,500 about 140,000
and top, taps excluded)
=============================== ============= =============

K = 4 comes nearer, so it is used. The block is about a quarter below the
planned size, because the partition's arithmetic maps to fewer cells than
estimated (Booth recoding halves the partial products) and the top's own
logic is mostly pipeline registers. No function was added or removed to move
the count.

14 Verification
================

A reference model of the whole block, cycle-exact at the ports, is written
from the interface specification before the RTL. The self-checking testbench
drives the design and the model with the same stimulus and compares every
output in every cycle. It was written from the specification, not from the
RTL. Its runs are listed in the design review table
against the faults that they cover.

The project's own scripts cover what the sign-off command does not measure:
a scan shift simulation through every chain, a four-state simulation in which
no control output is unknown after reset, flat timing across the hierarchy,
clock insertion and skew, the SLVT share, utilization, channel widths, spare
cells and ports, and the base-layer XOR of the respin.

14.1 Mutant survivors
---------------------

The mutant check passes its bars at both levels. Six mutants of its draw
survive the testbench, two at the top (2 and 20) and four in the partition.
Three more at the top are set aside by the check, 9 and 92 by its rules
and 99 by its rules or as proved equivalent, depending on the run. None of
the nine can be caught by a test. Eight change no output after a core reset, which ``make
mutant-proofs`` proves, and one shows only from a start that the mutant
check never uses. The numbers below are those of the check's draw, which
depends on the RTL text alone and is the same in every run of this RTL.

Each proof reads the original RTL and a copy with the mutant applied as a
patch (``tests/cases/mutant_*.patch``), each in the same harness. The
harness holds ``scan_en`` low, asserts the reset at the first rising clock
edge and then drives every input freely. Both designs start from zeros, and
every output is compared in every step. A flip-flop behind a clock gate is
modelled as a flip-flop with the gate's enable, because the gate's latch
passes the enable that stands before the rising edge. Reads of the
delay-line SRAM return a value that both designs share, and the SRAM pins
that a read or write uses are compared. Instances that the mutant cannot
reach are cut, so that their inputs are compared and their outputs are
shared. Where a proof spans more than one unit, each step shows that the
difference is confined to a sample whose valid flag is low, and the next
step shows that its unit ignores such a sample. The engine is PDR, or
k-induction in a harness that holds both designs and the invariants that
make the comparison inductive. In the all-pass harness of this kind the
adder trees, Booth rows and adders are cut, and each pair of them is
assumed to give equal outputs for equal inputs, as any logic without state
does. A proof that does not decide within 900 s
fails the target.

The survivors and their outcomes are listed in the following table.

============= ==================================== ================================== ========================================
Level         Mutant                               Outcome                            Reason
============= ==================================== ================================== ========================================
top 2         ``switch_due & ~reset`` stuck at 1   Proved by ``mutant_top_2``         ``switch_p5`` is always 1, so the
              in ``switch_p5`` (bf_allpass.sv)                                        coefficient stages P6 to P8 load in
                                                                                      every cycle. Each loads the stage before
                                                                                      it, which changes only at a switch or a
                                                                                      reset, and so holds what the switch
                                                                                      loads.
top 9         SE of the delay-line output gate     Proved by ``mutant_top_9`` and     The output register reloads in idle
              inverted                             ``mutant_allpass_idle_sample``     cycles, which changes ``sample_p6`` only
                                                                                      where ``valid_p6`` is low, and the
                                                                                      all-pass ignores such a sample.
top 20        CLK of the ``spare_out[0]`` flop     Proved by ``mutant_top_20``        The input is tied high, so both flops
              inverted                                                                drive 0 once each clock edge has come.
top 92        ``switch_p7 | reset``, reset stuck   Proved by ``mutant_top_92``        As top 2, for stage P8. The check sets
              at 1                                                                    this mutant aside and draws another.
top 99        ``rst_core`` stuck at 0 in the gate  Proved by ``mutant_top_99``        A slot is read only after a write since
              enable of FIFO slot 12                                                  the reset, and the reset only loads it
              (bf_response_fifo.sv)                                                   with a word that is never read.
partition 93  Reset inverted in the matrix sum     Proved by ``mutant_partition_93``, The sum registers load in every cycle
              gate enable (bf_matrix.sv)           ``mutant_delay_line_idle_sample``  but not in reset, which changes
                                                   and ``mutant_allpass_idle_sample`` ``sample_p4`` only where ``valid_p4`` is
                                                                                      low. The delay line and the all-pass
                                                                                      ignore such samples.
partition 99  ``~write_index[0]`` stuck at 1 in    Proved by ``mutant_partition_99``  The pair register also loads odd
              the pair register's gate enable                                         samples, but it is read only at an odd
              (bf_delay_line.sv)                                                      sample, when it holds the even sample
                                                                                      before it in both designs.
partition 108 ``switch_p7`` stuck at 1             Proved by ``mutant_partition_108`` As top 92.
              (bf_allpass.sv)
partition 12  CLK of the ``spare_out[0]`` flop     Open                               The flop never loads, so the port drives
              stuck at 0                                                              the inverse of its start. Every run of
                                                                                      the mutant check starts from all ones,
                                                                                      where the port reads 0 as in the design.
                                                                                      From a start of zeros the run
                                                                                      ``test=status`` catches it (bits 15 to 8
                                                                                      of ERROR_FLAGS read 1) and
                                                                                      ``mutant_partition_12`` gives a
                                                                                      counterexample, but a test cannot choose
                                                                                      the start.
============= ==================================== ================================== ========================================

Three cases check that the proofs can fail. Partition mutant 95 and top
mutant 98, which the testbench catches, and an all-pass whose sample is
replaced in valid cycles too, each give a counterexample.

14.2 B stepping
---------------

The B stepping's testbench is the base's with the two patches applied, and
it drives the model with both of the model's B switches on. It keeps the
base's runs, in which a commit now waits for CP_OFFSET wherever a run
writes it, and adds ``test=commit_rule``. Two base runs were adapted where
they count commits: ``test=status`` writes CP_OFFSET back to 0 before its
overrun case, and ``test=tref_reset`` keeps random writes of CP_OFFSET at 0.
The directed cases of the two changes are listed in the following table.

========================================================== ================
Case                                                       Run
========================================================== ================
No strobe after reset, with offsets 0 and 20               commit_rule
Offsets 0, 576, 3000 and 4095, switch at the exact sample  commit_rule
Strobe while a commit is pending, and two slots that never commit_rule
reach the offset
Saturated counter: one commit at 4095, none at an offset   commit_rule
it has passed, a commit after a write of 4095
SCHEDULE 1 to 4 beats before the commit beat               commit_rule
Strobe event in the ingress cycle of the commit beat        commit_rule
Sample beats one and two cycles after a CP_OFFSET write    commit_rule
Flags of the saturating subarrays alone, cleared by a read saturation
Reads 13 to 16 cycles after a saturating sample, across    saturation
the edge where its flag is set
READ_REG of ERROR_FLAGS dropped at a full FIFO with        saturation
``status_ready`` low
Core reset after a saturation, alone and in saturating     core_reset
traffic at 4, 5 and 6 periods, read in the first beat
taken
========================================================== ================

The B stepping's four-state simulation runs the base's scenario and then
saturating traffic into a core reset of the minimum length, with a read of
ERROR_FLAGS in the first beat taken, and checks the flags from the end of
the first reset on. Its fault case, the flags cleared by the clear of the
error word alone, fails it with the flags read as 0xFF.

The bench passes at both levels with 100% of lines and 99.0% of branches
covered, the drop counter's stop at 65535 being the branch left out, as in
the base. At the top 28 of 30 mutants and 18 of 20 control mutants are
caught, among them every drawn mutant of the flags, and in the partition 30
of 30 and 17 of 20. Every survivor at both levels is of a kind listed in
section 14.1. The copy with the commit rule alone passes its bench too.
