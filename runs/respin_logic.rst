=============================================
B stepping: patched RTL, bench and four-state
=============================================

The two changes of the B stepping are patches in ``eco/`` that make applies
to copies of the sources (``make respin-source``). This record covers the
runs that decided the patched RTL and its testbench, all on those copies and
before any ECO database exists.

The commit rule passed the B bench at the first attempt, but the base runs
that count commits failed on it, because they write CP_OFFSET at random and
a B part then commits later or not at all::

    ERROR test=status cycle 446: COMMIT_STATUS after a commit: response 200004f3, expected result 0 data 5000
    ERROR test=tref_reset cycle 302: COMMIT_COUNT with the tref reset -22 cycles from the capture: response 000104f1, expected result 0 data 0002

The model agreed with the RTL in every cycle of both runs, so the bench's
expectations were at fault. In the B bench ``test=status`` writes CP_OFFSET
back to 0 before its overrun case, and ``test=tref_reset`` keeps its random
writes of CP_OFFSET at 0.

The first flag design ignored the partition's pulse while the partitions'
reset input was asserted, which the specification then claimed would also
hold for a reset sampled low at three edges only. A bench run with resets
of 3 to 6 periods failed at 3 periods, on samples that the base itself sends
after such a reset::

    ERROR test=core_reset cycle 4121: out_valid expected 00000000 seen 11111111
    ERROR test=core_reset cycle 4121: subarray 0 sent a sample that was never taken

The base's output pipes need four low samples as well, so nothing was gained
by the mask. The flags now take the review's cheaper fix: they are also
cleared while the partitions' reset input is asserted, with one NOR2 for the
eight flags, and the bench sweeps resets of 4, 5 and 6 periods.

The first four-state fault case, the flags cleared by the clear alone, was
not caught. The partition's clip is an ``if`` on an unknown sum, which
Icarus takes as false, so ``saturated_p11`` is 0 from power-up and no
unknown reaches the flags. The B stepping's four-state testbench therefore
also runs saturating traffic into a core reset of the minimum length and
reads ERROR_FLAGS in the first beat taken, which the fault case fails.

The commit rule was first written with the equality ANDed into the pending
flag. The ECO rewires the held sample instead, at every gate that joins it
with the flag, because the pending flag's update in the base netlist folds
the flag and the commit into one gate. The RTL now says the same
(``sample_at_offset``), which changes no function.

The results on the patched copies are given in the following table. The
base's bench was run again with the model's B switches off.

=================================== =========================================
Check                               Result
=================================== =========================================
B bench, top (12 runs)              PASS, 16 of 16 items, simulation 7.7 s
B bench, partition                  PASS, 15 of 15 items
Coverage, top and partition         100% lines, 99.0% branches (104 of 105)
Four-state simulation, B            FOUR-STATE PASS, 1031 cycles checked
Four-state fault case               caught, response 35 read ff000424
Base bench with the changed model   PASS, 15 of 15 items
Resynthesis, partition              19,716 cells (base 19,715)
Resynthesis, top                    5,598 cells (base 5,582)
Resynthesis, top, commit rule alone 5,579 cells
Mutants, top                        PASS, 28 of 30 and 18 of 20 control
Mutants, partition                  PASS, 30 of 30 and 17 of 20 control
Bench, commit rule alone (12 runs)  PASS, 16 of 16 items
=================================== =========================================

The mutant run also ran every bench run on the final RTL with no mutant on,
and all passed. Its survivors are the base's kinds: the all-pass switch
term ``switch_due & ~reset`` stuck at 1, a clock gate's SE inverted, the
reset term of the coefficient gate stuck at 1, and ``rst_core`` stuck at 0
in a response FIFO slot's gate. Every drawn mutant of the flags was caught
by ``test=saturation``, among them ``subarray_reset`` inverted, ``keep``
inverted and the partition's ``saturation_event_n`` stuck at 1::

    PASS  mutants      2 of 2 items passed, 2622 s
    all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The branch left uncovered is the drop counter's stop at 65535, as in the
base. The bench and coverage ran before the commit rule was rewritten on
the held sample, and the mutant run after it.

The partition's three control survivors are also the base's kinds: the
reset term of the matrix sum gate inverted, ``~write_index[0]`` stuck at 1
in the pair register's gate, and ``switch_p7`` stuck at 1. Gate simulation,
equivalence and every layout check of the B configurations wait for the ECO
databases and were not run.
