===============================================
Early sign-off of the top's synthesized netlist
===============================================

Cause
=====

The first ``signoff run signoff/treherne_bf.toml --early
build/treherne_bf/1_synth.v`` stopped in every timing check:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 13 s
           error run: openroad exited with 1: [ERROR STA-0171]
           /work/main/build/treherne_bf/1_synth.v line 32742, syntax error

The line is the first partition copy, which the netlist wrote with its
parameter (``bf_subarray #(.K(...)) u_subarray_0``). The timer reads no
parameter on a cell.

Fix
===

Synthesis now removes every parameter from the instances of a black box
before it writes the netlist. The next run read the netlist and failed only
on the sign-off configuration, which named no driver, load or budget for the
ports that the locked limits leave to the project:

.. code-block:: text

   fail driver/func: clk, in_data[0], in_data[100] and 200 more: driven by
        BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
   fail input_delay/func: scan_in[0], ... tref_strobe: no [[timing.port]]
        gives input_ns

With ``[[timing.port]]`` entries for the drivers, loads, scan and strobe
budgets and the shift mode (in a trial copy of the configuration under
``build/scratch``) the run gave:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 31 s
   PASS  constrained  12 of 12 items passed, 31 s
   PASS  sdc          21 of 21 items passed, 32 s
   SIGNOFF PARTIAL treherne_bf (not signed off): 4 passed; not applicable: placement

==================== =============== ===============
Check                First run       After the fixes
==================== =============== ===============
sdc                  error           21 of 21
constrained          error           12 of 12
exceptions           error           3 of 3
==================== =============== ===============

Not checked
===========

The partition has no Liberty view yet, so paths into and out of the copies,
and whether the crossing exceptions match paths inside them, were not
judged.
