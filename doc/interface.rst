..
   ----------------------------------------------------------------------------
   interface.rst : ports, packets, registers and timing at the pins
   ----------------------------------------------------------------------------

=====================================
Treherne-BF interface specification
=====================================

1 Overview
==========

Treherne-BF takes eight beams of 12-bit I/Q samples from the channelizer,
forms eight subarray streams from them and drives 14-bit I/Q samples to the
DAC interface. Each subarray selects K beams (K = 4), weights them with
complex coefficients from a codebook, delays the sum by an integer and a
fractional number of samples and rounds it to 14 bits. Configuration packets
travel on the ingress bus in beats that carry no sample, and every packet is
answered on the status link.

The block ships in two steppings, the base and the B stepping. They differ
only in the commit rule (section 5.2) and in the subarray flags of the error
word (section 6.4), and each such statement names its stepping. Section 11
says how a host deals with both.

Every signal in this document is sampled on the rising edge of ``clk``
unless it belongs to the timing reference domain. Cycle *n* is the clock
period that ends with rising edge *n*, so a value that an input holds in
cycle *n* is sampled at edge *n*, and a register loaded at edge *n* drives
its output in cycle *n + 1*.

2 Ports
=======

2.1 Port list
-------------

The ports of ``treherne_bf`` are listed in the table below.

============== ===== ===== ========== ==========================================
Port           Dir   Width Clock      Function
============== ===== ===== ========== ==========================================
clk            in    1                Core clock, 1.0625 GHz
rst_n          in    1     async      Core reset, active low
tref_clk       in    1                Timing reference clock, 122.88 MHz
tref_rst_n     in    1     async      Timing reference reset, active low
tref_strobe    in    1     tref_clk   Slot strobe
in_valid       in    1     clk        Beat holds a sample
in_data        in    192   clk        Eight beams of I/Q, or a packet
status_valid   out   1     clk        Response word present
status_data    out   32    clk        Response word
status_ready   in    1     clk        Host takes the response word
out_valid      out   8     clk        Subarray sample present, one bit each
out_data       out   224   clk        Eight subarray samples of 14-bit I/Q
scan_en        in    1                Scan shift enable, low in function
scan_in        in    5                Scan chain inputs
scan_out       out   5                Scan chain outputs
============== ===== ===== ========== ==========================================

2.2 Sample formats
------------------

Samples are two's complement integers. The bit fields of the sample buses
are given below, for beam *b* and subarray *s* (0 to 7).

=============================== ================================
Field                           Bits
=============================== ================================
Beam *b*, I                     in_data[24b+11 : 24b]
Beam *b*, Q                     in_data[24b+23 : 24b+12]
Subarray *s*, I                 out_data[28s+13 : 28s]
Subarray *s*, Q                 out_data[28s+27 : 28s+14]
=============================== ================================

3 Ingress
=========

A beat with ``in_valid`` high is a sample of all eight beams. A beat with
``in_valid`` low is a configuration packet when its opcode field
(``in_data[3:0]``) is not zero, and an idle beat otherwise. A beat with
``in_valid`` high is never read as a packet, whatever its opcode bits hold.
There is no back-pressure on the ingress bus, so the block takes every beat
in the cycle it is offered.

3.1 Packet format
-----------------

Each packet is one beat. Its fields are listed in the table below. Reserved
bits are ignored.

============= ============ ====================================================
Bits          Field        Use
============= ============ ====================================================
3:0           opcode       1 WRITE_ENTRY, 2 SCHEDULE, 3 WRITE_REG, 4 READ_REG
11:4          tag          Returned in the response
19:12         mask         Bit *s* selects subarray *s* (WRITE_ENTRY, SCHEDULE)
27:20         index        Codebook entry, or register address
47:32         value        Register data (WRITE_REG)
191:64        entry        Codebook entry (WRITE_ENTRY)
============= ============ ====================================================

Opcodes 5 to 15 are answered with result 1 and have no other effect than
setting the error flag of section 6.4.

3.2 Packet effects
------------------

WRITE_ENTRY writes ``entry`` into codebook entry ``index`` of every subarray
whose mask bit is set. SCHEDULE copies codebook entry ``index`` into the
staged register of every subarray whose mask bit is set, as the entry stands
after every earlier packet. A WRITE_ENTRY to the same entry in a later beat
does not change the staged copy. When several SCHEDULE packets reach a
subarray before a commit, the last one wins. A mask of zero is legal and
changes nothing. WRITE_REG and READ_REG act on the registers of section 6.

4 Responses and the status link
===============================

4.1 Response word
-----------------

Every packet produces exactly one response word, in packet order. Its
fields are given below.

======== ========= ===========================================================
Bits     Field     Value
======== ========= ===========================================================
7:0      tag       The packet's tag
11:8     opcode    The packet's opcode
15:12    result    0 done, 1 unknown opcode, 2 bad register address
31:16    data      Register value for READ_REG with result 0, else 0
======== ========= ===========================================================

WRITE_REG and READ_REG to an address that section 6 does not list, and
WRITE_REG to a read-only register, return result 2 and change no register.

4.2 Timing
----------

For a packet on ``in_data`` in cycle *n*, the response is built in cycle
*n + 2* and written into the response FIFO at edge *n + 2*. READ_REG returns
the register's value in cycle *n + 2*, and WRITE_REG loads the register at
edge *n + 2*. With the FIFO empty, ``status_valid`` is therefore high from
cycle *n + 3*.

4.3 Response FIFO
-----------------

The FIFO holds 16 words, counting the one on ``status_data``. A word is
transferred at every edge where ``status_valid`` and ``status_ready`` are
both high, and the next word, if any, is presented in the following cycle.
``status_valid`` depends on the FIFO alone, never on ``status_ready``.
``status_data`` is zero whenever ``status_valid`` is low.

A response is dropped when the FIFO holds 16 words at the edge where the
response would be written, even if a word is transferred at that edge. A
dropped response sets the RESPONSE_DROPPED flag and increments DROP_COUNT.
Its packet still has its effect, except that a READ_REG of ERROR_FLAGS whose
response is dropped clears nothing.

5 Slot strobe and commit
========================

5.1 Strobe capture
------------------

``tref_strobe`` is sampled by a capture register on ``tref_clk``. It must be
high for at least one ``tref_clk`` period and low for at least one between
strobes. The captured level is brought into the core clock domain by three
synchronizer stages and an edge detector. If the capture register rises
between core edges *e* - 1 and *e*, the first synchronizer stage takes it at
edge *e*, the strobe event is in cycle *e* + 3 and takes effect at edge
*e* + 3: the sample counter is cleared and the commit becomes pending. In
silicon the first stage can resolve one edge late, so a host must allow
one cycle of uncertainty. The strobe is a level crossing, so a strobe is
never lost while both clocks run and both domains are out of reset.

5.2 Commit beat
---------------

The commit beat is the first sample beat whose ingress cycle (the cycle
after the beat is on the pins) comes after the strobe event took effect,
that is the first beat with ``in_valid`` high in cycle *e* + 3 or later. The
commit beat clears the pending commit. When the commit beat enters a
subarray, the subarray copies its staged entry into its commit snapshot, and
every subarray commits at the same sample. A subarray that was not scheduled
commits its staged entry again, which keeps its weights and restarts a delay
switch that is still pending (section 7.3).

In the B stepping the commit beat is, of those sample beats, the first in
whose ingress cycle SAMPLE_COUNT equals CP_OFFSET. Both are compared as they
stand in that cycle, so the counter is taken before the beat's own
increment, and the commit beat is sample number CP_OFFSET after the strobe
event, counted from 0. With CP_OFFSET = 0 it is the same beat as in the base.
Idle and packet beats neither count nor commit. A commit that is still
pending when the counter stops at 4095 commits at the next sample beat only
if CP_OFFSET is 4095 by then, so an offset that the counter has passed leaves
the commit pending until the next strobe event. A strobe event that finds
the commit pending restarts the count, so the commit falls at sample
CP_OFFSET after the later strobe event, and an offset that no slot reaches
leaves the commit pending, with COMMIT_OVERRUN set at every strobe event.

A SCHEDULE on the pins in cycle *n* is included in a commit beat on the pins
in cycle *m* only if *m* is at least *n* + 3. With *m* = *n* + 1 or *n* + 2 the
commit copies the entry staged before the SCHEDULE, and the SCHEDULE's entry
stays staged for the next commit.

A strobe event that finds a commit still pending sets COMMIT_OVERRUN and
restarts the sample counter, and the commit stays pending. When the strobe
event falls in the ingress cycle of the commit beat itself, that beat commits
for the earlier strobe, COMMIT_OVERRUN is set, and a new commit is pending for
the later strobe.

5.3 Sample counter
------------------

The 12-bit sample counter counts sample beats since the last strobe event
and stops at 4095. At each edge it is cleared by a strobe event, or else
incremented when the ingress register holds a sample in that cycle. The
index of a commit is the counter's value in the commit beat's ingress cycle,
which is 0 in the base and CP_OFFSET in the B stepping.

6 Registers
===========

6.1 Register map
----------------

The top's registers are 16 bits wide. Bits that the table does not name read
0 and ignore writes. Only CP_OFFSET can be written, so a WRITE_REG to any
other address, ERROR_FLAGS included, returns result 2.

======= ============== ===== ======== ===========================================
Address Name           Kind  Reset    Contents
======= ============== ===== ======== ===========================================
0x00    CP_OFFSET      RW    0        [11:0] cyclic-prefix offset in samples
0x01    SAMPLE_COUNT   RO    0        [11:0] sample counter
0x02    COMMIT_STATUS  RO    0        [11:0] index of the last commit,
                                      [12] that index was at or below
                                      CP_OFFSET, [13] commit pending,
                                      [14] a commit happened since reset
0x03    ERROR_FLAGS    RC    0        Flags of section 6.4
0x04    DROP_COUNT     RO    0        Dropped responses, stops at 65535
0x05    COMMIT_COUNT   RO    0        Commits since reset, wraps at 65536
======= ============== ===== ======== ===========================================

6.2 Read and write timing
-------------------------

A register read returns the value in the cycle where the response is built
(section 4.2). A counter or flag that changes at the same edge as a
WRITE_REG or a clear takes the value given in section 6.4.

A WRITE_REG of CP_OFFSET on the pins in cycle *n* loads the register at edge
*n* + 2. In the B stepping a sample beat on the pins in cycle *n* + 1 is
therefore compared with the old offset, and one in cycle *n* + 2 or later
with the new one.

6.3 Commit status
-----------------

COMMIT_STATUS is loaded at the edge that ends the commit beat's ingress
cycle, with the commit's index and the comparison of that index with
CP_OFFSET as it stands in that cycle. COMMIT_COUNT increments at the same
edge. In the B stepping the index equals CP_OFFSET, so bit 12 reads 1 after
every commit, and bit 13 stays set for at least CP_OFFSET + 1 sample beats
after each strobe event.

6.4 Error flags
---------------

Each flag of ERROR_FLAGS is set by its event and cleared by a READ_REG of
ERROR_FLAGS at the edge where that read's response is written into the FIFO.
The response carries the flags as they stand in that cycle. A flag whose
event falls on the edge of the clear stays set, so no event is lost between
the read and the clear. A read whose response is dropped clears nothing.

===== ================= ======================================================
Bit   Name              Set by
===== ================= ======================================================
0     BAD_OPCODE        A packet with an opcode of 5 to 15
1     BAD_ADDRESS       A register packet that returns result 2
2     RESPONSE_DROPPED  A response dropped at a full FIFO
3     COMMIT_OVERRUN    A strobe event while a commit is pending
15:8  SUBARRAY          Base: reserved, read 0. B stepping: bit 8 + *s* is
                        set by a saturation event of subarray *s*
===== ================= ======================================================

The flag events of a packet take effect at the edge where its response is
written or dropped.

In the B stepping a sample that leaves subarray *s* on ``out_data`` in cycle
*k* with its I or Q saturated (section 7.5) sets bit 8 + *s* at edge *k* - 3.
The first READ_REG of ERROR_FLAGS that returns the flag is therefore on the
pins in cycle *k* - 4. One in cycle *k* - 5 returns the flag clear, and its
clear falls on the edge of the set, so the flag stays set.

7 Subarray processing
=====================

7.1 Codebook entry
------------------

Each subarray has 256 codebook entries of 128 bits, laid out as follows for
K = 4. Beam weight *k* and beam select *k* belong together (*k* = 0 to 3).

============================== ===============================================
Bits                           Field
============================== ===============================================
20k+9 : 20k                    Weight *k*, I, signed, 9 fraction bits
20k+19 : 20k+10                Weight *k*, Q, signed, 9 fraction bits
80+3k+2 : 80+3k                Select *k*, the beam that weight *k* applies to
99:92                          Integer delay *d*, 0 to 255 samples
113:100                        All-pass coefficient *a*, signed, 13 fraction
                               bits
127:114                        All-pass coefficient *a2*, same format
============================== ===============================================

With K = 3 the same bit positions are used and the fields of weight 3 and
select 3 are ignored.

With *a* = *a2* = 0, as after a reset, the all-pass of section 7.4 is a delay
of exactly one sample, so the output of sample *n* is *x(n - 1)*. This is a
property of the filter, not of the pipeline, whose latency stays 19 cycles.

The codebook contents are undefined after a core reset, so an entry must be
written before it is scheduled. The staged register and the snapshot are
cleared by a core reset, and the cleared entry gives zero output.

7.2 Weighted sum
----------------

For sample *n* of beam *b* with components *xI* and *xQ*, and the weights
*wI*, *wQ* of the committed entry, the subarray forms the exact sums

    SI = sum over k of ( xI(sel k) * wI(k) - xQ(sel k) * wQ(k) )

    SQ = sum over k of ( xI(sel k) * wQ(k) + xQ(sel k) * wI(k) )

and rounds each to m = (S + 256) >> 9, an arithmetic shift. The result lies
between -16384 and 16384 and is held in 16 bits. A beam may be selected by
more than one weight.

7.3 Integer delay
-----------------

Samples are numbered in each subarray from 0, the first sample after a core
reset. The integer delay stage turns the weighted samples *m* into delayed
samples *x*. Its state is the active delay *D*, cleared by reset, and a
pending switch with its target *T* and the count *E* of samples since the
commit. For each sample *n*, in this order:

1. If sample *n* is the commit sample, a switch is made pending with
   *T* = the committed entry's delay and *E* = 0. A switch that was still
   pending from an earlier commit is cancelled, even if it was due at this
   sample.
2. If a switch is pending and *E* = *T*, then *D* takes the value *T*, the
   all-pass coefficients of the committed entry take effect from this sample
   on, and the switch is complete.
3. If a switch is pending and *E* is at least *D*, then *x(n)* = 0.
   Otherwise *x(n)* = *m(n - D)*.
4. If a switch is pending, *E* is incremented.

As a result, a change from delay *d1* to *d2* at commit sample *c* takes
effect at sample *c* + *d2*, and the sample sent then is *m(c)*, the commit
sample itself. On a decrease
the *d1* - *d2* samples *m(c + d2 - d1)* to *m(c - 1)* are never sent. On an
increase the *d2* - *d1* samples from *c* + *d1* to *c* + *d2* - 1 are zero,
and are sent with ``out_valid`` high. The first commit after a reset works in
the same way from *D* = 0. When a second commit comes before the first
switch, the first entry's delay and all-pass coefficients never take effect,
while its weights apply from its own commit sample to the second.

7.4 Fractional delay
--------------------

Each rail passes through a first-order all-pass filter. With *a* and *a2*
from the entry and *b* = 8192 - *a2*, the filter computes, with *x* from
section 7.3,

    f(n) = a * x(n) + b * x(n-1) - a * x(n-2)

    Y(n) = ( 16 * f(n) + a2 * Y(n-2) + 4096 ) >> 13

where the shift is arithmetic and *Y* is held in 22 bits as a two's
complement value that wraps. *Y* carries four fraction bits. The taps
*x(n-1)*, *x(n-2)* and the states *Y(n-1)*, *Y(n-2)* are those of the
previous samples, whatever coefficients those samples used, and are cleared
by a core reset. With *a2* equal to *a* squared, rounded, and *a* between
-1 and 1, *Y* stays well inside 22 bits.

7.5 Output
----------

The output sample of each rail is (Y + 8) >> 4, formed without wrapping (in
23 bits) and saturated to the range -8192 to 8191. A sample whose I or Q is
saturated is a saturation event of that subarray. A sample that reaches
8191 or -8192 exactly is not saturated. The base does not report the event,
and the B stepping reports it in ERROR_FLAGS (section 6.4).

8 Latency and throughput
========================

A sample on ``in_data`` in cycle *n* leaves on ``out_data`` in cycle *n* + 19
in every subarray, with ``out_valid`` high, at every delay setting. Idle and
packet beats between samples do not change this. Each subarray outputs one
sample per sample beat, so the block carries 983.04 Msps with every
thirteenth or fourteenth beat idle. In a cycle where ``out_valid[s]`` is low,
subarray *s* repeats the sample it last sent with ``out_valid`` high, or zero
from cycle *a* + 4 of a core reset on.

9 Resets
========

9.1 Core reset
--------------

``rst_n`` is synchronized to ``clk`` by two stages and then registered once.
It must be held low for at least 4 periods of ``clk`` while ``clk`` runs. If
``rst_n`` is first sampled low at edge *a*, the internal reset is asserted in
cycle *a* + 3 and clears the top's registers at edge *a* + 3. From cycle
*a* + 4 until the reset ends, ``out_valid`` and ``status_valid`` are low,
beats on the ingress bus are ignored and ``status_ready`` is ignored. Samples
already in flight when the reset starts may still appear on the outputs up to
cycle *a* + 3. If ``rst_n`` is first
sampled high again at edge *r*, the first beat taken is the one on the pins
in cycle *r* + 3.

A core reset clears the pipeline valids, the scheduler, the registers of
section 6, the response FIFO, the staged entries, snapshots and active
parameters, and the all-pass taps and states. It leaves the codebook and
delay-line memories undefined. The synchronizer stages of the strobe and the
edge detector are held at 1 through edge *r* + 2, so a strobe level that is
high when the reset ends does not count as a strobe. A strobe whose capture
register rises within three cycles of edge *r* + 3 may or may not be seen. In
simulation it is seen exactly when the first synchronizer stage samples the
capture register low at edge *r* + 3 or later.

In the B stepping the subarray flags are cleared like the rest of
ERROR_FLAGS, and a saturation of a sample that was in flight when the reset
started never sets a flag afterwards, so a READ_REG of ERROR_FLAGS in the
first beat taken after the reset returns 0. A saturated sample that the reset
keeps from the outputs may set its flag before the reset clears it.

A core reset alone leaves the timing reference domain running.

9.2 Timing reference reset
--------------------------

``tref_rst_n`` is synchronized to ``tref_clk`` by two stages. It must be held
low for at least 4 periods of ``tref_clk``. If ``tref_rst_n`` is first sampled
low at ``tref_clk`` edge *g*, every register of the domain is cleared at edge
*g*, whatever it held before, and stays clear while the reset lasts. The
capture register falls, so a reset of the timing reference domain alone
never makes a strobe event, and a strobe first sampled high at edge *g* or
later is not captured. A strobe captured at edge *g* - 1 or earlier is
passed to the core as usual.

After the reset, the capture register stays low until ``tref_strobe`` has
been sampled low once. If ``tref_rst_n`` is first sampled high at ``tref_clk``
edge *f*, ``tref_strobe`` is first sampled at edge *f* + 2, and the capture
register follows it from the edge after the first low sample. A strobe that
is high throughout the reset and after it therefore makes no further strobe
event until it has fallen and risen again.

9.3 Both resets
---------------

The two resets are independent and may overlap in any order. The block is
fully cleared once both have ended. ``tref_clk`` may be absent, and the core
then runs with no strobe event.

10 Collisions and order
=======================

The cases where two requests meet on one resource, and their outcomes, are
collected in the table below.

========================================== ===================================
Case                                       Outcome
========================================== ===================================
Sample and packet on one beat              A beat with ``in_valid`` high is a
                                           sample, never a packet
SCHEDULE then WRITE_ENTRY of one entry     The staged copy keeps the old
before a commit                            contents
WRITE_ENTRY then SCHEDULE of one entry     The staged copy has the new
                                           contents
Two SCHEDULEs before a commit              The last one is committed
SCHEDULE 1 or 2 beats before the commit    Not committed, stays staged
beat
SCHEDULE 3 or more beats before it         Committed
Commit while a delay switch is pending     The earlier switch is cancelled
                                           (section 7.3)
Response at a full FIFO                    Dropped and counted, the packet
                                           still acts
Read of ERROR_FLAGS and a flag event on    The flag stays set after the clear
the edge of the clear
READ_REG at a full FIFO                    Dropped, no flag is cleared
Strobe while a commit is pending           COMMIT_OVERRUN, counter restarts
Strobe event in the commit beat's ingress  The beat commits for the earlier
cycle                                      strobe, COMMIT_OVERRUN, a new
                                           commit is pending
WRITE_REG and READ_REG of one register in  The read returns the written value
consecutive beats
Sample counter at 4095                     Stays at 4095, and in the B
                                           stepping commits at most once a
                                           strobe event
CP_OFFSET written below SAMPLE_COUNT while No commit until the next strobe
a commit is pending (B stepping)           event, which sets COMMIT_OVERRUN
CP_OFFSET written with 4095 in cycle *n*   The first sample beat on the pins
while the counter stands at 4095 and a     in cycle *n* + 2 or later commits
commit is pending (B stepping)
WRITE_REG of CP_OFFSET in cycle *n* and a  The sample is compared with the old
sample in cycle *n* + 1 (B stepping)       offset
Saturated sample in flight at a core reset No flag after the reset
(B stepping)
========================================== ===================================

11 Steppings
============

No register tells the two steppings apart. A base part reads the SUBARRAY
flags as 0 whether or not it saturates, and a B part with CP_OFFSET = 0
commits at the same beat as the base. A host that writes CP_OFFSET only for
bit 12 of COMMIT_STATUS moves the commit on a B part, so host software that
serves both steppings keeps CP_OFFSET at 0 where the base's commit timing is
wanted. It writes CP_OFFSET only while COMMIT_STATUS bit 13 is 0, because a
write while a commit is pending can move that commit into the next slot
(section 10), or, when no slot reaches the offset, writes a smaller one,
which commits after the next strobe event.
