=======================================================
Power-up strobe commit and new base, 93b4832 to a154b0c
=======================================================

1 Cause
=======

With both resets low from power-up, ``tref_strobe`` high, and the core
reset released at its minimum length before ``tref_clk`` had made two edges
with ``tref_rst_n`` low, the block made a commit with no slot strobe behind
it. The timing reference reset reached the arming and capture registers of
``bf_strobe_capture`` only through its two-stage synchronizer, whose stages
had no reset of their own. At the first two ``tref_clk`` edges of the reset
the capture register therefore loaded ``armed & tref_strobe`` from
power-up values. Where the synchronizer's output stage and ``armed`` had
started at 1, the capture register rose after the core had left its reset,
and the core took the rise as a strobe event. The guard of the scheduler
(stages and previous value reset to 1) covers only a level that is already
high when the core reset ends.

The bench's new power-up rounds, which open the run ``test=both_resets``,
show it on the RTL of 0cf69e7 with the model of the fix. The first round
starts at power-up, brings the timing reference flip-flops to the start
state through the pins (synchronizer output 1, armed 1, capture 0) and
asserts both resets with the strobe rising 8 core cycles ahead of the next
``tref_clk`` edge::

    ERROR test=both_resets cycle 156: COMMIT_STATUS, resets 8 cycles ahead: response 500004f1, expected result 0 data 0000
    ERROR test=both_resets cycle 160: COMMIT_COUNT, resets 8 cycles ahead: response 000104f2, expected result 0 data 0000
    ERROR test=both_resets cycle 164: SAMPLE_COUNT, resets 8 cycles ahead: response 006604f3, expected result 0 data 006a

The rounds were first a run of their own, ``test=power_up``, which failed
in the same way. With it the B stepping's bench had 13 runs, where the
sign-off command's design check allows 12, so the rounds moved into
``test=both_resets``, which now starts from power-up.

On the same RTL ``test=tref_reset`` fails as well, since the model now
drops a strobe first sampled at the first edge of a timing reference
reset.

2 Fix
=====

Commit 93b4832 clears both synchronizer stages, the arming register and
the capture register from the pin at the first ``tref_clk`` edge that
samples ``tref_rst_n`` low. The kit's scan flip-flops have no asynchronous
reset, so the clear is synchronous, and the release still comes through
both stages. No register of the domain acts on its power-up value once the
pin is low. The model, interface specification 9.2, the integration
guide's reset table, the design specification (sections 3 and 7) and row
21 of the design review follow. The SDC already bounds every path from the
reset pins by one period with no hold check, so only its comment changed.

The B stepping's patches were made again on the new base by a three-way
merge of each patched file, with two conflicts in the bench's test lists
resolved by hand. Applied to the new base they give exactly the merged
files. The patches of 0cf69e7 build the B stepping of release 1.1.

Commit 3cb0887 lists the new crossings. Before it, the crossings check on
the new top's floorplan database failed::

    fail unlisted/func: 3 crossings with no [[crossing]] entry: tref_rst_n (asynchronous) to u_strobe_capture.tref_rst_n_sync (tref_clk).

The second stage joined the reset entry. The clear of the arming and
capture registers does not have the structure of a synchronizer, so it is
listed with scheme ``other`` and its reason. The check then passed 8 of 8
items, and it prints that entry as not verified.

3 Checks of the fix
===================

The results of the checks that ran on the RTL are given in the following
table, on the RTL before the fix (0cf69e7 with the new bench and model)
and after it.

=============================================== ================== ==================
Check                                           Before             After
=============================================== ================== ==================
``test=both_resets``, power-up rounds           FAIL, first round  PASS
``test=tref_reset``                             FAIL               PASS
``test=core_reset``                             PASS               PASS
B stepping: tref_reset, both_resets,            not run            PASS
commit_rule
Four-state, strobe low                          PASS               PASS
Four-state, strobe high, ``tref_clk`` 4651 ps   PASS               PASS
late
=============================================== ================== ==================

The four-state run with the strobe high from power-up and the core reset
ended before the first ``tref_clk`` edge (8.72 ns) did not show unknown
outputs on either RTL. Before the fix the strobe synchronizer and the edge
detector held unknowns from 8.9 to 28.7 ns, and after it from 8.9 to
11.8 ns, before the first edge had cleared the capture register. In both
they stopped there, because Icarus takes the else branch of an ``if`` whose
condition is unknown. The check therefore does not catch the fault, and
the bench run does.

The fix moved the mutant check's draw at the top. Two of its new mutants
lie in ``bf_strobe_capture.sv`` (mutants 6 and 90), and the power-up
rounds caught both. Four later numbers moved by one (8, 91, 97 and 98 became 9,
92, 98 and 99), and the proof patches were renamed to match. The check
passed at both levels, and every mutant proof passed. The partition's draw
is unchanged.

4 Layout of the new base
========================

The partition's inputs did not change, so its stages were not run again:
its synthesis gave the same netlist, and it signed off with the figures of
release 1.1. The top was laid out again from synthesis by the flow of
93b4832 (``make signoff``, 8 threads). The stage figures are given in the
table below, with hold at FF after repair from the clock tree on.

=============== ======= ========= ========= ============
Stage           Seconds WNS (ps)  Hold (ps) Area (um2)
=============== ======= ========= ========= ============
3_place         81      -105.6    +8.7      82,487
4_1_scan        10      +34.9     +13.0     82,703
4_2_cts         103     +13.7     +13.9     83,237
5_1_grt         324     +3.6      +11.7     83,345
5_2_route       533     +54.8     +1.5      83,345
5_3_eco         436     +57.9     +6.7      83,346
5_4_eco_slew    456     +65.5     +12.3     83,347
5_5_eco_ports   483     +65.5     +12.3     83,355
6_final         34      +65.5     +12.3     83,355
=============== ======= ========= ========= ============

Flat timing of that first layout (ending at 5_4_eco_slew) failed hold at
the output ports, which it times against the neighbours' clocks at 595 ps
at SS and 352.3 ps at FF::

    FAIL hold worst slack -3.7 ps at slow
    FAIL hold worst slack -12.6 ps at fast
    Startpoint: out_data[199]$_SDFF_PP0_
    Endpoint: out_data[199] (output port clocked by clk_outside)
         -12.6   slack (VIOLATED)

The SDC, and so the flow's hold repair, times the ports from this block's
mean arrival. ``out_data[199]`` is clocked early in the tree (its register
at 283.4 ps at FF), and its path of 64 ps had no hold buffer. In release
1.1 the same check had passed by 6.7 ps at FF. Commit 3dd4ee7 adds a routed
ECO stage, ``5_5_eco_ports``, which lowers the outputs' minimum delay by
the neighbours' lead over the reference register's early arrival, repairs
hold with 2 ps of margin at that lead for FF, checks SS at its own lead,
and routes the new buffers. It takes the neighbours' FF latency from this
block's own registers, 358.0 ps against the 352.3 ps that flat timing
takes from every register of the die, so it repairs about 6 ps more than
flat timing asks::

    eco: output hold at the fast lead, worst -18.4 ps at fast
    [INFO RSZ-0032] Inserted 111 hold buffers.
    eco: output hold at the slow lead, worst 36.2 ps at slow
    eco: after the route, output hold at the neighbours' clock 3.5 ps at fast, 36.2 ps at slow

The stage's opening comment was rewritten after the sign-off runs. Run
again with it on the same input, the stage gave a database with the same
checksum, and a SPEF that differs in its date line alone.

Flat timing then passed::

    PASS hold worst slack 28.9 ps at slow
    PASS hold worst slack 9.2 ps at fast
    PASS insertion 581.6 ps against 595 ps
    PASS skew 79.3 ps against 100 ps

5 Sign-off run
==============

A first ``make signoff`` was started with ``--record`` added to the
command's flags, which the command refuses beside ``--release`` ("write it
in a run of your own"), so its sign-off steps failed at once and the run
was stopped once flat timing had shown the port hold miss of section 4.
The figures of the new top and B top were then written into
``runs/signoff.csv`` by ``signoff run --record`` on the figure checks
alone (bench, size, placement, routing, power, slack, exceptions and
constrained), commit 1e729ec.

``make signoff RELEASE=1 THREADS=8 JOBS=7 CPUS=0-12`` then ran at 1e729ec,
in 3,403 s. Every database was already built by make from the same
committed files. Only the top's synthesis ran again, since its design file
had changed, and it gave the same netlist, so no later stage ran. The verdicts, as printed::

    SIGNOFF PASS bf_subarray: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL bf_subarray_b (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL treherne_bf (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL treherne_bf_b (not signed off): 29 passed; failed: frozen, levels; not applicable: antenna, rebuilt, faults

With no top flow to wait for, the top's run started beside the
partition's, whose folder was then empty, and its levels and power checks
found no partition report::

    fail bf_subarray: no run of its own has judged this GDS; see 'signoff help levels'
    fail power_mw: 16.202, recorded as 221.54 (within 4.43)

The B top's run started after the B partition's had ended and is not
affected. The top's run was made again by hand with the recipe's command,
``signoff run signoff/treherne_bf.toml -j 7 --release``, on the same
databases once the partition's run had ended::

    PASS  drc          3 of 3 items passed, 1565 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS treherne_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Commit a154b0c makes each top's run wait for its partition's in ``make
signoff``. The whole ``make signoff RELEASE=1 THREADS=8 JOBS=7 CPUS=0-12``
then ran again at ecc9fd2, on the same databases, in 2,499 s. Every step
passed but the two B sign-offs, and every figure was that of the first
run::

    SIGNOFF PASS bf_subarray: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL bf_subarray_b (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS treherne_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL treherne_bf_b (not signed off): 29 passed; failed: frozen, levels; not applicable: antenna, rebuilt, faults
    make signoff: 2499 s

The B levels fail on the frozen check's M1 item, the ``tool:`` rows of
``signoff/pending``, with 5 changes at the B partition, 111 at the B top
and 51 at the commit-rule top alone, whose equivalence passes. The B top
also fails levels because the B partition fails. Every project check
passed, the XOR of 20 of 20 layers at all three layouts among them.

6 Figures
=========

The main figures before and after are given in the table below. Before is
release 1.1 (cdf7495); the partition did not change.

================================== ======================== ========================
Figure                             Release 1.1              1e729ec, ecc9fd2
================================== ======================== ========================
Top setup, SS (sign-off)           +38.6 ps                 +77.1 ps
Top hold, FF (sign-off)            +9.6 ps                  +10.9 ps
Flat setup and hold, SS            +38.6 ps, +30.0 ps       +71.7 ps, +28.9 ps
Flat setup and hold, FF            +270.4 ps, +6.7 ps       +256.9 ps, +9.2 ps
Latest clock sink, skew (SS)       584.5 ps, 76.3 ps        581.6 ps, 79.3 ps
Port skew, mean port arrival (SS)  36.7 ps, 545.3 ps        40.9 ps, 543.6 ps
IR drop, top (VDD, VSS)            0.93%, 0.84%             0.93%, 0.84%
Power at TT                        221.6 mW                 221.5 mW
Top cells (routed)                 16,649                   16,310
Top spare share                    2.26%                    2.31%
B top setup, hold (sign-off)       +38.6 ps, +9.4 ps        +74.2 ps, +10.5 ps
B top M1 changes (frozen)          117                      111
Commit-rule top M1 changes         62                       51
================================== ======================== ========================

The sign-off command's DRC at the top ran on 226 of the die's 1,128
windows, as it notes.

The CI script (``.ci/run``) passed on clean clones with an empty ``HOME``,
of 8c78257 in 1,818 s and of 4e353c3 in 1,343 s. On 3dd4ee7 it had failed at the B stepping's
bench check, on the 13 runs of section 1.

7 Not done
==========

- No release from a clean clone has been made of this revision.
- The four-state check does not see the fault (section 3).
- The crossings check takes the direct clear of the arming and capture
  registers on its reason and prints it as not verified.
- The ECO stage of the output ports takes the neighbours' FF latency from
  the top's own registers, 5.7 ps later than flat timing takes it, and so
  added more buffers than flat timing asks for.
- The spread of the clock trunk between the partition columns (12.5 ps in
  release 1.1) was not measured again.
- The hand-off folders' contents were not examined beyond their file
  lists.
