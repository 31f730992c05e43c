==============================================
Sign-off steps from a clean checkout, 77ba4c8
==============================================

A clean clone of commit 77ba4c8 started with an empty ``build/`` and ran
``make signoff THREADS=8 JOBS=7 CPUS=0-14`` as one command. It ran every
step to the end in 15,655 s and failed one, the sign-off of the top::

    SIGNOFF PASS bf_subarray: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL treherne_bf (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults
    make signoff: 15655 s

Both failures at the top are records of the earlier run, not misses of
the design. The clock slew that the run of f00aa52 missed now passes, so
the pending row that listed it is stale, which the command fails. The
spare mix of 376 cells and the spine zone of the column-channel registers
moved the top's setup slack by more than the record's 2% of the period::

    FAIL  clocks       16 of 17 items passed, 570 s
            fail pending/slew/*: nothing fails under the pending row treherne_bf:clocks:slew/*: remove the row
    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.01837, recorded as 0.047178 (within 0.0188)

The pending rows of the clock slew and of the top's spares are removed
(commit 9e2f58d), and the top's row of ``runs/signoff.csv`` is renewed from
this run's databases with ``--only slack --record`` (commit 619ab53). Both
were done after the run, so this run is not the single clean pass that
sign-off needs. The project's own checks all passed.

1 Partition
===========

The partition's database, views and GDS are identical to those of the run
of f00aa52 (same checksums of DEF, netlist, abstract and timing views).
Its stage times were longer, because other work shared the machine during
the clock tree, global and detailed route stages.

=============== ======= =============== =======
Stage           Seconds Stage           Seconds
=============== ======= =============== =======
1_synth         86      4_2_cts         1,438
2_1_floorplan   13      5_1_grt         375
2_2_pdn         43      5_2_route       2,007
3_1_place_glob  137     5_3_eco         3,208
3_2_spares      13      6_final         80
3_3_place_res   25      views (3)       108
3_place         74      abstract        10
4_1_scan        31
=============== ======= =============== =======

The sign-off command passed it with its record::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bf_subarray: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its main figures are die 10,114.7 um2, routed utilization 52.1%, setup
+77.4 ps at SS and hold +9.4 ps at FF, 23,949 placed cells, IR drop within
its share, power 25.7 mW (estimate). The own checks gave utilization 52.1%
against 52% within 1 point, insertion 266.5 ps and skew 54.4 ps, spares
2.63% in 19 clusters, four chains shifted with 0 errors, and FOUR-STATE
PASS. Every fault case of the own checks was caught.

2 Top
=====

The top ran from RTL to GDS in 4,192 s of stage time. Timing in the flow
is given in the following table.

=============== ======= ========= ======= ========= ======== =====
Stage           Seconds WNS (ps)  TNS     Hold (ps) Overflow DRC
=============== ======= ========= ======= ========= ======== =====
1_synth         10
2_1_floorplan   16
2_2_pdn         129
2_3_long_wires  23
3_1_place_glob  86
3_2_spares      17
3_3_place_res   24
3_place         157
4_1_scan        21
4_2_cts         194     +4.7      0       +28.4
5_1_grt         592     -29.3     -768.1  -4.6      0
5_2_route       1,171   +12.3     0       +3.9               0
5_3_eco         852     +18.2     0       +13.0              0
5_4_eco_slew    830     +18.4     0       +14.1              0
6_final         70      +18.4     0       +14.1              0
=============== ======= ========= ======= ========= ======== =====

The timing ECO routed at the first attempt, with no pin that lost its
access. The slew ECO left two pins above 320 ps in the flow's own view,
the partitions' ``rst_n`` pins of copies 3 and 7 at 365 ps, where the flow
reads the partition's timing view. Sign-off reads the layout flat, and its
worst slew at SS is 262.1 ps at the buffer that drives that net, so
electrical passes. The flow's and sign-off's figures for a partition's
input pin differ by the pin's view and are not yet reconciled.

The project's checks of the top gave the following results.

================================ ========================================================
Check                            Result
================================ ========================================================
Flat timing at SS                setup +18.4 ps, hold +31.3 ps; insertion 589.0 ps
                                 (latest ``u_subarray_6/data_p0[106]``), skew 86.3 ps,
                                 0 of 21,123 sinks outside 495 to 595 ps: PASS
Flat timing at FF                setup +262.7 ps, hold +10.7 ps: PASS
Routed floorplan                 utilization 79.1%, SLVT 0.8% of 16,376 cells, layers
                                 M2 to M7, five chains: PASS
Spares                           2.30% (376 spare cells of 16,376), 6 clusters, 64 spare
                                 ports: PASS
Spine straps                     85 of 85 M5 straps of each rail joined: PASS
Scan shift                       five chains (5,274 to 5,283 flops on clk, 4 on tref_clk),
                                 0 errors: PASS
Fault cases                      straps, scan, flat timing, spares and four-state: each
                                 caught
================================ ========================================================

Against the run of f00aa52, setup at the top fell from +47.2 ps to
+18.4 ps, and skew rose from 77.8 ps to 86.3 ps. The reset-pipe register
that missed the clock slew limit now sits on a leaf of the spine's zone.
The worst setup path in sign-off starts at another column-channel register
that joined the spine's zone, the core reset of output pipe 0, now clocked
at 580.1 ps, and ends at the enable of the response FIFO's head clock gate
in the west strip, clocked at 415.1 ps (in the next cycle)::

    Startpoint: g_output[0].u_output_pipe.rst_core$_DFF_P_
    Endpoint: u_response_fifo.u_head_gate.u_icg
                                            0.0184   slack (MET)

3 Top sign-off
==============

The sign-off command ran on the top at -j 7 and ended after 3,226 s of
DRC. Besides the two failures above, every check passed: DRC, LVS, IR drop,
electrical, slack, constrained, routing, the four goals (die 106,833 um2
among them) and the bench, coverage and mutants. Its figures::

    figures: die_area_um2=1.0683e+05 core_area_um2=1.0534e+05 cell_area_um2=2189 wire_length_um=2.2687e+05 power_mw=221.53 period_ns=0.941 setup_slack_ns=0.01837 hold_slack_ns=0.014089 timed_endpoints=14266

4 The same databases after the records
======================================

The top's sign-off ran again at commit 619ab53, in a clone whose build
folder linked the run's partition and top folders, at -j 7 in 3,540 s.
The clock and setup items that had failed now passed::

    PASS  clocks       16 of 16 items passed, 518 s
    PASS  drc          3 of 3 items passed, 3540 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail bf_subarray: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 16.192, recorded as 221.57 (within 4.43)
    SIGNOFF FAIL treherne_bf (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

That clone's build folder lacked the partition's own sign-off report, so
the command found no run that judged the partition's GDS, and counted each
partition by its Liberty power alone (16.2 mW for the block against
221.5 mW). Both failures, and the IR drop that passed on that low power,
come from the missing link, not from the design. The run was not repeated
after it, so the top's SIGNOFF PASS on these databases is not
shown.

5 Not done
==========

- The single clean run that passes both levels is still to be made, at a
  commit that holds the renewed record and the pending list without the
  two stale rows.
- The B stepping was not part of this run (``make signoff`` gained it after
  77ba4c8).
