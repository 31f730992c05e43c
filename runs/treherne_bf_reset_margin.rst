=====================================================
Reset net by halves and spaced ECO nets, 8ea4d06
=====================================================

1 Cause
=======

On the base of 84253a4 the B top failed the slew limit at SS on the
partitions' reset net: five pins over 320 ps, worst
``u_subarray_0/hold3909/A`` at 353.4 ps (run record "Top clock trunk
repeaters, 84253a4", section 6). The slew ECO stage of the top had put
one BUFx4f at the middle of the spine, at (235.5, 113.1) um, for all eight
``rst_n`` pins, which lie at x = 72, 182, 292 and 403 um on both edges of
the spine, so that the buffer drove pins up to 167 um away on either
side. That stage's own log read, after its route::

    eco: net10807                      8 loads, buffer at (235.5, 113.1)
    eco: after the route 4 pins above 256.0 ps, 0 of them above the limit of 320.0 ps

and its slew report listed ``u_subarray_3/rst_n`` at 311.5 ps and
``u_subarray_7/rst_n`` at 311.0 ps against the stage's 256 ps target. The
stage leaves such pins as they are, so the base met the 320 ps limit with
8 to 9 ps in hand, and the coupling of the B stepping's flag nets along the
same M2 run took that away.

2 Fix
=====

Commit 8ea4d06 makes two changes.

- Slew ECO stage of the top: where the slow loads of a net lie on both
  sides of its driver along x, each side gets its own buffer, halfway
  between the driver and that side's loads. Only the partitions' reset
  net has loads on both sides; the four single-load nets of the stage are
  unchanged.
- ECO route of the metal-only stepping, both levels: a routed net whose
  pins lie more than 60 um apart takes a non-default rule of double
  spacing on M2 and above, so that it keeps a free track beside it. The
  B top's flag nets run about 165 um from BUFx2 and BUFx3 drivers of the
  base at the partitions' corners to the status unit, and the metal-only
  change cannot resize those drivers.

The second change came from the first run of the B top on the new base
(section 3.2).

3 Runs
======

All runs used 8 threads on the partition databases and views of release
1.0, which the partition's inputs have not changed since, and the top's
stages of 84253a4 up to ``5_3_eco``, whose inputs are unchanged.

3.1 Base top
------------

The slew ECO stage printed::

    eco: net10807                      4 loads west of the driver, buffer at (180.4, 113.1)
    eco: net10807                      4 loads east of the driver, buffer at (290.6, 113.1)
    eco: 6 buffers inserted on long wires
    eco: after the route 0 pins above 256.0 ps, 0 of them above the limit of 320.0 ps

The stages ``5_4_eco_slew`` and ``6_final`` both report setup +38.6 ps at
SS and hold +9.6 ps at FF, a design area of 83,378 um2 and no DRC
violation, as in the run of 84253a4. Flat timing (``scripts/flat_timing.tcl``,
both corners) gave FLAT PASS with the same figures as 84253a4: latest sink
584.5 ps, earliest 508.2 ps, skew 76.3 ps, 0 of 21,123 sinks outside 495
to 595 ps, setup +38.6 ps and hold +30.0 ps at SS, hold +6.7 ps at FF. A
probe in that script read the slews at SS at each partition's first reset
buffer (``hold3909/A``).

=================== ============================= =====================
Column              84253a4 (ps)                  8ea4d06 (ps)
=================== ============================= =====================
0 (partitions 0, 4) 262                           91.9 and 91.4
1 (partitions 1, 5) n/a                           56.1 and 56.1
2 (partitions 2, 6) n/a                           89.5 and 89.8
3 (partitions 3, 7) 312                           137.9 and 137.4
=================== ============================= =====================

The 84253a4 column gives the two figures read in that run only.

3.2 B stepping, first run (slew ECO change alone)
-------------------------------------------------

With the first change alone, ``make -k respin-checks`` passed every check
but the B top's timing at SS, which now failed on one pin of an ECO net::

    spare_c05_ao21_2/B                    320.0  342.1  -22.1 (VIOLATED)

That pin ends the flag net ``net2392`` of one partition, driven by a
BUFx2 of the base (``place2392``) at (131.6, 98.8) um over 124.8 um of M2
and 37.3 um of M3. In release 1.0 the same net had almost the same wire
(124.6 um of M2, 37.6 um of M3) and 290.6 ps of slew. Its extraction
shows why it rose: it was routed between two other flag nets on
neighbouring M2 tracks, with 9.9 fF of coupling to ``net2393`` and
9.7 fF to ``net2390`` beside 7.1 fF to ground, where in release 1.0 its
largest coupling was 9.1 fF to a base net. Six of the eight flag nets
were between 207 and 342 ps at SS. This is the cause of the
second change.

3.3 B stepping, both changes
----------------------------

The ECO route then printed::

    eco: 7 nets longer than 60 um routed at double spacing: net2375 net2390 net2392 net2393 net2404 net2406 subarray_reset_copy
    eco: no marker on the routed nets in 6 checked boxes

at the B top, ``saturation_event_n`` alone at the B partition, and none at
the commit-rule top. The B top's
route took 749 s in one attempt, against about 250 s before. ``net2392``
now has 15.3 fF to ground and 2.4 fF of coupling in all.

``make -k respin-checks`` passed (exit 0):

================================ ========================================================
Check                            Result
================================ ========================================================
Spares                           commit rule 16, saturation flag 2 in the partition and
                                 28 at the top: PASS
Cells and clock tree             0 added, removed, resized or moved at each stage; 322
                                 partition and 587 top clock nets unchanged: PASS
XOR through M1                   20 of 20 layers identical at the B partition, the
                                 commit-rule top and the B top: PASS
B partition timing               SS setup +85.2 ps, hold +38.1 ps; FF setup +294.6 ps,
                                 hold +8.1 ps; no slew miss; ``saturation_event_n``
                                 227.4 ps at SS (288.1 ps before): PASS
B top timing, SS                 setup +38.6 ps, hold +30.0 ps, no slew miss; 81 ECO
                                 nets, worst setup +99.5 ps; flag nets at most 221 ps: PASS
B top timing, FF                 setup +270.4 ps, hold +6.7 ps, no slew miss; worst ECO
                                 hold +34.9 ps: PASS
Fault cases                      moved cell, clock sink, 33 spares, M1 shape: all caught
================================ ========================================================

4 Sign-off
==========

The sign-off command (signoff 1.6d, without the release bars) was run on
each level with ``--record``, so that ``runs/signoff.csv`` holds these
figures.

============== ===================================================================
Level          Result
============== ===================================================================
Top            **SIGNOFF PASS**, 29 checks; setup +38.6 ps at SS, hold +9.6 ps at
               FF, port skew 36.7 ps, 0 DRC violations
B partition    SIGNOFF OPEN, 28 checks pass; open: frozen, on its ``tool:`` item
               (the same 5 M1 changes as before); setup +75.5 ps at SS, hold
               +10.0 ps at FF
B top, first   SIGNOFF FAIL, 27 checks pass (DRC, LVS, equivalence with its
               patched RTL, slack with setup +38.6 ps at SS and hold +9.5 ps at
               FF, IR drop among them); open: frozen on its ``tool:`` item (118
               M1 changes) and levels (the B partition is open); failed:
               electrical, on its two pending rows for the reset net's slew
               alone, which the run read before they were removed: nothing
               failed under them
============== ===================================================================

The commit-rule top's own run (``make signoff-treherne_bf_commit_rule``)
passed equivalence with its patched RTL (6 of 6 items) and left frozen
open on its ``tool:`` item with 62 M1 changes, as on the base of 84253a4.

With those rows removed, ``signoff run signoff/treherne_bf_b.toml --only
electrical`` passed 13 of 13 items, no slew or capacitance miss, and a
second full run of the B top with ``--record`` gave SIGNOFF OPEN: 28
checks passed, open on frozen (its ``tool:`` item, 118 M1 changes) and
levels (the B partition is open), with the same figures as the first run
(``runs/signoff.csv`` unchanged by it).

5 Repeat run
============

The top's stages ``5_4_eco_slew`` and ``6_final`` were run a second time
by make, at 8 threads, in a worktree of a5018fa whose build folder holds
the repeat build of 84253a4 (run record "Top clock trunk repeaters,
84253a4", section 5). The partition's views it rebuilt first were
identical to those of the first run, and so were ``5_4_eco_slew.odb``,
``6_final.odb``, ``6_final.def`` and ``6_final.v``; the SPEF files differ
only in their date line.

The B stepping was then built a second time in that worktree by make
(``respin-treherne_bf respin-commit_rule respin-synth``, 8 threads, the
router at its fixed 4). The B partition's database, DEF and netlist were
identical to the first run's, and so were the commit-rule top's DEF and
netlist. The B top was not: its detailed route parted from the first
run's at the router's third iteration (13 violations against 8), both
runs ended without a marker, and 25 of the 55 nets it routed have other
wires, the flag nets among them. This ECO route is therefore not
repeatable at a fixed thread count. Two further builds of the B stepping
in worktrees of 0335078 with the ECO route script of ab1c71b (no spacing
rule), on copies of the same build folder, gave identical B top DEF and
netlist, with the same violations at each of the router's iterations
(139, 20, 29, 0), and a commit-rule top identical to the one above. The
variation came with the spacing rule, then; two runs each are all that
was compared. The B top's timing in that second build
(``make -k respin-checks``) passed at both corners with no slew miss:
setup +38.6 ps and hold +30.0 ps at SS, worst ECO net setup +100.9 ps,
flag nets at most 220.7 ps. Its XOR and that of the commit-rule top could
not run there, since that worktree's base top had no GDS; the B
partition's XOR passed.

6 Open
======

- No release has been run with these commits. ``make signoff RELEASE=1``
  from a clean checkout takes about five hours.
- The frozen check's M1 item (a ``tool:`` row) still keeps both B levels
  from SIGNOFF PASS; the XOR stands in. It was run again with signoff 1.6d
  on the B partition of this run, with the same five changes.
- The B top's ECO route is not repeatable with the spacing rule (section
  5), so a release run can give the B top other wires for its flag nets
  and figures that differ slightly from those recorded here. Without the
  rule it repeated, but its flag nets then reached 342 ps.
- The 12.5 ps spread between the partition columns of the clock trunk
  remains (run record "Top clock trunk repeaters, 84253a4", section 7).
