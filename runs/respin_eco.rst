=====================================
B stepping, metal-only ECO stages
=====================================

The B stepping is built by three ECO stages on the base revision's final
databases (the top rebuilt at commit 00eb8d1, read from a copy of its
products): the
saturation flag in the partition, the commit rule on the base top, and the
saturation flags on that top with the B partition in every copy. Each stage
takes spares by cluster, kind and master, cuts their tie connections,
connects them on M2 and above, routes the touched nets and writes the
database, DEF, netlist and SPEF. The figures below come from the
development run. Its steps were started one by one while the scripts were
being fixed, so the products do not all come from one commit: the
partition was routed with the scripts of commit 9e68aeb, the commit-rule
top was routed with those of 372c336 (before the pin-end keep-out of
section 2), and the B top was routed with those of 9e68aeb on that
commit-rule top. No ``make`` run of the respin targets has been made from
one commit.

1 Routing the touched nets alone
=================================

The first stage routed the whole partition again, as the base's timing and
slew ECO stages do. Pin access alone took 15 minutes on one core, and the
router then stopped::

    [INFO DRT-0267] cpu time = 00:21:30, elapsed time = 00:15:26, memory = 1429.61 (MB)
    [ERROR DRT-1231] Pin u_matrix/beam_p1\[0\]$_DFF_P_/SE does not have access point

The route step now runs on the edited database with every other signal net
made special for the route, its shapes copied into special wires and its
own wire detached, so that the router treats it as an obstacle and cannot
move it. The wires go back after the route, because the router clears the
wires of every net that it writes back (the first try lost all 23,563).
The access points that the base route stored are cleared first, since the
router crashed writing its own over them. Pin access then covers the pins
of the touched nets only (4 s), and the partition's four nets routed in
about 4 minutes with no violation::

    eco: 23574 nets held with 386048 shapes (19 s)
    eco: 100 pin ends kept clear (23 s)
    eco: detailed route done (319 s)
    [INFO DRT-0199]   Number of violations = 0.

The top's 45 nets of the commit rule took 18 minutes, with cores 13 and 14.

2 M1 kept as in the base
========================

The first partition GDS failed the base-layer XOR on M1 with two polygons
of 0.018 by 0.011 um (0.0004 um2)::

    FAIL  layer 19/0 M1              742523         742524        0.000396             2

A V1 via's M1 enclosure (0.018 by 0.022 um) can stand out of the end of a
cell pin. One such via of the cut tie net had gone with its route, and the
new route put one at the end of another spare pin. Two changes cured it.
The route keeps new pin vias inside the pins, by the router's via-in-pin
rule on M1 and by M1 boxes of a scratch special net just beyond both ends
of every pin on a touched net (the rule alone still left one via out). The
M1 enclosure of every pin via that the touched nets had in the start
database is put back on the net that now owns that pin, as an M1 segment
of the layer's width. Written as a rectangle, the same patch stopped the
extractor on an assertion. After both changes the partition passes::

    XOR PASS: 20 base layers identical (196 s)

3 Results
=========

The gate counts of each change are given in the following table. Every
taken cell was a spare whose inputs were all on tie cells, and the rewired
cells had only an input moved to another net.

=================== ========= ============ ================== ===============
Change              Level     Spares taken Cells rewired      Limit
=================== ========= ============ ================== ===============
Commit rule         top       16           3                  30
Saturation flag     partition 2            0                  30, with the top
Saturation flag     top       27           8                  28
=================== ========= ============ ================== ===============

The commit rule takes 12 XNOR2 and four AND4 of the compare cluster. The
equality qualifies the held sample where synthesis had folded the AND of
the commit-pending flag and the held sample into its three loads (the
flag's own update, the commit clock gate and the broadcast commit), so the
three gates take it in place of the held sample. The partition's flag
takes one spare inverter ahead of the ``spare_out[0]`` flop. At the top
each flag takes a spare flop of the status cluster with an AND2 and a
NOR2, or an AO21 and a NAND2 with joined inputs, and one inverter and two
AND2 form the keep term from the core reset, the read clear of the error
word and the partitions' reset.

The checks of the respin gave the following results on these databases.

=============================== ================ ================ ================
Check                           Partition B      Top, commit rule Top B
=============================== ================ ================ ================
Cells added, removed, moved     0                0                0
Clock tree (nets, pins)         321, 3124, same  577, 3975, same  577, 3975, same
Base-layer XOR                  20 layers pass   M1 fails (14)    M1 fails (27)
Setup at SS (flow, SPEF)        +50.1 ps         +30.1 ps         +30.1 ps
Hold at SS, FF (flow, SPEF)     +33.3, +15.3 ps  +18.4, +4.6 ps   +18.4, +4.6 ps
Worst ECO net setup at SS       +582.8 ps        +348.7 ps        +52.1 ps
Worst ECO net hold at FF        +57.2 ps         +40.2 ps         +38.1 ps
=============================== ================ ================ ================

The worst ECO net of the B top is the inverted core reset (``net3048``),
which the keep term taps and whose worst path is an existing one. Of the
new nets, the keep term's path is the worst at +210.2 ps. The base gives
the same setup and hold at both levels (partition +50.1 ps
and +15.3 ps at FF, top +30.1 ps and +4.6 ps), so neither change reaches
the worst paths.

4 Failed or unchecked
=====================

The commit-rule top fails the base-layer XOR on M1, because it was routed
before the pin-end keep-out of section 2 existed::

    FAIL layer 19/0 M1            15106664       15106894        0.002646            14

Every other base layer of it passes. The B top is built on that database,
so it keeps those differences, and it fails M1 with 13 polygons more,
although its own route had the keep-out and the enclosures put back::

    FAIL layer 19/0 M1            15106664       15107202        0.005220            27

Its partitions, which pass alone, are merged in its GDS, so the 13 come
from the top's own flag route or from reading the commit-rule top through
its DEF. They were not located in this run. Every other base layer of the
B top passes. Both tops must be built again, and the B top's M1 must pass
the XOR, before they are handed over.

The following were not run or not met in this run:

- No ``make`` run of the respin targets from one commit. The checks were
  started by hand with the commands of ``flow/respin.mk``. The products
  must be rebuilt by make on the final base.
- The partition's abstract and timing views in the respin folder come from
  the partition's previous route of the same change, whose database
  differed only in the routing of its four ECO nets. The B top was built
  with that abstract. They must be written again from the final partition.
- The sign-off command was not run on any B database, so equivalence with
  the patched RTL, DRC, LVS and antennas at sign-off are not checked here.
  The router reported no violation and no antenna violation on any stage.
- The flat timing of ``respin-timing`` passed the partition at SS and FF
  (setup +50.1 and +315.1 ps, hold +33.3 and +15.3 ps, no slew or
  capacitance violation, ECO nets +582.8 and +115.3 ps at SS) and the B
  top at SS (setup +30.1 ps, hold +18.4 ps, 79 ECO nets timed, worst setup
  +52.1 ps, worst hold +76.2 ps). At FF it failed the B top's hold at
  -234.0 ps with setup +7.8 ps. The script times the ports against the
  neighbours' latency of 595 ps at both corners, where the project's flat
  timing scales it to the FF arrival, so its FF port figures are wrong and
  the script must take that scaling before its FF result counts. The
  flow's own FF figures of the B top, with the same SPEF, are setup
  +216.0 ps and hold +4.6 ps. The project's flat timing on the respin
  folder gave the B top at SS::

      ports slow: neighbours' latency 595.0 ps, mean arrival here 559.8 ps
      PASS setup worst slack 30.1 ps at slow
      PASS hold worst slack 18.4 ps at slow

  and at FF::

      ports fast: neighbours' latency 354.0 ps, mean arrival here 333.1 ps
      PASS setup worst slack 204.9 ps at fast
      PASS hold worst slack 4.6 ps at fast

  Its clock checks at FF had not ended when this record was written.
- The SPEF of each stage comes from the final session, which reads the
  database with the M1 patches. Its timing is the flow's, at SS and FF
  with both corners loaded. The flat timing of ``respin-timing`` reads the
  netlists and SPEF one corner at a time.
- The spare inverter of the partition drives its net at 258.7 ps at SS,
  under the 320 ps limit but above the routed margin of 256 ps that the
  flow's slew repair aims for. No repair is allowed on a metal-only change.
- The fault cases were run on the partition only, with these results::

      caught respin_cell_moved.tcl: FAIL no cell added or moved (186758 cells; 0 added, 0 removed, 0 resized, 1 moved)
      caught respin_clock_sink.tcl: FAIL clock tree unchanged (321 nets, 3124 pins)
      caught respin_spares_over.tcl: FAIL fault case: 33 spare cells taken, at most 30, 0 cells rewired
      FAIL layer 19/0 M1              742523         742541        0.000144             2

  The cases are a spare gate moved by a
  site, a spare flop moved to another leaf clock net, 31 more spare gates
  taken, and an M1 box added to the GDS. Each failed where it says.

5 M1 of the tops, and the B partition on the final base
=======================================================

The seven M1 polygons that the commit-rule top still had with the pin-end
keep-out (0.0013 um2) were located by an M1 XOR of the two GDS files and a
query of the routed wires there. All were respin-only slivers of 0.018 um
width, 0.004 to 0.011 um tall, at new V1 vias. Five stood on the tie nets
of the compare cluster, which the stage routes again after their loads are
cut, and two on flop pins of ``cp_offset`` and ``sample_count``::

    respin (19.593, 107.78) spare_c04_tie_low_2_net VIA VIA12 [19.584, 107.764, 19.602, 107.786]
    base M1 there:   (19.57,107.757; ... 19.584,107.775; 19.62,107.775; 19.62,107.757)

Each via stood across a flat pin bar of 0.018 um, which its 0.022 um tall
enclosure overhangs whatever its place, where the old keep-out boxes sat
only beyond the ends of the bars. The keep-out now rings the whole M1
outline of every pin on a touched net (commit dea2ffc), so a new pin via
lies on an upright bar or reaches the pin on M2. The M1 patch step also
skips an enclosure that the route rebuilt as the same via (56 of 206 on
the commit-rule top). ``make respin-xor`` and ``make respin-checks`` on the
00eb8d1 databases then gave::

    == bf_subarray   XOR PASS: 20 base layers identical (40 s)
    == commit_rule   PASS layer 19/0 M1  15106664  15106888  0.000000  0
    == treherne_bf   PASS layer 19/0 M1  15106664  15107196  0.000000  0
    PASS commit rule: 16 spare cells taken, at most 30, 3 cells rewired
    PASS saturation flag, top: 27 spare cells taken, at most 28, 8 cells rewired

The respin timing script read the B top's FF hold as -234.1 ps, because it
timed the ports against the neighbours' 595 ps at FF too. It now scales
that latency by the tree's mean arrival, as the base's flat timing does,
and reads +4.6 ps at FF with 79 ECO nets timed (worst hold +31.0 ps).

An attempt to make the route land on the base's own V1 vias (V1 keep-out
boxes over each pin but for the base via's cut) failed: the router's access
points did not include the base spots, and 11 V1 shorts against the boxes
stayed to the last iteration. It was taken out again.

The partition stage then ran on the base partition of the clean run of
f00aa52 (section 6 of the record "Sign-off steps from a clean checkout,
f00aa52"), and the B sign-off configuration ran on it in full::

    FAIL  frozen       6 of 7 items passed, 240 s
            fail layer/M1: 4 changes: net1370 (wire new at 21.033 1.933), saturation_event (VIA12 new at 55.431 97.425), saturation_event_n (VIA12 new at 55.539 97.317), spare_c00_tie_low_1_net (VIA12 new at 53.703 98.469)
    FAIL  routing      5 of 6 items passed, 1105 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: saturation_event_n and u_allpass.g_rail[0].u_rail/_1357_ at 41.499 97.139 um
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL bf_subarray_b (not signed off): 27 passed; failed: frozen, routing, record

Equivalence with the patched RTL resynthesized, the RTL check, gate
simulation, bench, coverage, mutants, DRC, LVS, timing (setup +74.1 ps,
hold +10.0 ps) and IR drop pass. The base-layer XOR of this partition
passes on all 20 layers, and the change takes two spares with no cell
added or moved and the clock tree unchanged (322 nets, 3,122 pins).

The frozen check counts each new V1 via as a change of M1, also where its
enclosure lies inside the pin and the M1 of the GDS is unchanged, and a
spare's output pin can only be reached through a new via. That item stands
in ``signoff/pending`` as a fault of the command, with the XOR in its
place.

The corner-spacing marker was a true miss of the ECO route: the router
holds every other net as a special net, and did not report the rule
against it. OpenROAD's own ``drt::check_drc`` in a session of its own, on
the routed database with every net in place, finds it. The route step now
runs that check around each routed net, and when a marker lies on a routed
net it routes again from the edited database with the marker kept clear
(commit 00648d3, up to four attempts). On the B partition the marker moved
by one track on the second attempt and was gone on the third::

    eco: marker Corner Spacing on M3 at 41.490 97.138: saturation_event_n u_allpass.g_rail\[0\].u_rail/_1357_
    eco: attempt 2, markers of earlier attempts kept clear
    eco: marker Corner Spacing on M3 at 41.454 97.138: saturation_event_n u_allpass.g_rail\[0\].u_rail/_1357_
    eco: no marker on the routed nets in 3 checked boxes

The B configuration then ran in full with ``--record``::

    PASS  routing      6 of 6 items passed, 412 s
    FAIL  frozen       6 of 7 items passed, 144 s
    SIGNOFF FAIL bf_subarray_b (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

Setup is +74.1 ps at SS and hold +10.0 ps at FF. That partition was built
with the route script of commit 00648d3 but for its attempt limit, which
was three and did not bind. With the ``tool:`` row for frozen the
verdict is open, not passed. No B top was built on that base at that
point.

6 The commit-rule top on the clean top of f00aa52
==================================================

The commit-rule stage ran for the first time on a top of the new outline,
the routed top of the clean run of f00aa52 (resumed at 57ca160), with the
B partition of section 5 beside it. That top carries the earlier spare
mix of 328 cells, so the top's spare settings of 57ca160 were put back in
the working copy for this run only. The stage did not finish.

The edit first stopped because repair had split the held sample's net
with a buffer, so the commit-beat gates sat on two copies of it::

    eco: commit beat at _6565_/A1 (_3078_)
    eco: commit beat at _6570_/A1 (net2373)
    Error: 6_0_edit.tcl, 63 eco: the commit beat's gates take the held sample from different nets

Both copies carry the register's polarity, so the equality now takes the
first (commit e850f2e), and the edit took its 16 spares in cluster
``spare_c04``, 4.7 um from the scheduler's median, and touched 46 nets.

The route then left corner-spacing markers (0.020 um on M2 and M3) between
routed and held nets, all in the crowded cluster by the scheduler, and no
version of the route cleared them within its attempts. Each attempt takes
about 10 minutes on this top, most of it the check.

================================ ============= ============= =============
Route of the touched nets        Attempt 1     Attempt 2     Attempt 3
================================ ============= ============= =============
Markers kept clear (e850f2e)     7 markers     3 markers     router left 3
                                                             of its own
Held neighbour joins the route   7 markers     3 markers     5 markers
Routed nets at twice the spacing 59 in router  not run       not run
================================ ============= ============= =============

With the markers kept clear, the keep-outs crowded the pin access of the
cluster, and the router itself ended its third attempt with 3 violations.
Routing each held neighbour at a marker together with the touched nets
moved the markers to new neighbours. A non-default rule of twice the
layer's spacing on the routed nets did not route at all near the pins.
The second and third variants were not committed. The router applies the
corner-spacing rule between its own wires only, so the held wires need a
form that it checks, or the ECO's wires a path that avoids the cluster's
pin rows.

The stage of commit e850f2e then ran on the top of the clean run of
77ba4c8, whose spare mix matches the settings. It took the same cluster,
4.9 um from the scheduler's median, and the same 16 spares and 46 nets.
Its first route attempt did not converge in the router itself: after 46
of its 64 iterations, 83 minutes on two cores beside the top's sign-off,
it still held 3 to 7 shorts on M2, and it was stopped::

    Viol/Layer          M2
    Short                3

The router's log gives no place for the shorts, and the run was stopped
before it wrote its report, so their places were not read. The likely
cause, not yet checked, is that a new wire must reach a spare's pin
through M2 tracks that held wires of the base already fill, since in the
base those pins are open or tied and the base route used the tracks above
them freely. If so, the cluster's pins need M2 access kept free in the
base route, or the held nets that cross them routed again with the
touched nets. This stage is open, and no B top has been built on a top of
the new outline.

7 The commit-rule route traced on the top of 77ba4c8
======================================================

The stopped attempt of section 6 was run again from its edited database
with the route's iterations bounded at eight, so that the router wrote its
report. The three shorts it could not clear lie on one M2 track, between
the tie net ``spare_c04_tie_low_7_net`` and the held net ``net2372``::

    violation type: Short
        srcs: net:net2372 net:spare_c04_tie_low_7_net
        bbox = (14.4310, 81.9180) - (14.6390, 81.9360) on Layer M2

The tie net had given the four inputs of one AND4 to the change and kept
the inputs of four NAND3 spares. The edit rerouted it whole, like every
touched net. Its base route reached the NAND3 pins by V1 vias on the track
at y = 81.891 um, whose M1 enclosures stand out of the lower end of the
pins. The route's via-in-pin rule refuses such vias, so the only track
left over those pins was the one above, which the held ``net2372`` fills.
Dropping the via-in-pin rule and leaving the base's via spots open in the
M1 ring made it worse (65 violations after eight iterations), because the
router then placed pin vias against the ring everywhere.

The route now changes three things (the first two in ``flow/eco_route.py``):

- A touched net that only lost pins, such as a tie net, gets its base wire
  back less the vias on the lost pins and the wire that led to them alone,
  and is held. A wire that would still touch a lost pin, or no longer join
  every kept pin, is routed again whole instead. Five of the six such nets
  of the commit rule were cut back this way.
- The base's tie trunks and passing nets filled every M2 track over some
  spare pins (the AND4 that ends the equality had one free track for five
  pins). A held net whose M2 wire crosses a pin that joins a new net, and
  that stays within 25 um of those pins, is routed again whole with the
  touched nets (22 nets here). The clock tree's nets and the one longer
  net (the scan enable) stay held.
- The check after the route now covers the routed shapes in runs of 20 um
  tiles, since a box around a net that spans the die took minutes.

The names of every net whose wire changed go to ``6_0_route.nets``, from
which the M1 step puts back the base's via enclosures.

With these, the router itself ended with no violation. The check then
found corner-spacing and end-of-line markers between routed and held
wires, which the router does not see against the held wires. Kept clear
attempt by attempt, they fell as follows:

==================================== ===== ===== ===== ===== ===== =====
Markers after each attempt            1     2     3     4     5     6
==================================== ===== ===== ===== ===== ===== =====
Every crossing net routed again       14    10    5     8
Crossing nets within 25 um            10    10    3     1
Same, standing markers' nets joined   10    10    10    4     3     2
==================================== ===== ===== ===== ===== ===== =====

The last marker of the second row stood at the same place in every
attempt (``_0537_`` and ``_1569_`` on M2 at 17.596, 82.512 um), since a pin
access fixes the routed wire there, and a check of the base at that place
found nothing. In the third row a marker that stands again where an
earlier one stood brings the held nets in it into the route, and the
stage allows six attempts. That moved the markers on to new neighbours
(``_0535_``, ``_2976_`` and a clock net beside ``_0537_``) and did not
converge either. The committed stage is that of the third row, and it
fails::

    eco: marker Corner Spacing on M2 at 17.555 82.440: _0535_ _1569_ (737 s)
    eco: marker Corner Spacing on M2 at 17.555 82.404: _1569_ _2976_ (737 s)
    eco: 2 markers on routed nets after 6 attempts

Each attempt takes 9 to 12 minutes on two cores. The cause that remains
is the router's blindness to corner spacing and end of line against the
held wires, which are special wires during the route. Holding them as
ordinary nets with fixed wires instead was tried once and did not route:
the router then needs an access point inside every pin of the block, and
stopped on pins without one (DRT-1231 on clock buffers and hold buffers),
as did a repair pass with every net ordinary. What is left to try is a
base whose spare clusters keep their M2 tracks free (tie trunks routed
away from the spares' pins), which needs a new base run, or a check that
moves a standing routed wire by hand.

These runs used the base of the clean run of 77ba4c8 (the commit-rule
stage on it, in a build of its own). The B partition, routed by the
committed script on the same base, gave no marker at its third attempt
(one crossing net, ``_0791_``, routed again), and its GDS passes the XOR::

    XOR PASS: 20 base layers identical (52 s)

The command's frozen check of that partition now lists 7 changes of M1
where it listed 4 (the ``tool:`` row of the pending list), the new ones
being the pin vias of the crossing net and the base enclosures put back
on it. Its other frozen items (placement, base layers, clock tree, ports,
pins, outline) pass with 0 changes. The command's other checks were not
run on this partition.

8 Facing line ends, and enclosures on the right pin (top of 004b604)
=====================================================================

The route of section 7 was run on the clean base of commit 004b604 (run
record "Sign-off steps from a clean checkout, 004b604"), in a build of its
own with the router on four threads. The router ended clean, and the
check found three corner-spacing markers::

    eco: marker Corner Spacing on M2 at 14.360 84.870: _0014_ _0538_
    eco: marker Corner Spacing on M2 at 17.555 82.404: _1569_ _2976_
    eco: marker Corner Spacing on M3 at 16.254 82.829: _2549_ spare_c04_tie_low_4_net

Each is a routed line end and a held line end on neighbouring tracks,
18 nm apart across the tracks and 2 to 17 nm apart along them. The check
measures both distances against the layer's corner spacing of 0.02 um, so
any two facing ends on neighbouring tracks that are less than 20 nm apart
along the track break it, and the router does not see the rule against
the held (special) wires. One of the routed ends was the router's own
patch of 5 nm beside a pin via. Kept clear, the second attempt put a new
marker beside the first (``_1593_`` against a tie net), as in section 7.

The route now draws each such routed end on along its track until it
overlaps the held end by 9 nm, so that the two run side by side at the
track spacing, and then checks again. The extension is a segment of the
layer's width without end extension. A scratch copy of the first
attempt's database, checked over the cluster before and after the three
extensions, gave three markers before and none after.

The B partition's route on the same base also gave two such markers and
was cleared the same way. Its sign-off then failed the routing check on a
short in M1::

    fail shorts: 1 shorts: _0791_ to _1281_ on M1 at 55.701 97.394 um

The M1 step had put a base via enclosure of the rerouted net ``_0791_``
back on ``_1281_``. It found the pin under the enclosure by the pins'
bounding boxes, and the boxes of the A, B and Y pins of that NOR2 overlap,
so the last pin won. The step now takes the pin whose M1 shape holds the
enclosure, prefers the net that had the via where two do, and checks the
20 um tiles around every enclosure put back. That check, run with the old
assignment on the same routed database, fails with the short and a
minimum-area marker, and passes with the new one.

The B top then routed clean at its second attempt (end-of-line markers of
``net2406`` against held wires at the first), but the respin's flat timing
failed on slew at SS::

    spare_c05_and2_1/B                    320.0  616.9 -296.9 (VIOLATED)

The saturation flags are kept only while the partitions are out of reset,
and the stage had wired the flag gate in the status cluster (west strip)
to the partitions' reset at its root in the middle of the die, 268 um of
unbuffered wire. Two further runs placed the tap differently:

- On the copy of the reset that drives all eight ``rst_n`` pins, from the
  pin nearest the gate: the branch loaded that net, and seven pins were
  over the limit (the gate at 481.5 ps, the far partitions' reset hold
  buffers at up to 454.5 ps).
- Through a free spare buffer of the spine cluster beside the nearest
  ``rst_n`` pin (4.8 um from it), which then drives the gate: the gate was
  clean, but the reset net itself, routed again whole because it gained a
  pin, went from M6 and M4 (111 and 170 um) to M4 alone (322 um), and the
  hold buffers behind ``rst_n`` of partitions 3 and 7 read 329.0 and
  328.5 ps (285 ps in the base).

The buffer takes the saturation flag's change to 30 spare cells, the limit
(2 in the partition, 28 at the top). The route now keeps the start wire of
a long net that only gains pins, routes the gained pins on a scratch net
to the nearest kept pin (the held wire on that pin is left out for the
route), and joins the scratch wire to the net after the route. On the same
edited database the reset net kept its base wire and took 12 new shapes
to the buffer.

The results are given in the following table. The last column is the
committed state (0e6256d), whose respin checks all pass: 16 spare cells for
the commit rule and 2 + 28 for the saturation flag, no cell added or
moved, the clock tree unchanged, and the XOR of 20 of 20 layers identical
at all three layouts::

    PASS saturation flag, top: 28 spare cells taken, at most 28, 8 cells rewired
    XOR PASS: 20 base layers identical (114 s)
    PASS eco_nets 81 timed, worst setup 13.9 ps, worst hold 75.6 ps at slow

=============================== ========================== ==========================
Stage on the base of 004b604    Before                     After (0e6256d)
=============================== ========================== ==========================
Commit rule, top                3 markers at attempt 1, a  clean at attempt 1, ends
                                new one at attempt 2       drawn on
B partition                     1 marker at attempt 1,     clean at attempt 1, 2 ends
                                clean at attempt 3         drawn on
B partition sign-off, routing   short on M1                6 of 6 pass
B partition sign-off            FAIL, routing              OPEN, 29 pass, frozen
                                                           M1 item (``tool:``)
B top, slew at SS (flat)        616.9 ps at the flag gate  no pin over 320 ps
B top flat setup, SS            +13.9 ps                   +13.9 ps (base +15.7 ps)
B top flat hold, SS and FF      +31.0 and +10.4 ps         +31.0 and +10.4 ps
=============================== ========================== ==========================

The B top's one full sign-off run, on the databases of 0e6256d, gave::

    OPEN  frozen       6 of 7 items passed, 166 s
            fail layer/M1: 115 changes: _0000_ (VIA12 new at 7.425 89.145), ...
    PASS  slack        30 of 30 items passed, 223 s
    PASS  drc          3 of 3 items passed, 2658 s
    OPEN  levels       0 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for treherne_bf_b: run once with --record, and commit it
    SIGNOFF FAIL treherne_bf_b (not signed off): 28 passed; failed: record; open: frozen, levels

The record row was then written by a run of the bench, size, slack, power,
placement, routing and constraint checks with ``--record`` on the same
databases. A second full run on the same databases then gave::

    SIGNOFF OPEN treherne_bf_b (not signed off): 29 passed; open: frozen, levels

Release bars were not run.
The B partition gave SIGNOFF OPEN (29 passed, frozen open), and the
commit-rule top alone passed its equivalence run (6 of 6) with frozen
open (58 M1 changes). Every frozen item other than M1 (placement, base
layers, clock tree, ports, pins, outline) passed with 0 changes at all
three.
