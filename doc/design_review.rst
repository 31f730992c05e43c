..
   ----------------------------------------------------------------------------
   design_review.rst : faults found in the plan and their fixes
   ----------------------------------------------------------------------------

==========================
Treherne-BF design review
==========================

1 Method
========

The plan was checked against the requirements by working concrete cases
through it step by step: ordinary operation, limits, errors and mode changes,
and the budgets of area, pins, timing, clock and power. Each fault below was
shown with a failing case. The plan was then changed, and the fix is part of
the specification. Bench runs are named by their plusargs (``test=NAME``).

The two changes of the B stepping were reviewed in the same way, from the
requirements, both specifications and the plan of the change. Rows 15 to 20
come from that review. Runs of the B stepping's testbench are named as
``test=NAME`` (B), and they run on the patched copy of the sources.

Row 21 is a fault of the laid-out base, found by working the power-up of
both resets through the RTL. Its fix changed the base's RTL after layout, and
both steppings were laid out again on it.

2 Faults
========

The faults are listed in the following table with their severity, the fix and
the test or run that covers them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A SCHEDULE one or two beats ahead of the commit beat lands in the
       staged register after the crossbar has taken its selects but before
       the delay and coefficients are taken, so one sample mixes two entries.
       The strobe is asynchronous, so the host cannot avoid the window.
     - Major
     - The commit copies all 128 staged bits into a snapshot as the tagged
       sample enters the partition, and each stage takes its field from the
       snapshot. A SCHEDULE counts only if it entered three or more beats
       before the commit beat, and the interface specification says so.
     - ``test=schedule``
   * - 2
     - A delay change from 10 to 12 at a commit leaves two output beats
       without a defined sample, 12 to 8 gives two candidates for each of
       two beats, and a first commit of 255 after reset reads words that
       were never written.
     - Major
     - The read pointer switches at the commit sample's own output beat. A
       decrease drops the older samples, an increase sends zero samples
       with valid high, and the all-pass coefficients switch on the same
       beat.
     - ``test=delays``
   * - 3
     - The all-pass loop registers advance only on samples, so a sample's
       output waited for the next sample. Four idle beats gave a latency of
       23 cycles, and the last sample of a burst never left.
     - Major
     - The output is taken from the loop's final adder into a register that
       advances every cycle. The loop registers hold state only.
     - ``test=idle_runs``
   * - 4
     - With the response FIFO full, a READ_REG of the error word is dropped
       but still clears the flags, so a saturation event is never reported.
     - Major (B stepping)
     - The clear is the FIFO write of that read's response, on the same
       edge, and a flag set on the edge of the clear stays set.
     - ``test=status`` for the base's flags. ``test=saturation`` (B): a
       READ_REG of ERROR_FLAGS dropped with the FIFO full and
       ``status_ready`` low keeps every subarray flag.
   * - 5
     - The sticky saturation flag would need a new 420 um net from the top
       to every partition, with a far-end slew of about 330 ps against
       320 ps, and the respin may add no cell.
     - Blocking (B stepping)
     - The flags live in the top beside the status unit. Each partition
       drives ``spare_out[0]`` from a spare flip-flop beside its output
       stage, so the net exists, is buffered and is timed in the base.
     - Base timing of the ``spare_out`` paths in the sign-off runs of both
       levels (runs record ``clean_signoff_004b604``), with the spare port
       paths constrained and met, and the ECO nets' slack in the respin's
       run record ``respin_eco``
   * - 6
     - Spare ports driven by tie cells have no clocked arrival, so four
       endpoints per partition are unconstrained and the top's nets to them
       are never timed or repaired.
     - Blocking
     - Every spare port is launched by a spare flip-flop with its input
       tied and captured by a spare flip-flop on the far side. Top clusters
       of spare flip-flops and buffers stand in the spine at every column.
     - ``signoff run --early`` at both levels in CI
   * - 7
     - A core reset in mid-traffic clears the valids and the commit flag at
       its first edge, so the clock gates of the active parameters and the
       loop stay closed, and the first samples after the reset carry the old
       entry.
     - Major
     - Every clock gate's enable includes its domain's reset.
     - ``test=core_reset``
   * - 8
     - The all-pass taps and loop registers were not reset, so in a
       four-state simulation the output is unknown from power-up on.
     - Major
     - The loop registers and taps are cleared by the core reset, and the
       delay switch rule keeps unwritten delay-line words from being read.
     - ``test=delays`` now, and the four-state simulation at delays 0 and
       255 once it exists
   * - 9
     - The strobe level is high for about 8.6 core cycles. A core reset that
       cleared the synchronizer and detector to 0 and ended inside that
       window made a commit from a strobe seen during the reset.
     - Major
     - The synchronizer stages and the detector's previous value reset to 1.
       A strobe that rises close to the end of the reset may or may not be
       seen, and the interface specification (section 9.1) gives the window.
     - ``test=core_reset``, with the release swept over a strobe crossing
   * - 10
     - Spare flip-flops have no reset, so a sticky flag survives a core reset
       and is unknown at power-up, and a partition's raw saturation event can
       be unknown without a valid sample.
     - Major (B stepping)
     - The flags are cleared by the net that clears the error word, which
       the core reset also asserts. The partition qualifies the event with
       its valid.
     - ``test=core_reset`` (B): resets of 4, 5 and 6 periods in saturating
       traffic, each with a read of ERROR_FLAGS in the first beat taken.
       The B stepping's four-state run checks the flags from the end of
       the reset and reads them as 0.
   * - 11
     - Read as a gate on the base's commit tag, the commit-rule change never
       commits for a CP offset of 576, and as an equality alone it commits on
       every beat once a saturated counter equals an offset of 4095.
     - Major (B stepping)
     - The strobe sets a commit-pending flag that the commit and the reset
       clear. The commit beat is the first sample with the flag set, and the
       change adds the equality to that AND.
     - ``test=commit_rule`` (B): offsets 0, 576, 3000 and 4095, no strobe
       after reset, a strobe while a commit is pending, a saturated
       counter
   * - 12
     - The partition's signal pins were planned on M6, a horizontal layer,
       along the horizontal spine and far edges.
     - Minor
     - Signal pins are on M5 and supply pins on M6.
     - The floorplan check in CI
   * - 13
     - Port timing counts from the block's own mean clock arrival. With the
       port registers clocked at 430 ps and the neighbours' trees built to
       595 ps, an input path that signs off with 83 ps of slack fails on the
       chip by 82 ps, and the DAC interface captures 165 ps later than the
       output hold check assumes.
     - Major
     - Every sink of ``clk`` is placed between 495 and 595 ps at SS, and the
       ports are also timed flat against outside clocks with 595 ps of
       latency.
     - ``make flat-timing-treherne_bf`` in the clean sign-off steps (runs
       record ``clean_signoff_004b604``): every one of 21,123 sinks between
       495 and 595 ps at SS (latest 588.9 ps, skew 86.0 ps), and the ports
       timed flat against outside clocks at 595 ps
   * - 14
     - ``tref_rst_n`` alone, released while ``tref_strobe`` is still high,
       lets the capture register fall and rise again, so the core sees a
       second strobe and commits the next slot's entry early.
     - Major
     - After a timing reference reset the capture register stays low until
       the strobe has been sampled low once.
     - ``test=tref_reset``, with the strobe held high through the reset
   * - 15
     - A core reset of 4 or 5 periods in saturating traffic leaves the
       subarray flags set. The partition runs three stages behind the top's
       reset, so the pulse of a cut-off sample reaches the flag in cycle
       *a* + 7, after the clear has ended, and the set wins. From power-up
       the flags stay unknown.
     - Blocking (B stepping)
     - The flags are also cleared while the reset pipe's second stage (the
       partitions' reset input) is asserted, in cycles *a* + 5 to *r* + 4,
       by one NOR2 shared by the eight flags. At edge *a* + 8 every pulse
       is 0.
     - ``test=core_reset`` (B): resets of 4, 5 and 6 periods. The B
       stepping's four-state run, and its fault case with the clear alone
   * - 16
     - The status cluster's AND2, OR2, AO21 and OA21 cannot close a flag's
       loop, because every spare flip-flop has only QN and the loop must
       invert once. The plan did not say whether flip-flops count as gates
       or how often the partition's cell counts.
     - Major (B stepping)
     - The cluster also holds NAND2, NOR2 and inverters, which the
       specification's mix table left out and now lists. Each flag holds
       its value inverted and loops through an AND2 and a NOR2, or an AO21
       and a NAND2, and the partition's event passes a spare inverter.
       Gates are counted without flip-flops and the partition's inverter
       once: 20 gates and eight flip-flops.
     - Equivalence of the B databases with the resynthesized copy, and
       ``test=saturation`` (B) for the hold, the set and the clear
   * - 17
     - A WRITE_REG of CP_OFFSET while a commit is pending has no stated
       outcome: an offset below the count leaves the commit to the next
       slot, 4095 at a stopped counter commits the next sample wherever it
       falls, and a sample right after the write meets the old offset.
     - Major (B stepping)
     - The interface specification gives all three outcomes and the host
       rule to write CP_OFFSET only while COMMIT_STATUS bit 13 is 0.
     - ``test=commit_rule`` (B): the offset moved below the count and then
       raised to 4095 at a stopped counter, and a sample beat one and two
       cycles after a write
   * - 18
     - The interface specification did not describe the B stepping: the
       commit beat, the commit index, the first read that sees a flag, and
       the collisions of the new rules. No register tells the steppings
       apart.
     - Major (B stepping)
     - Both specifications now state each stepping's behaviour. No stepping
       bit is added, because the respin carries exactly the two changes
       that the requirements ask for. The interface specification says how
       a host serves both steppings.
     - The B stepping's testbench and model, written from those sections:
       ``test=commit_rule`` and ``test=saturation`` (B)
   * - 19
     - The pulse of the far partitions runs 0.52 to 0.62 mm to the status
       unit, longer than the 420 um of the plan.
     - Minor (B stepping)
     - None is needed in the logic. The pulse uses the base's net from
       ``spare_out[s][0]`` into the read of the error word, which is
       routed, buffered and timed in the base. The B stepping changes only
       the cells at its ends.
     - Sign-off timing of the B top (slack and electrical checks of
       ``signoff/treherne_bf_b.toml``), on the ECO database
   * - 20
     - The commit rule awaits the operator's approval, yet B cannot be
       built without it, and a base host that writes CP_OFFSET = 576 for
       the commit status commits 576 samples later on a B part.
     - Minor (B stepping)
     - The commit rule is its own ECO stage, signed off alone against the
       copy with its patch alone. With CP_OFFSET at 0 a B part commits as
       the base, and the interface specification tells hosts to keep it
       there. A B with the flags alone is not built, because the
       requirements define B as both changes.
     - ``test=commit_rule`` (B) at offset 0, and the commit-rule stage's
       own sign-off (``-D stage=_commit_rule``)
   * - 21
     - Both resets low from power-up with ``tref_strobe`` high, and the core
       reset released at its minimum length before ``tref_clk`` has had two
       edges with ``tref_rst_n`` low. The timing reference reset reached the
       arming and capture registers only through its synchronizer, so at
       those edges the capture register loaded ``armed & tref_strobe`` from
       power-up values. Where the synchronizer's output stage and ``armed``
       started at 1, the core took the rise as a strobe event: COMMIT_STATUS
       read 0x5000 and COMMIT_COUNT 1 with no slot strobe, and SAMPLE_COUNT
       was cleared at that point.
     - Major
     - The pin clears the synchronizer stages, the arming register and the
       capture register at the first ``tref_clk`` edge that samples it low,
       and the release still passes both stages (design specification,
       section 7).
     - The power-up rounds that open ``test=both_resets``, which fail on
       the RTL without the fix, and the four-state run with the strobe high
       and ``tref_clk`` started late
