=========================
Mutant survivors answered
=========================

1 Cause
=======

The mutant check passed its bars at both levels, but nine mutants of its
draw survived the testbench, five at the top (2, 8, 20, 91 and 98) and four
in the partition (12, 93, 99 and 108). Their reasons in the specification
(section 14.1) were mostly inferred. Top mutant 91 was set aside by the
check in the latest run and did not count, but it stayed on the list.

Each mutant was traced through the RTL first. Eight of them change a
register only while nothing reads it: a coefficient stage that reloads the
value it already holds, a FIFO slot or pair register that is written again
before it is read, or a sample that changes only while its valid flag is
low. No test can catch such a mutant, so each was given a proof instead.
The ninth (partition 12) never clocks the ``spare_out[0]`` flop, whose
output then depends on the start of the simulation alone.

2 Fix
=====

``scripts/mutant_proof.sh`` builds a harness around the original RTL and
around a copy with the mutant applied as a patch from ``tests/cases/``, and
proves with SymbiYosys that every output is equal in every step after a
reset at the first clock edge, from a start of zeros and with
``scan_en`` low. ``make mutant-proofs`` runs every case and fails on any
outcome other than the one that the case expects. ``make test`` now runs it.

Two problems were met on the way. With the clock gates modelled as latches
(``multiclock on``), the FIFO proof of top mutant 98 ran into its 900 s
time-out, and so did the all-pass proof behind top 8 and partition 93. The
gates are now turned into flip-flop enables by
``scripts/mutant_proof_gates.py``, which shortened every proof, but the
FIFO still stayed undecided under PDR (frame 20 after 500 s with ABC's
``scorr`` first). The FIFO and the all-pass are therefore proved by
k-induction in harnesses that hold both designs with the invariants that
make the comparison inductive. The all-pass harness cuts the Booth rows,
adder trees and adders, and assumes that each cut pair gives equal outputs
for equal inputs, because the solver did not finish the comparison of two
multipliers within 600 s.

3 Results
=========

The proofs were run with ``make mutant-proofs CPUS=12`` on commit 314beca,
with both mutant checks running on the same core, and again on commit
af3ed27 on a free core, with the same outcomes. The first run gave:

.. code-block:: text

   MUTANT PROOF PASS mutant_allpass_idle_sample: proved as expected, in 19 s
   MUTANT PROOF PASS mutant_allpass_valid_sample: counterexample as expected, in 12 s
   MUTANT PROOF PASS mutant_delay_line_idle_sample: proved as expected, in 26 s
   MUTANT PROOF PASS mutant_partition_108: proved as expected, in 9 s
   MUTANT PROOF PASS mutant_partition_12: counterexample as expected, in 9 s
   MUTANT PROOF PASS mutant_partition_93: proved as expected, in 14 s
   MUTANT PROOF PASS mutant_partition_95: counterexample as expected, in 8 s
   MUTANT PROOF PASS mutant_partition_99: proved as expected, in 38 s
   MUTANT PROOF PASS mutant_top_2: proved as expected, in 19 s
   MUTANT PROOF PASS mutant_top_20: proved as expected, in 4 s
   MUTANT PROOF PASS mutant_top_8: proved as expected, in 29 s
   MUTANT PROOF PASS mutant_top_91: proved as expected, in 8 s
   MUTANT PROOF PASS mutant_top_97: counterexample as expected, in 6 s
   MUTANT PROOF PASS mutant_top_98: proved as expected, in 27 s

The three cases that must fail (partition 95 and top 97, which the
testbench catches, and an all-pass whose sample is replaced in valid cycles
too) gave counterexamples at step 2. For partition 95 the miter's output
comparison failed. In the two harnesses that hold both designs, the first
failing assertion was an internal comparison (slot 7 of the FIFO, and
``difference_p7`` of the all-pass), so those cases show that the harness
compares, but not that an output differs.

The mutant check was run again at both levels with
``signoff run signoff/NAME.toml -j 1 --only mutants`` into its own folder,
pinned to one core. The testbench and the RTL are unchanged, so the draw
and the verdicts are the same as before. The partition gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2787 s
           note: survivor 12 (all): rtl/bf_spare_flop.sv:12: ... stuck at 0 at pin CLK of u_spare_out_0.u_flop
           note: survivor 93 (control): rtl/bf_matrix.sv:311: ... inverted in 'valid_p2 | reset', in the logic of u_matrix.u_sum_gate.enable
           note: survivor 99 (control): rtl/bf_delay_line.sv:81: '~write_index[0]' stuck at 1, in the logic of u_delay_line.u_pair_gate.enable
           note: survivor 108 (control): rtl/bf_allpass.sv:213: u_allpass.switch_p7 stuck at 1
   all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The top gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6832 s
           note: survivor 2 (all): rtl/bf_allpass.sv:214: 'switch_due & ~reset' stuck at 1, in the logic of u_subarray_6.u_allpass.switch_p5
           note: survivor 8 (all): rtl/bf_clock_gate.sv:11: ... inverted at pin SE of u_subarray_2.u_delay_line.u_output_gate.u_icg
           note: survivor 20 (all): rtl/bf_spare_flop.sv:12: ... inverted at pin CLK of u_subarray_4.u_spare_out_0.u_flop
           note: control: set aside by rule, without proof, and redrawn: 91. ...
           note: survivor 98 (control): rtl/bf_response_fifo.sv:89: u_reset_sync.rst_core stuck at 0 in '(to_storage & write_slot[slot]) | rst_core', ...
   all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

Both runs give the same verdict for every mutant as the sign-off run of
commit 00eb8d1, so no survivor is caught by a run. Each is answered by a
proof or stays open.

Partition mutant 12 was run by hand from both starts, with the check's own
build of the bench:

.. code-block:: text

   +verilator+rand+reset+1   BENCH PASS
   +verilator+rand+reset+0   BENCH FAIL test=status errors=12 first: test=status cycle 89:
                             status_data expected 000004f4 seen ff0004f4

The outcome of each survivor before and after is given in the following
table.

============= ============================ =====================================
Mutant        Before                       After
============= ============================ =====================================
top 2         Survivor, reason stated      Proved, ``mutant_top_2``
top 8         Survivor, reason inferred    Proved, ``mutant_top_8`` and
                                           ``mutant_allpass_idle_sample``
top 20        Survivor, reason inferred    Proved, ``mutant_top_20``
top 91        Set aside, reason stated     Proved, ``mutant_top_91``
top 98        Survivor, reason stated      Proved, ``mutant_top_98``
partition 12  Survivor, reason inferred    Open, caught only from a start of
                                           zeros
partition 93  Survivor, reason inferred    Proved, ``mutant_partition_93`` and
                                           the delay-line and all-pass idle
                                           cases
partition 99  Survivor, reason inferred    Proved, ``mutant_partition_99``
partition 108 Survivor, reason inferred    Proved, ``mutant_partition_108``
============= ============================ =====================================

4 Open and unchecked
====================

Partition mutant 12 stays open. The mutant check starts every run from all
ones, where the flop that never clocks drives the same 0 as the design, and
a test cannot choose the start.

The mutant check still reports the same survivors, because it does not read
the project's proofs. The proofs rest on models that were not themselves
proved against the kit: the clock gate taken as an enable, the flop, and
the delay-line SRAM whose contents are not modelled. They cover only
functional mode (``scan_en`` low) after a reset, from a start of zeros. The
all-pass proof takes its cut arithmetic as any logic without state, and
the steps of top 8 and partition 93 are joined by the argument of the
specification (section 14.1), not by one proof.

The testbench is unchanged, so its run time in CI is unchanged. On one
core, ``signoff run signoff/treherne_bf.toml --only lock,design,bench``
took 11 min 49 s (bench 704 s, most of it in the Verilator build).
``make mutant-proofs`` took 1 min 15 s on one free core (55 s user time),
which ``make test`` now adds.
