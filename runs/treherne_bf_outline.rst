==============================================
Top around the 52% partition
==============================================

1 Design
========

The top was rebuilt by make at commit ad11ea2 around the partition at 52%
of its core (``runs/bf_subarray_utilization.rst``), with three changes of
the flow that came together in this run: the planned long wires
(``runs/treherne_bf_long_wires.rst``), the grid with one partition grid
for each orientation (``runs/treherne_bf_spine_straps.rst``) and the
abstract with the pin stubs moved into their pins. It ran at THREADS=8 in
a build folder of its own, with the partition's database, abstract and
views of commit 42ee914 copied in and found to be byte-identical to those
that make wrote again there.

2 Runs before it
================

A first top around the new partition, built at commit 42ee914 without the
three changes, detailed-routed with 8 router markers that its timing ECO
did not clear, all at ``spare_in[2]`` of the four upper copies::

    violation type: Lef58EolKeepOut
        srcs: net:g_spare\[0\].g_port\[2\].u_spare_in.q_n inst:u_subarray_0
        bbox = (38.6640, 123.2040) - (38.6640, 123.2510) on Layer M5

The partition's own wire leaves that pin on M5 within the pin's width, and
``write_abstract_lef`` lists it as an obstruction that overlaps the pin
(15.744 0.016 15.768 0.131 against the pin's 15.744 0 15.768 0.084). The
top's wire ends on the pin with the obstruction straight ahead, and the
checker reports the end-of-line keep-out at both of its sides. The
abstract stage now moves such a stub into the pin's port, which it did
for ``spare_in[2]`` alone. That top also ended its timing ECO with hold at
-0.6 ps at FF, so the slew ECO now repairs hold on the timing ECO's
extraction. The run was stopped in its slew ECO.

3 Results
=========

The floorplan report of the run reads::

    partition                   98.584 x 102.600 um
    die                        462.240 x 231.120 um
    column channel              11.576 um
    spine channel               11.880 um
    west strip                  22.896 um
    south strip                  8.640 um
    north strip                  5.400 um

The long-wire stage placed 696 repeaters on the 464 output hops and 960 on
the 192 spine nets. The stage figures of the flow, with both corners
loaded, are listed in the following table.

============ ============= ============= =========== ==============
Stage        Setup SS (ps) Hold FF (ps)  Router      Other
============ ============= ============= =========== ==============
4_2_cts      +7.6          +28.6         n/a
5_1_grt      -7.9          -8.0          n/a         overflow 0, 249.7 mm
5_2_route    +63.1         -11.2         0
5_3_eco      +66.1         +10.2         0           10 zone head buffers out
5_4_eco_slew +65.6         +12.6         0           0 pins over 320 ps
6_final      +65.6         +12.6         0
============ ============= ============= =========== ==============

The slew ECO found 87 pins above its 256 ps target and 7 above the limit
on the timing ECO's extraction, resized drivers, put 6 buffers on long
wires (one point moved off a partition) and, after its route, reported::

    eco: after the route 8 pins above 256.0 ps, 0 of them above the limit of 320.0 ps

All 85 M5 straps of each rail over the spine reach both outer rails
(``make check-straps-treherne_bf``)::

    PASS VSS straps joined to the outer rails: 85 M5 straps cross the spine (73 cut to it, 12 running through), pitch 5.400 um, 0 not joined to both
    RESULT PASS

The spare check and the routed floorplan check pass. The top's spares are
328 of 16,366 cells, 2.00%, at the edge of the 2% that the specification
asks, because the planned repeaters added cells to the top::

    PASS spare share 2.00% (328 spare cells, 62 flops, 36 ties, 16366 standard cells)
    PASS SLVT share 1.0% of 16366 cells (at most 32.0%)
    RESULT PASS

The figures of the top before and after are compared in the following
table. "Before" is the signed-off top of commit 00eb8d1.

================================== ================= =================
Figure                             Before            After
================================== ================= =================
Die                                470.88 x 235.44   462.24 x 231.12
Die area (at most 108,500 um2)     110,864 um2       106,833 um2
Setup at SS, flow, final           +30.1 ps          +65.6 ps
Hold at FF, flow, final            +4.6 ps           +12.6 ps
Pins above 320 ps / 256 ps, flow   0 / 3             0 / 8
Spine VSS straps not joined        18                0
Top's own cells, placed            n/a               8,171
Top's own cells, routed            15,161            16,374
================================== ================= =================

4 Flat timing
=============

``make flat-timing-treherne_bf`` read the block flat with every copy's
SPEF. Setup and hold pass, and the clock fails its insertion limit::

    PASS setup worst slack 65.6 ps at slow
    PASS hold worst slack 30.2 ps at slow
    clock slow: earliest 536.9 ps (g_spare[2].g_port[2].u_spare_in.u_flop/CLK), median 584.2 ps, latest 615.2 ps (u_subarray_4/u_delay_line.pair_sample[13]$_DFF_P_/CLK)
    FAIL insertion 615.2 ps against 595 ps
    PASS skew 78.4 ps against 100 ps
    FAIL band 4430 of 21123 sinks outside 495 to 595 ps

The top's tree stage aims the median of its registers at 585 ps and
balances the partitions' pins to the same median, and the routed ECO
takes head delay out only in the top's own zones. The 52% partition's
registers lie 183.1 to 245.8 ps from its clock pin, so its latest
registers end up about 20 ps past the limit, where the signed-off top's
latest sink was at 592.3 ps. The tree stage's median
now aims at 560 ps (commit cd2483f), which at the same spread puts the
latest sink about 590 ps. That change has not been run.

5 Not checked here
==================

The sign-off command did not run on this top, because the partition it
was built around failed its own sign-off on slew (20 pins of the matrix
over 320 ps at SS, worst 340.3 ps), and the partition's ECO stage that
repairs them changes the partition's abstract and views, so that the top
must be built again. Of the project's own checks, the flat timing, the
strap check, the spares and the routed floorplan ran on this top; the scan
shift simulation did not.
