=====================================
Landing gate on the placed partition
=====================================

Cause
=====

The first run of ``make ci-place-bf_subarray`` on the real RTL failed on its
supply check:

.. code-block:: text

   ci: PASS every constraint matches an object
   ci: PASS check_setup is clean
   ci: PASS macros are fixed, inside the core, apart and in R0 or MY
   ci: FAIL every supply pin is on its supply net and grid (1198)
   ci:   u_matrix/place905/VSS is not connected

Timing-driven global placement inserts and removes buffers, and the stage
saved them with their supply pins open, because global connection ran only
in the power grid stage.

Fix
===

Every stage now runs ``global_connect`` before it saves its database, with
the rules that the power grid stage stored. The gate then passed on all four
checks.

Fault cases
===========

``make ci-place-test`` applies each case in ``tests/cases/ci_*.tcl`` to the
placed database and requires the gate to fail where the case says. The run
after the fix gave:

.. code-block:: text

   caught ci_floating_supply.tcl: ci: FAIL every supply pin is on its supply net and grid (1)
   caught ci_macro_r90.tcl: ci: FAIL macros are fixed, inside the core, apart and in R0 or MY (2)
   caught ci_unconstrained_endpoint.tcl: ci: FAIL check_setup is clean (5043)
   caught ci_unmatched_constraint.tcl: ci: FAIL every constraint matches an object (2)

Two cases failed to test what they named at first. Turning the SRAM to R90
stopped the session (ODB-0360, a FIRM instance), and the case now releases
it first. Removing one output's budget with ``unset_output_delay`` left
``check_setup`` silent, so that case now deletes the core clock. A
``set_input_delay`` on a port pattern that matches nothing stops
``read_sdc`` with an error, which fails every stage as well.

Runtime
=======

On 8 cores the gate took 3 min 14 s from synthesis to its verdict
(synthesis 64 s, floorplan 9 s, power grid 31 s, global placement 82 to
102 s on the current RTL).
