==============================
Sign-off run of the partition
==============================

1. Run
======

``signoff run signoff/bf_subarray.toml --record`` (signoff 1.6d, five jobs)
on the final database of the run "Partition with spares, to GDS and views"
(scripts of commit ed9d9a6). It ended in 21 minutes with:

.. code-block:: text

   SIGNOFF PASS bf_subarray: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures were written to ``runs/signoff.csv`` for the ``record`` check
of later runs.

The partition was later rebuilt by make with identical timing (+50.1 ps
setup at SS, +15.3 ps hold at FF in the flow), and its GDS written again
once the GDS rule stopped reading every LEF in the DEF's folder. A full run
on that GDS (commit 7c3e285, 14 jobs) gave:

.. code-block:: text

   SIGNOFF PASS bf_subarray: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with the ``record`` check comparing all 18 figures.

2. Earlier run
==============

The first run on the database of commit fe61ac0 failed three checks.
``electrical`` failed on 127 to 140 pins a corner, all on tie nets of up to
101 loads (fixed by one tie cell a load, ``runs/bf_subarray_final.rst``).
``equiv`` and ``rtl`` compared the scan chains, because the configuration
did not yet declare scan as inserted; every register differed. Both now
hold ``scan_en`` at 0 and leave the ``scan_out`` ports out. ``record``
failed, since ``runs/signoff.csv`` had no row yet.

3. Figures
==========

The main figures of the passing run are given in the following table.

=================================== ===================== ===================
Figure                              Value                 Limit
=================================== ===================== ===================
Setup slack, SS / TT / FF           +50.1 / +253.3 /      at least 0
                                    +321.9 ps
Hold slack, SS / TT / FF            +33.3 / +22.3 /       at least 0
                                    +12.6 ps
Shift mode setup slack at SS        +5.11 ns              at least 0
Clock latency (mean, SS)            243.8 ps
Clock skew                          50.5 ps
Port skew                           22.2 ps
Clock slew                          23.2 ps
Power (workload)                    25.64 mW, of which    estimate
                                    SRAMs 13.85 mW
Static IR drop                      0.84% (5.9 mV)        1.0%
Utilization                         50.36%
Placed cells                        23,821                50,000
DRC violations                      0 (13,160 markers in  none
                                    rules that stock
                                    blocks break)
Router violations                   0                     none
Coverage (lines, branches)          100%, 99.0%           90%
Mutants (all, control)              96.7%, 85%
=================================== ===================== ===================

3. Notes from the run
=====================

The SRAMs are the kit's abstracts with a typical view only, so paths that
touch them and their power are estimates. The kit has no LVS deck, so LVS
traced metal and vias to the cells' pins and extracted no device. The DRC
deck ran on 36 of the die's 110 windows. Four mutants survived: 12 (a spare
flop's clock held at 0), 93, 99 and 108 (clock gate enables and a switch
flag stuck), and are listed in the specification's section 14.1 with the
top's survivors.
