=========================
Sign-off runs of the top
=========================

1. Run
======

``signoff run signoff/treherne_bf.toml --record`` (signoff 1.6d, 14 jobs)
on the final database and GDS of the run "Top, denser grid, final abstract"
(scripts of commit 1e7b8a9). It ended after about 35 minutes, more than half of them in
drc, with:

.. code-block:: text

   SIGNOFF FAIL treherne_bf (not signed off): 26 passed; failed: levels; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``ir`` and ``electrical`` fail and stand in ``signoff/pending``:

.. code-block:: text

   fail drop/VSS: 2.1519 % (at most 2), 15.1 mV at place2231 (94.878, 114.48)
   fail slew/func/SS: 2 pins over; worst place1196/A 0.3284 ns (at most 0.32), out_data[73]$_SDFF_PP0_/D 0.3275 ns (at most 0.32)

``levels`` failed because the partition's GDS had been written again after
the partition's own passing run, so no run of the partition had judged it:

.. code-block:: text

   fail bf_subarray: no run of its own has judged this GDS; see 'signoff help levels'

For the same reason the top's power and IR drop take no power for the
partitions (``macro_power_mw`` 0), and the drop figures are low. The
figures were written to ``runs/signoff.csv``.

2. Earlier runs
===============

The first run, on the layout of commit 7b21f13, failed structure,
crossings, electrical, clocks, macros, lvs and ir
(``runs/treherne_bf_zones.rst``, section 6), and its drc was stopped. A
second run on the present layout, before the pending rows were written,
failed ir, electrical, levels and record, and passed drc.

3. Figures
==========

The main figures of the recorded run are given in the following table.

=================================== ===================== ===================
Figure                              Value                 Limit
=================================== ===================== ===================
Setup slack, SS / TT / FF           +33.7 / +128.8 /      at least 0
                                    +184.3 ps
Hold slack, SS / TT / FF            +27.1 / +18.7 /       at least 0
                                    +5.1 ps
Shift mode setup slack at SS        +5.01 ns              at least 0
Clock latency (mean, SS)            559.0 ps
Clock skew                          80.4 ps
Port skew                           31.2 ps
Clock slew                          44.8 ps
Power (workload, top's own cells)   14.85 mW              estimate
Static IR drop, VSS                 2.15% (15.1 mV)       2.0%
Router violations, DRC              0, 0 (231 of 1,152
                                    windows)
Placed cells                        14,910
Mutants, all / control              93.3% / 95.0%         85% / 70%
Lines, branches                     100% / 99.0%          90%
=================================== ===================== ===================

4. Not checked
==============

The drc deck ran on 231 of the die's 1,152 windows, and 208,975 markers in
16 rules that stock blocks also break were not judged. The top's IR drop
with the partitions' own current has not been computed.
