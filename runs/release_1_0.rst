=====================
Release 1.0, 5d69afd
=====================

Release 1.0 is the run of ``make signoff RELEASE=1 THREADS=8 JOBS=7
CPUS=0-12`` as one command on a clean clone of commit 5d69afd, with an
empty ``build/``. It built the base revision at both levels, the B
stepping on it at both levels, and ran the sign-off command with
``--release`` at each level together with every project check. The
command as a whole failed, and release 1.0 is not signed off:

- The partition gave **SIGNOFF PASS** under the release bars, and every
  own check of the partition passed.
- The top missed the specification's insertion limit in the project's flat
  timing check (599.1 ps against 595 ps at SS). Its sign-off failed the
  record check alone, because its setup slack had moved from the recorded
  +18.4 ps to +76.0 ps (section 2).
- Both B levels failed on the frozen check's M1 item, which is a ``tool:``
  row of the pending list and is not allowed under the release bars
  (section 4).

The verdicts of the command, as printed::

    SIGNOFF PASS bf_subarray: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL bf_subarray_b (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL treherne_bf (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL treherne_bf_b (not signed off): 28 passed; failed: frozen, levels, record; not applicable: antenna, rebuilt, faults
    make signoff: 17282 s

1 Partition
===========

Every stage database of the partition, its final DEF, netlist, SPEF and
its three timing views have the same checksums as those of the run of
004b604. The GDS differs only in its header, and KLayout's layout compare
finds its geometry identical. The figures are therefore those of that
run: die 10,114.7 um2, routed utilization 52.1%, setup +77.4 ps at SS and
hold +9.4 ps at FF in sign-off, 23,949 routed cells and 25.67 mW
(estimate). The own checks gave the following results.

================================ ========================================================
Check                            Result
================================ ========================================================
Routed floorplan                 utilization 52.1%, SLVT 0.3% of 23,949 cells, four
                                 chains: PASS
Flat timing                      SS setup +85.2 ps, hold +38.1 ps; FF setup +294.6 ps,
                                 hold +8.1 ps; insertion 266.5 ps, skew 54.4 ps: PASS
Spares                           2.63% (532 spare cells), 19 clusters, 8 spare ports: PASS
Scan shift                       four chains, 0 errors: PASS
Four-state                       FOUR-STATE PASS at delays 0 and 255
================================ ========================================================

2 Top
=====

The top's databases have the same checksums as those of the run of
004b604 up to placement (``3_place.odb``), and differ from scan insertion
on. Timing in the flow is given in the following table.

=============== ======= ========= ======= ========= ======== =====
Stage           Seconds WNS (ps)  TNS     Hold (ps) Overflow DRC
=============== ======= ========= ======= ========= ======== =====
1_synth         7
2_1_floorplan   12
2_2_pdn         111
2_3_long_wires  17
3_1_place_glob  81
3_2_spares      13
3_3_place_res   18
3_place         172
4_1_scan        24
4_2_cts         182     +4.7      0       +28.4
5_1_grt         647     -16.3     -108.8  -2.2      0
5_2_route       1,128   +60.5     0       +9.0               0
5_3_eco         838     +76.5     0       +12.2              0
5_4_eco_slew    791     +76.0     0       +12.2              0
6_final         57      +76.0     0       +12.2              0
=============== ======= ========= ======= ========= ======== =====

The project's checks of the top gave the following results.

================================ ========================================================
Check                            Result
================================ ========================================================
Flat timing at SS                setup +76.0 ps, hold +29.7 ps, skew 87.4 ps; insertion
                                 599.1 ps against 595 ps, and 240 of 21,123 sinks above
                                 the 495 to 595 ps band: FAIL
Flat timing at FF                setup +277.4 ps, hold +8.9 ps: PASS
Routed floorplan                 utilization 79.1%, SLVT 0.8% of 16,573 cells, layers
                                 M2 to M7, five chains: PASS
Spares                           2.27% (376 spare cells of 16,573), 6 clusters, 64 spare
                                 ports: PASS
Spine straps                     85 of 85 M5 straps of each rail joined: PASS
Scan shift                       five chains (5,274 to 5,283 flops on clk, 4 on tref_clk),
                                 0 errors: PASS
Fault cases                      straps, scan, flat timing, spares and four-state: each
                                 caught
================================ ========================================================

The sign-off command passed 29 checks at the top, DRC (2,790 s), LVS, IR
drop (0.93% on VDD, 0.83% on VSS), slack (setup +76.0 ps at SS, hold
+12.2 ps at FF), electrical, clocks and the four goals among them, and
failed the record check::

    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.075977, recorded as 0.01837 (within 0.0188)

The command's clock check times the partitions by their Liberty views, so
it judges the top's own 2,647 clock pins (mean arrival 552.9 ps, port skew
40.9 ps against 47.05 ps) and not the sinks inside the partitions, where
the limit is missed.

The figures were then recorded by ``signoff run signoff/treherne_bf.toml
--record --only slack`` in the same clone, which renewed setup slack to
0.075977 ns and hold slack to 0.012244 ns in ``runs/signoff.csv``, and the
command was run again with ``--release`` on the same databases, into a
folder of its own. It passed every check::

    PASS  drc          3 of 3 items passed, 3067 s
    SIGNOFF PASS treherne_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top is still not signed off, because the flat timing check misses the
insertion limit (section 3).

3 Clock insertion at the top
============================

The latest sinks are the partitions' latest registers (266.5 ps inside the
partition), and the spread of the partition column clock pins decides
them. The trunk is an H-tree of BUFx12 cells, placed by script, whose
wires the router lays out freely. The nominal arrival at SS at the head
buffer of each column's pair of partition pins differs between the two
runs by up to 18.6 ps, with the same trunk cells and places and the same
estimates at the clock tree stage.

=========================== =============== ===============
Column (partitions)         004b604 (ps)    Release (ps)
=========================== =============== ===============
0 (u_subarray_0 and 4)      324.2           342.8
1 (u_subarray_1 and 5)      324.5           338.0
2 (u_subarray_2 and 6)      332.1           329.1
3 (u_subarray_3 and 7)      330.9           325.5
=========================== =============== ===============

The first trunk net from the spine's middle (``partition_clock_0``) took
203.8 um of M4 and 16.6 um of M6 in the release, against 130.0 um of M4
and 89.4 um of M6 in the run of 004b604, and its wire to the west half
buffer rose from 28.3 to 38.7 ps. The common delay at the trunk's root is
set by the clock tree stage on estimated wires (median 562.5 ps against a
target of 560 ps in both runs), so the routed arrivals of the partition
registers have only a few ps in hand below 595 ps. The trunk's wires must
be held to fixed layers, or the tree given more room below the limit,
before the top can be signed off reproducibly.

One trial was made at global route after the run, from the top's clock
tree database built without ``optimize_mirroring`` (section 5), with the
route stage's script and a probe of the arrival at each column's head
buffer (SS, with the derates, on global-route parasitics). Holding every
clock net of the top to M6 and M7 made the columns differ more, not less,
so that setting is not the fix.

=========================== =============== ===============
Clock layers at the top     Columns (ps)    Spread (ps)
=========================== =============== ===============
M4 to M7 (the flow's)       394.6 to 400.7  6.1
M6 to M7                    362.0 to 397.8  35.7
=========================== =============== ===============

No routed run with a change to the trunk has been made.

4 B stepping in the same run
============================

The B steps ran in the same command on the base just built. The B
partition's database and timing views have the same checksums as those of
the B partition of 0e6256d on the base of 004b604, and its sign-off passed
29 checks (setup +74.1 ps at SS, hold +10.0 ps at FF) and failed the frozen
check's M1 item with the same 5 changes.

The commit-rule stage of the top took 16 spares and touched 46 nets. Its
route left four shorts on M2 at the first two attempts, between a net over
the pins (``net2372``) that was held and the tie net ``spare_c04_tie_low_7_net``
that was cut back. The third attempt routed ``net2372`` again with the rest
and ended clean::

    eco: marker Short on M2 at 13.999 81.918: net2372 spare_c04_tie_low_7_net (779 s)
    eco: attempt 3, markers of earlier attempts kept clear (17 s)
    eco: no marker on the routed nets in 2 checked boxes (520 s)

Its equivalence with the RTL with the commit-rule patch alone passed (6 of
6 items), and its frozen check listed 66 M1 changes. The saturation-flag
stage took 28 spares at the top and 2 in the partition, and routed at its
first attempt. The respin's own checks gave the following results.

================================ ========================================================
Check                            Result
================================ ========================================================
Spares                           commit rule 16 (3 cells rewired), saturation flag 2 in
                                 the partition and 28 at the top (8 cells rewired): PASS
Cells and clock tree             0 added, removed, resized or moved at each level; 322
                                 partition and 584 top clock nets unchanged: PASS
XOR through M1                   20 of 20 layers identical at the B partition, the
                                 commit-rule top and the B top: PASS
B partition timing               SS setup +85.2 ps, FF hold +8.1 ps, no slew miss, 2 ECO
                                 nets timed: PASS
B top flat timing                SS setup +76.3 ps, hold +29.7 ps; FF setup +277.8 ps,
                                 hold +8.9 ps; no slew miss; 81 ECO nets timed, worst
                                 setup +78.1 ps: PASS
Four-state (B)                   FOUR-STATE PASS, fault case caught
================================ ========================================================

The B top keeps the base's clock tree, so it carries the base's insertion
miss of section 3.

The B top's sign-off passed 28 checks (DRC in 3,030 s, LVS, routing,
equivalence with its patched RTL resynthesized, slack with setup +76.3 ps
at SS and hold +12.2 ps at FF, IR drop 0.93%, electrical, clocks, goals)
and failed three::

    fail layer/M1: 123 changes: _0007_ (VIA12 new at 14.067 88.101), ... and 118 more
    fail bf_subarray: build/signoff/bf_subarray_b/report.json says FAIL
    fail setup_slack_ns: 0.076277, recorded as 0.013927 (within 0.0188)

The first is the ``tool:`` item, and the second follows from the B
partition's verdict under the release bars. The third is the same kind of
move as the base top's. The B top's slack figures were recorded after the
run by ``--record --only slack``, and the command was not run again on the
B top.

5 Run-to-run differences of the top
===================================

The top's databases differ between clean runs from scan insertion on. From
the release's own ``3_place.odb``, the top's scan stage was run five times
at eight threads and gave four different databases. The legalized HPWL
before ``optimize_mirroring`` was the same in each (202,679.2 um), and the
HPWL after it was 201,616.8 to 201,617.3 um. With one thread the stage
still differed between runs. Without ``optimize_mirroring`` five runs gave
the same database, and the top's clock tree stage, run twice on that
database, gave the same database twice. The partition's scan stage gave
the same database in four runs at eight threads and in one at one thread.

Commit faba017, made after this run, takes ``optimize_mirroring`` out of
the top's stages and keeps it in the partition's. The release's top was
built before that change.

6 Not done
==========

- The insertion limit at the top is missed (section 3), and no run with a
  fix has been made.
- The B top was not signed off again after its record was renewed.
- The layout pictures and both hand-off folders (``make handoff-base`` and
  ``make handoff-b``, 22 files each with their checksums) were made from
  this run's databases after it ended, in the same clone.
