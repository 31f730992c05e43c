==========================================
Sign-off steps from a clean checkout
==========================================

A clean clone of commit 00eb8d1 started with an empty ``build/`` and ran
every step of ``make signoff`` at ``THREADS=8 JOBS=7``, one make target at a
time rather than in one ``make signoff`` command, so that the partition's
own checks and the top's flow could run side by side. The steps ran in this
order:

1. ``make signoff-bf_subarray`` at commit 00eb8d1: the partition from RTL
   to GDS, its abstract and timing views, and its sign-off run.
2. ``make final-treherne_bf gds-treherne_bf`` at commit 00eb8d1: the top
   from RTL to GDS, with the slew ECO stage.
3. The checkout was brought forward to commit 5f47100, which changes only
   records, documents and ``signoff/pending`` (the two slew rows removed).
   No stage ran again, since no stage input changed.
4. The partition's own checks (four-state and its fault case, scan shift,
   flat timing and its fault case, routed utilization, spares and their
   fault cases), then ``make signoff-treherne_bf``, then the top's own
   checks (scan shift, the scan fault cases, flat timing, routed floorplan,
   spares).

The top's database is the same as that of the run in
``runs/treherne_bf_slew_eco.rst``: the same ECO lines, the same corner
figures (+30.1 ps at SS, +4.6 ps hold at FF) and the same sign-off figures.

The results are given in the following table.

============================= =====================================================================
Step                          Result
============================= =====================================================================
Sign-off, partition           SIGNOFF PASS, 28 checks
Sign-off, top                 SIGNOFF PASS, 30 checks
Four-state simulation         FOUR-STATE PASS, fault case caught
Scan shift, partition         RESULT PASS, four chains
Scan shift, top               RESULT PASS, five chains (5,266 to 5,275 flops on clk, 4 on tref_clk)
Scan fault cases              three caught (partition flop, top segment, tref_clk flop)
Flat timing, partition        FLAT PASS at SS and FF, insertion 271.1 ps, skew 50.5 ps
Flat timing, top              FLAT PASS at SS and FF, insertion 592.3 ps, skew 63.1 ps
Flat timing fault case        caught (skew 261.4 ps against 80 ps)
Routed utilization, partition RESULT PASS
Floorplan of the routed top   RESULT PASS, SLVT 0.9%
Spares, partition             CHECK PASS, five fault cases caught
Spares, top                   CHECK PASS, 2.16% (328 of 15,161 cells)
============================= =====================================================================

The partition's sign-off run ended::

    SIGNOFF PASS bf_subarray: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's ended::

    PASS  electrical   13 of 13 items passed, 479 s
    PASS  drc          3 of 3 items passed, 4089 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS treherne_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing of the whole block, with every partition copy read with its
SPEF, gave setup +30.1 ps and hold +18.5 ps at SS, setup +204.8 ps and hold
+4.6 ps at FF, every one of 21,107 clock sinks between 529.2 and 592.3 ps.

The run differs from one ``make signoff`` command in two ways. The steps ran
as separate make commands, and the checkout moved forward between the
builds and the top's sign-off run, by one commit of records and documents.

The antenna check is not applicable, since the kit has no antenna rules,
and the DRC deck ran on 231 of the top's 1,152 windows, as the command
draws them.

One weakness of the grid is known and open. On the database of commit
1d29038, which has the same grid script, 18 of the 72 M5 VSS straps above
the spine still stopped short of the lower row's outer rail after the halo
on the spine edge was halved. The cause was not found. The top's VSS drop
of 1.27% passes its 2% share with those straps as they are.
