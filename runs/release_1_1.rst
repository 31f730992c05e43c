=====================
Release 1.1, cdf7495
=====================

Release 1.1 is the run of ``make signoff RELEASE=1 THREADS=8 JOBS=7
CPUS=0-12`` as one command on a clean clone of commit cdf7495, with an
empty ``build/``. It built the base revision at both levels, the B
stepping on it at both levels, and ran the sign-off command with
``--release`` at each level together with every project check.

The base revision is signed off: the partition and the top each gave
**SIGNOFF PASS** under the release bars, and every own check of both
levels passed, flat timing of the whole block among them. The command as a
whole failed on the B stepping alone, where both B levels fail the frozen
check's M1 item, a ``tool:`` row of the pending list that the release bars
do not allow (section 4). The verdicts, as printed::

    SIGNOFF PASS bf_subarray: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL bf_subarray_b (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS treherne_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL treherne_bf_b (not signed off): 29 passed; failed: frozen, levels; not applicable: antenna, rebuilt, faults
    make signoff: 19384 s

1 Partition
===========

The partition's final database and its timing views have the same
checksums as those of release 1.0, so its figures are those of that run:
die 10,114.7 um2, routed utilization 52.1%, setup +77.4 ps at SS and hold
+9.4 ps at FF in sign-off, 23,949 routed cells, 25.67 mW (estimate). Its
sign-off passed 29 checks, the record check among them, with DRC in
1,269 s. The own checks gave the following results.

================================ ========================================================
Check                            Result
================================ ========================================================
Routed floorplan                 utilization 52.1%, SLVT 0.3% of 23,949 cells, four
                                 chains: PASS
Flat timing                      SS setup +85.2 ps, hold +38.1 ps; FF setup +294.6 ps,
                                 hold +8.1 ps; insertion 266.5 ps, skew 54.4 ps: PASS
Spares                           2.63% (532 spare cells), 19 clusters, 8 spare ports: PASS
Scan shift                       four chains, 0 errors: PASS
Four-state                       FOUR-STATE PASS, fault case caught
================================ ========================================================

2 Top
=====

The top's final database, DEF and netlist have the same checksums as those
of the top of 8ea4d06 built on the partitions of release 1.0 (run record
"Reset net by halves and spaced ECO nets, 8ea4d06"), so the top now
repeats from a clean checkout. Its stage times are given in the table
below; the timing at each stage is that of the run table's rows for
84253a4 and 8ea4d06.

=============== ======= =============== =======
Stage           Seconds Stage           Seconds
=============== ======= =============== =======
1_synth         6       4_1_scan        38
2_1_floorplan   17      4_2_cts         338
2_2_pdn         178     5_1_grt         733
2_3_long_wires  23      5_2_route       1,330
3_1_place_glob  110     5_3_eco         1,122
3_2_spares      19      5_4_eco_slew    1,108
3_3_place_res   29      6_final         69
3_place         229
=============== ======= =============== =======

The project's checks of the top gave the following results.

================================ ========================================================
Check                            Result
================================ ========================================================
Flat timing at SS                setup +38.6 ps, hold +30.0 ps; insertion 584.5 ps
                                 against 595 ps, skew 76.3 ps, 0 of 21,123 sinks outside
                                 the 495 to 595 ps band: PASS
Flat timing at FF                setup +270.4 ps, hold +6.7 ps: PASS
Routed floorplan                 utilization 79.2%, SLVT 0.8% of 16,649 cells, layers
                                 M2 to M7, five chains: PASS
Spares                           2.26% (376 spare cells of 16,649), 6 clusters, 64 spare
                                 ports: PASS
Spine straps                     85 of 85 M5 straps of each rail joined: PASS
Scan shift                       five chains, 0 errors: PASS
Fault cases                      straps, scan, flat timing, spares and four-state: each
                                 caught
================================ ========================================================

The sign-off command passed 30 checks at the top, DRC (3,692 s), LVS, IR
drop, slack (setup +38.6 ps at SS, hold +9.6 ps at FF), clocks, levels,
the four goals and the record check among them::

    PASS  drc          3 of 3 items passed, 3692 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS treherne_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 Clock insertion
=================

The insertion miss of release 1.0 (599.1 ps) is gone. The latest sink is
``u_subarray_4/data_p0[106]$_DFF_P_/CLK`` at 584.5 ps, and the earliest
``out_data[92]$_SDFF_PP0_/CLK`` at 508.2 ps. The spread of 12.5 ps between
the partition columns of the trunk remains, within these limits.

4 B stepping
============

The B partition's and the commit-rule top's DEF have the same checksums
as those of the B stepping of 8ea4d06 on the same base. The B partition's
sign-off passed 29 checks (setup +75.5 ps at SS, hold +10.0 ps at FF, the
record check among them) and failed the frozen check's M1 item alone, with
the same 5 changes. The commit-rule top's equivalence with the RTL with
that patch alone passed (6 of 6 items), and its frozen check listed 62 M1
changes, as before.

The B top's ECO route took the script of cdf7495, which made its keep-out
boxes in the order of a Python set. The router left 13 violations at its
iteration 3 and none at iteration 7, another route than both earlier
builds of 8ea4d06 (run record "B top ECO route in net-name order,
d907e35"). Its timing in the project's check was the same at the corners:
setup +38.6 ps and hold +30.0 ps at SS, hold +6.7 ps at FF, no slew or
capacitance miss, 81 ECO nets timed with the worst setup +101.0 ps, and
flag nets at most 220.7 ps of slew at SS.

The B top's sign-off passed 29 checks, DRC (4,052 s), LVS, routing,
equivalence with its patched RTL resynthesized, slack (setup +38.6 ps at
SS, hold +9.4 ps at FF), IR drop, electrical, clocks, the goals and the
record check among them, and failed two::

    fail layer/M1: 117 changes: _0007_ (VIA12 new at 14.337 83.511), ... and 112 more
    fail bf_subarray: build/signoff/bf_subarray_b/report.json says FAIL

The first is the ``tool:`` item, with 117 changes against 118 on the
earlier builds, since the route differs. The second follows from the B
partition's verdict under the release bars. The routing check noted that
nets with a non-default rule were held to the LEF's spacing and not to
that rule's, so the command did not check the double spacing of the flag
nets, which the router alone applied.

The respin's own checks gave the following results.

================================ ========================================================
Check                            Result
================================ ========================================================
Spares                           commit rule 16 (3 cells rewired), saturation flag 2 in
                                 the partition and 28 at the top (8 cells rewired): PASS
Cells and clock tree             0 added, removed, resized or moved at each level; 322
                                 partition and 587 top clock nets unchanged: PASS
XOR through M1                   20 of 20 layers identical at the B partition, the
                                 commit-rule top and the B top: PASS
B partition timing               SS setup +85.2 ps, FF hold +8.1 ps, no slew miss: PASS
B top timing                     SS setup +38.6 ps, hold +30.0 ps; FF setup +270.4 ps,
                                 hold +6.7 ps; no slew miss: PASS
Four-state (B)                   FOUR-STATE PASS, fault case caught
================================ ========================================================

5 Not done
==========

- The B levels are not signed off while the frozen check's M1 item stands
  (``tool:`` rows in ``signoff/pending``); the XOR stands in.
- The B top of this release was routed by the script of cdf7495. Commit
  d907e35 makes that route repeat; its B top was built and passed every
  respin check on the same base. The sign-off command's run on it was
  stopped before DRC, LVS and IR drop, to leave the cores to this run
  (run record "B top ECO route in net-name order, d907e35").
- The layout pictures were drawn after the run from databases in another
  build folder with the same checksums as this run's (the partition's
  picture is unchanged). The hand-off folders were built after the run by
  ``make handoff`` in the release's clone, 22 files each with their
  checksums, and their contents were not examined beyond the file list.
