===================================
Top clock trunk repeaters, 84253a4
===================================

1 Cause
=======

Release 1.0 missed the specification's insertion limit at the top, with
its latest sink at 599.1 ps against 595 ps at SS (run record "Release 1.0,
5d69afd", section 3). The latest sinks are the partitions' latest
registers, so the arrival at the partitions' clock pins decides them. The
first trunk net, from the buffer at the middle of the spine to the two
half buffers 110 um away on either side, was a single BUFx12 driving
220 um of wire. The nominal arrivals at SS of that run, read by a probe
in the flat timing script, show where the columns parted.

=============================== ============ ============ ============
Pin (release 1.0)               Arrival (ps) Slew (ps)    Wire (ps)
=============================== ============ ============ ============
Root buffer output              151.6
West half buffer input          190.3        131.2        38.7
East half buffer input          182.5        112.9        30.9
=============================== ============ ============ ============

The router chose the layers of that wire, and the west half came out
7.8 ps later at the half buffer and 17.3 ps later at the column pins,
against 4 to 7 ps the other way in the run of 004b604. The common delay
at the trunk's root is also set in whole BUFx4 steps of about 24 ps, so
the median can land up to 12 ps from its 560 ps target.

2 Fix
=====

Commit 84253a4 changes the top's clock tree stage in two ways.

- Every trunk wire longer than 80 um gets a BUFx12 repeater halfway along
  it. Only the two wires from the root to the halves are that long, so
  the trunk has 7 buffers and 2 repeaters, and no trunk wire is longer
  than about 55 um.
- After the common delay buffers are placed, the last of them is tried as
  each of eleven buffer masters, and the one that brings the median of
  the top's registers nearest 560 ps is kept.

3 Run
=====

The top was built from its placement stage on, by make with 8 threads,
on the partition databases and views of release 1.0. The partition's
stages and the top's stages up to ``3_3_place_resized`` were taken from
release 1.0, because the only change to their inputs since then is the
procedure ``mirror_cells`` of commit faba017, which those top stages
don't call and which runs ``optimize_mirroring`` in the partition as
before. The clock tree stage printed::

    cts: partition trunk of 7 buffers and 2 repeaters
    cts: last common delay buffer as BUFx6f_ASAP7_75t_L, median 540.1 ps
    cts: last common delay buffer as BUFx4_ASAP7_75t_L, median 549.1 ps
    cts: last common delay buffer as BUFx4_ASAP7_75t_R, median 557.0 ps
    cts: last common delay buffer clock_head_buffer_1093158 is a BUFx4_ASAP7_75t_R
    cts: 2 common delay buffers, top registers at 557.0 ps against 560.0 ps

The eleven masters spanned 540.1 to 557.0 ps, and none reached 560 ps.
The flat timing check (``make flat-timing-treherne_bf``) then printed::

    clock slow: earliest 508.2 ps (out_data[92]$_SDFF_PP0_/CLK), median 554.6 ps, latest 584.5 ps (u_subarray_4/data_p0[106]$_DFF_P_/CLK)
    PASS insertion 584.5 ps against 595 ps
    PASS skew 76.3 ps against 100 ps
    PASS band 0 of 21123 sinks outside 495 to 595 ps
    FLAT PASS

The two halves of the trunk now receive the clock within 0.4 ps of each
other. The nominal arrivals at SS at the head buffer of each column's
pair of partition pins are given in the following table.

=========================== ============ ============ ==============
Column (partitions)         004b604 (ps) Release (ps) 84253a4 (ps)
=========================== ============ ============ ==============
0 (u_subarray_0 and 4)      324.2        342.8        328.0
1 (u_subarray_1 and 5)      324.5        338.0        315.5
2 (u_subarray_2 and 6)      332.1        329.1        326.0
3 (u_subarray_3 and 7)      330.9        325.5        317.5
=========================== ============ ============ ==============

The flat timing and flow figures of the two runs are compared below.

=================================== ==================== ====================
Figure                              Release 1.0          84253a4
=================================== ==================== ====================
Latest sink (SS, nominal)           599.1 ps, FAIL       584.5 ps
Earliest sink                       511.7 ps             508.2 ps
Skew                                87.4 ps              76.3 ps
Sinks outside 495 to 595 ps         240                  0
Column spread at the head buffers   17.3 ps              12.5 ps
Flat setup, hold at SS              +76.0, +29.7 ps      +38.6, +30.0 ps
Flat setup, hold at FF              +277.4, +8.9 ps      +270.4, +6.7 ps
Flow setup at SS, hold at FF        +76.0, +12.2 ps      +38.6, +9.6 ps
Global route overflow               0                    0
Router DRC count                    0                    0
Top area                            83,372 um2           83,378 um2
=================================== ==================== ====================

4 Sign-off of the top
=====================

The sign-off command ran on this top with ``--record`` and without the
release bars, and printed::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS treherne_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its main figures are given in the following table.

=================================== ==================== ====================
Figure (sign-off)                   Release 1.0          84253a4
=================================== ==================== ====================
Setup at SS                         +76.0 ps             +38.6 ps
Hold at FF                          +12.2 ps             +9.6 ps
Port skew at SS (at most 47.05 ps)  40.9 ps              36.7 ps
Mean clock arrival at SS            552.9 ps             545.3 ps
Static IR drop                      0.93%                0.93%
=================================== ==================== ====================

The worst setup path is still the clock-gating check from the output
pipe's reset register to a clock gate's enable
(``g_output[0].u_output_pipe.rst_core`` to
``g_output[3].u_output_pipe.u_first_gate.u_icg/ENA``), which moves with the
clock arrival at the gates.

5 Repeat run
============

The top was built a second time from the same placement stage inputs, in
a separate worktree and build folder, with the same thread count of 8 on
other cores. Every stage database from ``3_place.odb`` to
``6_final.odb`` and the final DEF have the same checksums as in the
first run, and the final SPEF differs only in its ``*DATE`` line. This is
the first repeat of the top's later stages since commit faba017 took
``optimize_mirroring`` out of them, so a clean run of this commit is
expected to give the figures above.

6 B stepping on this base
=========================

The B steps were built on this base by make (``respin-treherne_bf``,
``respin-commit_rule``). The B partition's DEF, netlist and timing views
are the same as in release 1.0. The commit-rule route needed two attempts
(a corner-spacing marker on M3 at the first, as in earlier runs), and the
B top routed at its first attempt. The respin's flat timing of the B top
(``scripts/respin_timing.tcl`` at SS) fails on slew::

    u_subarray_0/hold3909/A               320.0  353.4  -33.4 (VIOLATED)
    spare_c00_buf_5/A                     320.0  353.1  -33.1 (VIOLATED)
    u_subarray_4/hold3909/A               320.0  352.8  -32.8 (VIOLATED)
    u_subarray_3/hold3909/A               320.0  333.0  -13.0 (VIOLATED)
    u_subarray_7/hold3909/A               320.0  332.6  -12.6 (VIOLATED)
    FAIL slew 5 slew and capacitance violations at slow

and the sign-off command's electrical check of the B top fails on the
same pin (``slew/func/SS``: spare_c00_buf_5/A at 0.3531 ns). That sign-off
run was stopped after this result, so the B top has no complete sign-off
on this base and its figures were not recorded. The commit-rule top's
own run (``make signoff-treherne_bf_commit_rule``) passed equivalence with
its patched RTL (6 of 6 items) and left the frozen check open on its
``tool:`` row, with 62 M1 changes.

All five pins are on the partitions' reset net (``net10817``), which one
BUFx4f in the middle of the spine drives to all eight ``rst_n`` pins over
about 380 um, 172 um of it on M2. In the base its slews at the partitions'
first reset buffers are 262 ps (columns 0) and 312 ps (column 3) in flat
timing, against 262 and 258 ps in release 1.0. The B top taps this net
beside the ``rst_n`` pins of column 0 with ``spare_c00_buf_5``, and the
ECO's flag nets from the partitions' ``spare_out[0]`` to the status unit
are routed again along the spine's first M2 track at the lower row's edge,
beside the reset net's own M2 run. The extracted capacitance of the reset
net rose from 53.8 fF to 61.4 fF, most of it coupling to two of those flag
nets (4.9 and 3.7 fF), and the far western end of the net lost 90 ps of
slew. In release 1.0 the same flag nets took the same M2 track and the
reset net's capacitance did not change (46.1 fF in both), because its M2
runs lay east of x = 128 um. In this base the reset net runs on that
track from x = 72 to 178 um, and the flag nets from 24 to 122 um.

The respin's own checks (``make -k respin-checks``) on this base gave the
following results, with the B steps rebuilt by the committed scripts.

================================ ========================================================
Check                            Result
================================ ========================================================
Spares                           commit rule 16, saturation flag 2 in the partition and
                                 28 at the top: PASS
Cells and clock tree             0 added, removed, resized or moved at each stage; 322
                                 partition and 587 top clock nets unchanged: PASS
XOR through M1                   20 of 20 layers identical at the B partition, the
                                 commit-rule top and the B top: PASS
B partition timing               SS setup +85.2 ps, FF hold +8.1 ps, no slew miss: PASS
B top timing, SS                 setup +38.2 ps, hold +30.0 ps, 5 slew misses: FAIL
B top timing, FF                 setup +270.7 ps, hold +6.7 ps, no slew miss; 81 ECO
                                 nets, worst hold +34.9 ps: PASS
Fault cases                      moved cell, clock sink, 33 spares, M1 shape: all caught
================================ ========================================================

A trial that gave the ECO's global route the base's M2 capacity cut in
the spine and strips (the base's global route has it, the ECO's did not)
routed the flag nets on the same track, since the track lies in the
routing cell at the partitions' edge, and left the same five slews. It
was not kept. The base's reset net needs more margin (a driver for each
half, or its run held off M2), or the ECO's flag nets another track,
before the B top can pass on this base. Commit 8ea4d06 gives the reset net a
buffer for each half and routes the ECO's long nets at double spacing
(run record "Reset net by halves and spaced ECO nets, 8ea4d06").

7 Open
======

The column spread is still 12.5 ps. Its remaining part lies after the
half buffers. In both halves the wire to the western column buffer takes
14 to 15 ps and the wire to the eastern one 7 ps, with the same length
on either side, and the western column buffers see 55 to 58 ps slews at
their inputs against 41 to 43 ps. The routed wires show why. Each eastern
branch runs on one M4 track from end to end, while each western branch
steps between M4 and M5 (and once through M6 and M7) around occupied M4
tracks of the spine. The western branch of ``partition_clock_4`` has 18
vias between its ends and that of ``partition_clock_1`` has 29, against
none on the eastern ones. In the east half the western branch runs beside
the repeater's own wire, which covers the same 55 um of the spine. The
latest sink keeps 10.5 ps and the earliest 13.2 ps inside the band.

The B top fails slew on this base (section 6). This run is not a
release: a clean ``make signoff`` with this commit has not been run.
