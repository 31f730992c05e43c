==========================================
make signoff from a clean checkout
==========================================

``make signoff THREADS=8 JOBS=7`` ran on a clean checkout of commit 1d29038
with an empty ``build/``. It rebuilt the partition and the top to GDS, ran
``signoff`` on both levels and then the project's own checks. It followed
three changes at the top, each from a figure of the run of commit 1e7b8a9.

Static drop on VSS was 2.2% against 2%, at the spine's south edge in the
first column, while VDD read 0.6%. The top's M5 VSS straps above the
partitions' broadcast pins ended 0.54 um short of the spine's outer VSS
rails, because the partition grid's halo of 1.08 um reached those rails.
The halo on the spine edge is now half of that.

Flat timing put 58 clock sinks above 595 ps (605.0 ps at the first output
stage of subarrays 0 and 4), because the zone heads are balanced on
placement estimates, which were 45 ps short on the wires out to the strips.
The ECO stage now takes head delay buffers out of any zone whose latest
register lies above 585 ps on the routed extraction::

    eco: zone clock_zone_column_0_south    606.6 to 608.8 ps, 26.0 ps of head delay taken out
    eco: zone clock_zone_column_1_south    586.4 to 593.5 ps, 25.5 ps of head delay taken out
    eco: zone clock_zone_column_3_south    578.8 to 588.6 ps, 26.3 ps of head delay taken out

The flat script timed the ports at FF against the SS latency of 595 ps. It
now scales that latency by this tree's FF to SS ratio (354.0 ps).

The figures before and after are given in the following table.

=============================== ======================= =======================
Figure                          1e7b8a9                 1d29038
=============================== ======================= =======================
IR drop, worst rail             VSS 2.15% (no part.)    1.26% (with partitions)
Flat insertion, SS              605.0 ps                592.3 ps
Flat skew, SS                   81.1 ps                 63.1 ps
Flat hold, FF                   -10.1 ps                +4.6 ps
Top setup at SS (sign-off)      +33.7 ps                +35.4 ps
Top hold at FF (sign-off)       +5.1 ps                 +4.6 ps
Slew over 320 ps at SS          2 pins, 328.4 ps        3 pins, 382.7 ps
Top sign-off                    26 pass, FAIL           27 pass, FAIL
=============================== ======================= =======================

The partition's run gave SIGNOFF PASS (28 checks). The top's ended::

    FAIL  electrical   9 of 13 items passed, 310 s
            fail slew/func/SS: 3 pins over; worst out_data[178]$_SDFF_PP0_/D 0.3827 ns (at most 0.32)
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 220.02, recorded as 14.854 (within 0.297)
    SIGNOFF FAIL treherne_bf (not signed off): 27 passed; failed: ir, electrical, record

The ir failure is its pending row, which no longer failed; the row is
removed. The record held the power of the earlier run without the
partitions and now holds this run's figures. The slew misses are open. The
routed repair at a 20% slew margin runs on the routed stage's SPEF, and the
output register pins slowed again in the ECO's own reroute. They are other
pins than in the run before, and slower, which was not explained.

Of the own checks, ``scan-shift-test`` failed: the fault case that cuts the
top's first segment of chain 1 looked for that segment at the head of the
chain, and in the rebuilt top the chain begins with a partition. The case
was rewritten to walk the chain through the partitions. Flat timing, scan
shift, four-state, floorplan and spare checks passed.
