==========================================
Slew repair on the ECO's extraction
==========================================

The clean ``make signoff`` run of commit 1d29038 failed the top's electrical
check on three pins::

    FAIL  electrical   9 of 13 items passed, 310 s
            fail slew/func/SS: 3 pins over; worst out_data[178]$_SDFF_PP0_/D 0.3827 ns (at most 0.32)

All three nets were made by the timing ECO stage. Its resizer works from the
routed stage's SPEF, which holds no wires for the nets of the buffers that
it inserts, and it reports that it falls back to wire load models for them
(``EST-0027``). It split the output pipe's long wires into hops that its own
estimate judged fast enough, such as a BUFx2 (``wire10604``) driving about
100 um to the east register of ``out_data[178]``. Extracted, that net holds
36.2 fF, about twice what the kit's average layer values give for its
length, and its wire delay alone is 110 ps. A larger driver does not help:
with a BUFx6f in its place the pin still read 283 ps.

A new stage, ``5_4_eco_slew``, reads the extraction of the ECO's route, in
which every net has its wires. The pins above 256 ps (the limit less the
routed margin of 20%) are repaired in two steps. A driver whose own output
is above 256 ps takes the next larger cell of its family and flavour until
it meets it. Where the driver meets it and the loads do not, a BUFx4f goes
halfway between the driver and those loads. Only the new and resized cells
move in legalization, and the nets on them are routed again::

    eco: 42 pins above 256.0 ps, 5 of them above the limit of 320.0 ps
    eco: 5 drivers resized
    eco: 22 buffers inserted on long wires
    eco: 53 nets changed, 31 of them routed before
    eco: after the route 3 pins above 256.0 ps, 0 of them above the limit of 320.0 ps

The halfway point of six nets lay over a partition of the lower row, where
the top has no rows, and legalization moved those buffers up to 51 um, into
the output strip or next to the load. The worst pin after the route is the
input of one of them (298.8 ps). A point on the net's route would serve
better than the halfway point and is not implemented.

The figures before and after are given in the following table. Before is
the clean run of commit 1d29038, after the sign-off run of the top rebuilt
from commit 00eb8d1.

=============================== ======================= =======================
Figure                          1d29038                 00eb8d1
=============================== ======================= =======================
Pins over 320 ps at SS          3, worst 382.7 ps       0
Pins over 256 ps at SS (flow)   42                      3, worst 298.8 ps
Top setup at SS (flow, 6_final) +40.7 ps                +30.1 ps
Top hold at FF (flow, 6_final)  +4.6 ps                 +4.6 ps
Top setup at SS (sign-off)      +35.4 ps                +30.1 ps
Top hold at FF (sign-off)       +4.6 ps                 +4.6 ps
Top sign-off                    27 pass, FAIL           29 pass, FAIL
=============================== ======================= =======================

The sign-off run of the top on the rebuilt database (``signoff run
signoff/treherne_bf.toml -j 7``) passed every check but electrical, which
failed only because its two pending rows for slew no longer had anything
under them::

    FAIL  electrical   13 of 15 items passed, 335 s
            fail pending/slew/*/SS: nothing fails under the pending row treherne_bf:electrical:slew/*/SS: remove the row
            fail pending/slew/*/TT: nothing fails under the pending row treherne_bf:electrical:slew/*/TT: remove the row
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL treherne_bf (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The rows are removed, which leaves ``signoff/pending`` empty, and
``runs/signoff.csv`` holds this run's figures. This run used a build folder
that was brought forward stage by stage, not a clean checkout, so it does
not count as the sign-off of the design.

The same run's ``scan-shift-test`` had failed on the fault case that cuts
the top's chain 1, which was rewritten before this run. Its rerun caught
that case, and then found that the case that skips a ``tref_clk`` flop in
chain 4 changed nothing: it looked for a flop driving the next flop's scan
input directly, and in the rebuilt top a buffer stands between them. The
case now walks the chain from ``scan_in[4]`` through buffers, and the
shift simulation fails on it as it must::

    scan input of capture$_SDFF_PN0_ moved past u_strobe_capture.tref_rst_n_sync$_DFF_P_
    chain 4      4 flops   5528 bits checked   5397 errors
    FAIL scan shift through every chain
