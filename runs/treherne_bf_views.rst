==========================================
Abstract and timing views of the top
==========================================

1 Cause
=======

The hand-off held the partition's abstract and timing views but none for
the top, so the chip could place the block only from its GDS and time it
only flat. The hand-off rule also mixed both levels in one folder and had
no place for the B stepping.

2 Fix
=====

The top's abstract is written by the partition's abstract script, with
``write_abstract_lef`` and the same move of a pin's own wire stub from the
obstructions into the pin's port. Its timing views are written by
``flow/views_top.tcl``, one corner in each OpenROAD session, from the final
database and its SPEF. The script reads the partition's timing views of
the same revision and a views SDC, which make derives from the functional
SDC by taking the clock ports out of the driving cell. ``make handoff``
writes the views of the base and of the B stepping into folders of their
own.

3 Trial
=======

The commands of the new rules ran on one core against the signed-off
databases of commit 00eb8d1 (the top's final database and SPEF, and the
partition's timing views), with the products written to a scratch folder
of the build. The abstract reported::

    abstract: 14 pin stubs moved from the obstructions into their pins: {scan_out[0]} {scan_out[2]} scan_en ...

Each timing view took about a minute. The worst slacks that each session
printed before writing its model are given in the following table beside
the sign-off figures of the same database (run record "Sign-off steps from
a clean checkout").

=================== ============= ============= ============= ==============
Figure              slow          typical       fast          Sign-off
=================== ============= ============= ============= ==============
Pins in the view    477           477           477           477 ports
Setup (ps)          +30.1         +155.6        +216.6        +30.1 at SS
Hold (ps)           +18.5         +9.8          +4.6          +4.6 at FF
Nominal voltage     0.63 V        0.70 V        0.77 V
=================== ============= ============= ============= ==============

The abstract is 470.88 x 235.44 um, with 470 signal pins on M4, five on
M5 and the two supply pins on M9. At SS the model gives ``in_data[0]`` a
setup of -214.7 ps and a hold of 330.7 ps against ``clk``, because its arcs
count from the clock pin and the top's tree lies inside them.

4 Hand-off of the clean run of 77ba4c8
=======================================

``make handoff-base THREADS=4 CPUS=10-14`` ran in the checkout of the clean
run of 77ba4c8 (runs/clean_signoff_77ba4c8.rst), on its final databases,
in 178 s. It wrote the top's abstract and its three timing views, one
OpenROAD session a corner, and copied 23 files with their checksums into
``build/handoff/base``: GDS, LEF, netlist, Liberty and SPEF at SS, TT and
FF for both levels, and the SDC of both modes. The fast view keeps its own
clock-to-output. The first rise delay of ``out_data[0]`` in each view is
as follows.

====== ===================
Corner out_data[0] rise
====== ===================
SS     708.5 ps
TT     522.4 ps
FF     414.6 ps
====== ===================

5 Not checked
=============

The following were not run or not checked:

- ``make handoff-b`` was not run, since no B top has been built.
- The top's views have not been read by the sign-off command, and the
  models were not compared with flat timing beyond the worst slacks above.
- The B views were not written, because no B database has been built by
  make.
