=====================================
Partition at 52% of its core
=====================================

1 Cause
=======

The signed-off partition of commit 00eb8d1 was routed at 50.4% against the
specification's 52%, and the routed floorplan check passed it because its
band on a routed database was 3 points each way. The core had been sized
from an estimate: scan growth per flop, then 15% for repair, clock tree and
hold buffers, and 1% for taps. The partition die (10,440.8 um2) was also
over the 10,300 um2 that the outline now allows, and its aspect left the
2:1 top a west strip of 26.8 um against the 20 um that its logic needs.

The band is now 1 point each way. Run on the signed-off database, the
check fails as it should::

    FAIL utilization 50.4% (routed, target 52.0%)
         50.4% lies outside 51.0% to 53.0%
    RESULT FAIL (1 checks)

2 Fix
=====

The growth was measured on the signed-off routed database against the
synthesized netlist: 2,756.9 um2 of synthesized cells became 3,351.0 um2 of
cells and taps (1.2155), beside 1,685.4 um2 of SRAMs. The core is now that
growth times the synthesized area, plus the SRAMs, over 0.52. Its height is
the row count nearest an aspect of 1.04 at which the codebook SRAM keeps
its pins on the M4 tracks (every eighth row), and the width follows from
the area. The floorplan report of the run reads::

    synthesized cell area            2756.9 um2
    cell area after growth           3351.0 um2
    macro area                       1685.4 um2
    core area                        9684.8 um2
    core                             96.424 x 100.440 um
    die                              98.584 x 102.600 um

At global route the partition had no overflow and setup +89.5 ps at SS
before repair. The hold repair at global route then put three more hold
buffers on ``bc_data[70]``, whose chain from the tree stage then held five
BUFx2 cells between the pin and its input register, and setup closed at
-60.5 ps on that one endpoint. Routed and extracted, the same path read
-59.7 ps at SS, while its hold at FF had 158.2 ps to spare::

    Startpoint: bc_data[70] (input port clocked by clk)
    Endpoint: data_p0[70]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    ...
           158.2   slack (MET)        (min, fast)

A new routed ECO stage of the partition (``5_3_eco``, flow script
``eco_partition.tcl``) reads the routed stage's extraction, repairs setup
and then hold at the tree stage's 10 ps margin, legalizes only the changed
cells and routes again every net whose pins or cells changed. On this run
it swapped two cells of the chain to a faster threshold::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -59.712 | ... | data_p0\[70\]$_DFF_P_/D
    final |       0 |       2 |        0 |      0 |     0 |    +0.0% |   18.559 | ... | data_p0\[70\]$_DFF_P_/D
    eco: 0 cells added, 0 removed, 4 nets changed, 0 of them routed before

3 Results
=========

The figures before and after are given in the following table. "Before"
is the signed-off partition of commit 00eb8d1, "after" the partition of
commit 42ee914 built by make.

================================ ================= =================
Figure                           Before            After
================================ ================= =================
Core                             97.50 x 102.60 um 96.42 x 100.44 um
Die                              99.66 x 104.76 um 98.58 x 102.60 um
Die area (at most 10,300 um2)    10,440.8 um2      10,114.7 um2
Routed utilization (52% +-1)     50.4%             52.1%
Cells (without taps)             23,821            23,946
Setup at SS, flow, extracted     +50.1 ps          +20.3 ps
Hold at FF, flow, extracted      +15.3 ps          +11.6 ps
Global route overflow            0                 0
Router violations                0                 0
================================ ================= =================

The top's outline follows from the partition: 462.24 x 231.12 um
(106,833 um2 against at most 108,500), with a west strip of 22.9 um. The
west strip is wider than its 20 um because the die's height is on the
2.16 um grid of the partition rows and the width is twice the height.

4 Sign-off
==========

The sign-off command ran on this partition (``signoff run
signoff/bf_subarray.toml -j 3``, beside other runs, so its check times are
long). It passed 27 checks, the die-area goal among them, and failed two::

    FAIL  electrical   7 of 13 items passed, 4797 s
            fail slew/func/SS: 20 pins over; worst u_matrix/_11007_/B 0.3403 ns (at most 0.32), u_matrix/_11005_/B 0.3402 ns (at most 0.32)
    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       15 of 18 items passed, 0 s
            fail die_area_um2: 10115, recorded as 10441 (within 209)
    SIGNOFF FAIL bf_subarray (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The record now holds the figures of this run (``runs/signoff.csv``).
Setup was +24.9 ps at SS and hold +10.8 ps at FF. The slew misses are on
nets of the matrix, which the placement repair had sized for the
estimated wires. The partition's ECO stage now repairs slew on the routed
extraction, to 20% under the limit, before it repairs setup and hold
(commit deb4653). Rebuilt from the routed stage, the ECO inserted 3
buffers and resized one cell, and its detailed route of the 12 changed
nets started from 2,119 markers and ended with none after about 80
minutes on three and then eight cores::

    eco: 3 cells added, 0 removed, 12 nets changed, 9 of them routed before
    corner     setup (ps)     TNS (ps)    hold (ps)
    slow             69.5          0.0         38.1
    fast            287.6          0.0         10.8

The sign-off command's electrical group alone then passed on that
partition, with the worst slew at 251.9 ps at SS, and the routed
utilization stays at 52.1%::

    PASS  electrical   13 of 13 items passed, 102 s
          slew/func/SS: 0 pins over; worst u_matrix/place841/A 0.2519 ns (at most 0.32)

The slack, corners and routing groups passed too, with setup +77.4 ps
and hold +9.4 ps, and no router marker. The goals group was asked for
without the size group that measures the die, so it had no figure and
failed; that says nothing of the die::

    PASS  slack        36 of 36 items passed, 118 s
    PASS  routing      6 of 6 items passed, 230 s
    figures: wire_length_um=1.1083e+05 period_ns=0.941 setup_slack_ns=0.077412 hold_slack_ns=0.009443

The full sign-off run of this partition has not run.

5 Not checked here
==================

The hold buffers that the tree stage put on ``bc_data[70]`` were not
needed once the tree was built. Why the hold repair at the tree and at
global route saw a miss on that path was not found.
