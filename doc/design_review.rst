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
     - ``test=status`` for the base's flags. The B stepping's run is planned.
   * - 5
     - The sticky saturation flag would need a new 420 um net from the top
       to every partition, with a far-end slew of about 330 ps against
       320 ps, and the respin may add no cell.
     - Blocking (B stepping)
     - The flags live in the top beside the status unit. Each partition
       drives ``spare_out[0]`` from a spare flip-flop beside its output
       stage, so the net exists, is buffered and is timed in the base.
     - Base timing of the ``spare_out`` paths in the sign-off runs of both
       levels (runs record ``clean_signoff_00eb8d1``), with the spare port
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
       A strobe that rises within three cycles of the end of the reset may
       or may not be seen, and the interface specification says so.
     - ``test=core_reset``, with the release swept over a strobe crossing
   * - 10
     - Spare flip-flops have no reset, so a sticky flag survives a core reset
       and is unknown at power-up, and a partition's raw saturation event can
       be unknown without a valid sample.
     - Major (B stepping)
     - The flags are cleared by the net that clears the error word, which
       the core reset also asserts. The partition qualifies the event with
       its valid.
     - Planned for the B stepping's bench and four-state runs
   * - 11
     - Read as a gate on the base's commit tag, the commit-rule change never
       commits for a CP offset of 576, and as an equality alone it commits on
       every beat once a saturated counter equals an offset of 4095.
     - Major (B stepping)
     - The strobe sets a commit-pending flag that the commit and the reset
       clear. The commit beat is the first sample with the flag set, and the
       change adds the equality to that AND.
     - Planned for the B stepping's bench run with offsets 0, 576 and 4095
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
       record ``clean_signoff_00eb8d1``): every one of 21,107 sinks between
       529.2 and 592.3 ps at SS, and the ports timed flat against outside
       clocks at 595 ps
   * - 14
     - ``tref_rst_n`` alone, released while ``tref_strobe`` is still high,
       lets the capture register fall and rise again, so the core sees a
       second strobe and commits the next slot's entry early.
     - Major
     - After a timing reference reset the capture register stays low until
       the strobe has been sampled low once.
     - ``test=tref_reset``, with the strobe held high through the reset
