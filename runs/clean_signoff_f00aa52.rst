==============================================
Sign-off steps from a clean checkout, f00aa52
==============================================

A clean clone of commit f00aa52 started with an empty ``build/`` and ran
``make signoff THREADS=8 JOBS=7 CPUS=0-14`` as one command. It built the
52% partition and the planned-wire top of the new outline for the first
time in one run. The command stopped after 9,886 s, because the top's
routed timing ECO stopped in the router::

    [ERROR DRT-1231] Pin bc_data\[3\]$_DFF_P_/SE does not have access point
    Error: 5_3_eco.tcl, 197 DRT-1231

The pin is a scan enable on a net that the stage had not touched. The top's
ECO stages now route through ``flow/route_eco.tcl`` (commit 57ca160), which
reads such a pin from the stage's log, destroys its net's wire as well and
routes again. The partition's record row was renewed from this run
(commit 09f766f). The same command was then started again in the same
build at commit 57ca160. The content stamps left the partition and the
top up to its routed stage as they were, and only the top's two ECO
stages and its final stage ran again. Both runs together are therefore
not the single clean run that sign-off needs.

1 Partition
===========

The partition was built from RTL to GDS and views in 1 h 49 min. Its
stage times in seconds are given in the following table.

=============== ======= =============== =======
Stage           Seconds Stage           Seconds
=============== ======= =============== =======
1_synth         66      4_2_cts         956
2_1_floorplan   12      5_1_grt         179
2_2_pdn         32      5_2_route       1,456
3_1_place_glob  98      5_3_eco         3,550
3_2_spares      10      6_final         91
3_3_place_res   19      views (3)       124
3_place         50      abstract        15
4_1_scan        23
=============== ======= =============== =======

Its database is identical to the partition rebuilt at commit deb4653 (the
DEF and timing views have the same checksums). The first sign-off run
failed only the record, whose setup figure came from the 42ee914
partition::

    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.077412, recorded as 0.024936 (within 0.0188)

With the row renewed, the second run gave::

    SIGNOFF PASS bf_subarray: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its main figures are die 10,114.7 um2 (98.58 x 102.60 um), routed
utilization 52.1%, setup +77.4 ps at SS and hold +9.4 ps at FF (SPEF,
OCV), 0 router markers, IR drop 0.83% against 1%, power 25.7 mW
(estimate), clock latency 244.7 ps, skew 54.5 ps, 23,949 placed cells.

The project's own checks of the partition passed in both runs::

    PASS utilization 52.1% (routed, target 52.0%)
    PASS insertion 266.5 ps against 350 ps
    PASS skew 54.4 ps against 80 ps
    PASS setup worst slack 85.2 ps at slow, hold 38.1 ps; FF setup 294.6 ps, hold 8.1 ps
    chain 0-3  577, 577, 577, 578 flops, 0 errors
    PASS spare share 2.63% (532 spare cells, 38 flops, 95 ties, 20190 standard cells)
    FOUR-STATE PASS

The fault cases of the four-state, flat timing and spare checks were each
caught.

2 Top
=====

The top ran from RTL to GDS in 1 h 22 min of stage time. Its stage times
in seconds were 1_synth 12, 2_1_floorplan 18, 2_2_pdn 150,
2_3_long_wires 21, 3_1_place_global 118, 3_2_spares 16,
3_3_place_resized 21, 3_place 180, 4_1_scan 24, 4_2_cts 237, 5_1_grt 614,
5_2_route 1,367, 5_3_eco 1,960 (the second run, with one retry) and
5_4_eco_slew 964, 6_final 62.

The timing ECO's retry routed clean of the pin, but left 13 router markers
after 64 iterations. The slew ECO that follows routed again to 0 markers::

    eco: DRT-1231 at bc_data\[3\]$_DFF_P_/SE, wire of net3010 destroyed, route again
    [INFO DRT-0199]   Number of violations = 13.      (5_3_eco, last iteration)
    [INFO DRT-0199]   Number of violations = 0.       (5_4_eco_slew)
    eco: 1 halfway points moved off a partition
    eco: after the route 3 pins above 256.0 ps, 0 of them above the limit of 320.0 ps

The flow's final corners were setup +47.2 ps and hold +34.7 ps at SS,
setup +228.3 ps and hold +12.1 ps at FF. The project's checks of the top
gave the following results.

================================ ========================================================
Check                            Result
================================ ========================================================
Flat timing at SS                setup +47.2 ps, hold +32.3 ps; insertion 584.9 ps
                                 (latest ``u_subarray_6/data_p0[106]``), skew 77.8 ps,
                                 0 of 21,123 sinks outside 495 to 595 ps: PASS
Flat timing at FF                setup +258.8 ps, hold +7.9 ps (neighbours at 355.8 ps): PASS
Routed floorplan                 utilization 79.1%, SLVT 0.8% of 16,448 cells, layers
                                 M2 to M7, five chains: PASS
Spine straps                     85 of 85 M5 straps of each rail joined: PASS
Scan shift                       five chains (5,274 to 5,283 flops on clk, 4 on tref_clk),
                                 0 errors: PASS
Spares                           **FAIL**, 1.99% (328 spare cells of 16,448)
Strap fault case                 **not caught**
================================ ========================================================

The tree's median aim of 560 ps (commit cd2483f) brought the latest sink
from 615.2 ps to 584.9 ps, so the pending row of the insertion limit is
removed.

The spare share missed 2% by one cell. The routed top holds 74 cells more
than the top of ad11ea2 (16,374), and the spares stayed at 328. The top's
mix is raised to 376 spares (commit after 57ca160), which gives 2.3% at
this count. That mix has not been through a routed run.

The strap check passed, but its make rule failed, because the list of
short straps was empty and the rule's ``grep`` then returned 1 under
``pipefail``. The fault case lifted the first M5 box that it met, at the
die's east end, by two rows, which on this grid leaves the strap on its
rail. It now takes the strap nearest the centre line and lifts it by four
rows, and was seen to fail on this top::

    lifted the VSS strap at 230520 112716 230640 122724
    FAIL VSS straps joined to the outer rails: ... 1 not joined to both

3 Top sign-off
==============

The second command ran the sign-off command on the top (-j 7, 1 h 9 min,
most of it DRC) and ended after 7,270 s::

    FAIL  clocks       14 of 16 items passed, 559 s
            fail slew/func/TT: 67.534 ps (at most 60), u_reset_sync.subarray_pipe_n[0]$_DFF_P_/CLK; 1 of 2639 pins over
    PASS  drc          3 of 3 items passed, 3488 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       16 of 19 items passed, 0 s
            fail die_area_um2: 1.0683e+05, recorded as 1.1086e+05 (within 2.22e+03)
    SIGNOFF FAIL treherne_bf (not signed off): 28 passed; failed: clocks, record

Every other group passes, among them slack, corners, electrical, routing,
grid, IR drop, LVS, DRC and the die-area goal. The record row still held
the 00eb8d1 top's figures. It was renewed from a run of the placement,
slack, routing, power, exceptions and constrained checks with
``--record`` on this top, all of which passed (setup +47.2 ps, hold
+12.1 ps, power 221.6 mW, estimate).

The clock slew miss is one register of the reset pipe to the partitions.
Its leaf net (``clknet_1_0__leaf_clock_zone_column_2_south_free``) has
three sinks, and its BUFx12 stands at the south edge, 81 um below the
register in the column channel. The tree script does not yet keep such a
register near its leaf buffer. The tree script now puts a register of a
column channel that lies nearer the spine than the die edge in the
spine's zone. Run to the tree stage in the build of section 4, the
register then hangs on the column-2 spine zone's leaf, whose BUFx12 stands
28 um away (9 sinks, 36.7 um tall), with setup +4.7 ps at SS and hold
+28.4 ps at FF at that stage. That has not been routed, and the miss
stands in ``signoff/pending`` with its figure.

4 Spare mix tried at placement
==============================

The raised top mix (376 spares) was run from synthesis to global routing
on the same partition in a separate build. The clusters placed legally,
the spare check passed at placement (376 spares, 62 flops, 43 ties), and
the clock tree stage gave setup +23.7 ps at SS against +14.2 ps with the
earlier mix, with the same hold. At global route it gave -17.0 ps at SS
(TNS -170.7 ps) against -5.3 ps (TNS -6.3 ps), which the routed ECO
stages took to +47.2 ps in this run. It has not been routed, so whether
the larger mix costs routed slack is not known.

5 Not run or open
=================

- Neither command was a single clean run of one commit. The next one must
  be, at a commit that holds the renewed rows, the raised top spares and
  a fix of the clock slew miss.
- The top's spare share (1.99%) and clock slew (67.5 ps at TT) miss their
  limits on this top.
