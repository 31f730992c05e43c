==============================================
Sign-off steps from a clean checkout, 004b604
==============================================

A clean clone of commit 004b604 started with an empty ``build/`` and ran
``make signoff THREADS=8 JOBS=7 CPUS=0-12`` as one command. Both levels
of the base revision gave SIGNOFF PASS, and every own check of the base
passed::

    SIGNOFF PASS bf_subarray: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS treherne_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The same command also builds and signs off the B stepping on the base it
has just built. The B partition gave SIGNOFF OPEN (29 passed, frozen open
on its ``tool:`` row), and the commit-rule stage of the top failed in its
route, so the B tops and the respin's checks did not run and the command
as a whole failed (section 4). Two commits before this one made the run
possible: the route of an ECO now ends after eight iterations (4ed4723),
and the ECO stamps depend on the base's products (004b604). Without the
second, the stamps failed at once on the empty build, and the first start
of this run was stopped after a few seconds and begun again.

1 Partition
===========

The partition's database, GDS and views are identical to those of the runs
of f00aa52 and 77ba4c8 (same checksums of the final database, DEF,
abstract and timing views). Its stage times follow.

=============== ======= =============== =======
Stage           Seconds Stage           Seconds
=============== ======= =============== =======
1_synth         65      4_2_cts         815
2_1_floorplan   11      5_1_grt         205
2_2_pdn         32      5_2_route       1,490
3_1_place_glob  108     5_3_eco         3,021
3_2_spares      10      6_final         63
3_3_place_res   19      views (3)       89
3_place         51      abstract        10
4_1_scan        21
=============== ======= =============== =======

Its main figures are die 10,114.7 um2, routed utilization 52.1%, setup
+77.4 ps at SS and hold +9.4 ps at FF in sign-off, 23,949 routed cells and
power 25.7 mW (estimate). The own checks gave the following results.

================================ ========================================================
Check                            Result
================================ ========================================================
Routed floorplan                 utilization 52.1% against 52% within 1 point, SLVT 0.3%
                                 of 23,949 cells, four chains: PASS
Flat timing                      SS setup +85.2 ps, hold +38.1 ps; FF setup +294.6 ps,
                                 hold +8.1 ps; insertion 266.5 ps, skew 54.4 ps: PASS
Spares                           2.63% (532 spare cells), 19 clusters, 8 spare ports: PASS
Scan shift                       four chains, 0 errors: PASS
Four-state                       FOUR-STATE PASS at delays 0 and 255
================================ ========================================================

2 Top
=====

The top ran from RTL to GDS in 5,641 s of stage time. Its databases are
identical to those of 77ba4c8 up to scan insertion, and differ from the
clock tree stage on, although the flow's figures agree with that run up to
global route. The cause is not traced. Timing in the flow is given in the
following table.

=============== ======= ========= ======= ========= ======== =====
Stage           Seconds WNS (ps)  TNS     Hold (ps) Overflow DRC
=============== ======= ========= ======= ========= ======== =====
1_synth         7
2_1_floorplan   13
2_2_pdn         127
2_3_long_wires  17
3_1_place_glob  101
3_2_spares      15
3_3_place_res   26
3_place         190
4_1_scan        28
4_2_cts         233     +4.7      0       +28.4
5_1_grt         691     -29.3     -768.1  -4.6      0
5_2_route       1,287   +9.9      0       +3.9               0
5_3_eco         1,346   +16.1     0       +12.7              0
5_4_eco_slew    1,474   +15.7     0       +13.8              0
6_final         86      +15.7     0       +13.8              0
=============== ======= ========= ======= ========= ======== =====

In the flow's own view four partition ``rst_n`` pins stay above the
256 ps routed margin (worst 288.3 ps, limit 320 ps). Sign-off reads the
layout flat, and its worst slew at SS is 254.7 ps (``_4490_/Y``).

The project's checks of the top gave the following results.

================================ ========================================================
Check                            Result
================================ ========================================================
Flat timing at SS                setup +15.7 ps, hold +31.0 ps; insertion 588.9 ps, skew
                                 86.0 ps, 0 of 21,123 sinks outside 495 to 595 ps: PASS
Flat timing at FF                setup +261.9 ps, hold +10.5 ps: PASS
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

3 Top sign-off
==============

The sign-off command ran on the top at -j 7 and passed every check. DRC
took 3,504 s of it. The worst setup path starts at the core reset of
output pipe 0 and ends at the enable of the CP-offset register's clock
gate in the scheduler::

    PASS  slack        30 of 30 items passed, 549 s
    PASS  electrical   13 of 13 items passed, 548 s
    PASS  drc          3 of 3 items passed, 3504 s
    PASS  record       19 of 19 items passed, 0 s
    setup/func/SS  0.015703 ns, g_output[0].u_output_pipe.rst_core$_DFF_P_/QN to u_scheduler.u_offset_gate.u_icg/ENA
    figures: die_area_um2=1.0683e+05 ... power_mw=221.52 period_ns=0.941 setup_slack_ns=0.015703 hold_slack_ns=0.013785

The record of ``runs/signoff.csv`` (setup 0.01837 ns) still holds within
its tolerance, and was not renewed.

4 B stepping in the same run
============================

The B steps ran with the scripts of this commit. The partition's
saturation-flag stage routed, and its sign-off gave SIGNOFF OPEN with 29
checks passed and frozen open on the ``tool:`` row of the pending list
(the same 4 changes of M1). The commit-rule stage of the top failed in
its route: with this commit's route, which reroutes every touched net
whole, the router left 5 to 16 violations at the end of each attempt, and
the check found 11, 10, 7 and 12 markers::

    eco: 12 markers on routed nets after 4 attempts
    make[1]: *** [flow/respin.mk:120: build/respin/commit_rule/treherne_bf/6_final.odb] Error 1
    make signoff: 18174 s
    make signoff: failed, see the 'make: ***' lines above

The B top, the commit-rule sign-off and the respin's checks depend on it
and did not run. The base's steps had all ended before it, so the
command's 18,174 s include about 40 minutes of these route attempts. The route has since been
reworked (section 7 of ``runs/respin_eco.rst``); it was not part of this
run.

5 Not done
==========

- The B tops were not built, and nothing of the B top is signed off.
- The layout pictures of the README were drawn from this run's databases
  after it ended, by ``make picture-treherne_bf`` in the same clone.
