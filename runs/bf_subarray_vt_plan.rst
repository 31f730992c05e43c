=================================
Threshold plan at synthesis
=================================

Cause
=====

The specification caps SLVT at 32% of the cells. ABC maps for delay with
every library that it is given and takes the fastest cell wherever a path is
short of the target, so the share of SLVT follows from which flavours the
mapping sees.

Runs
====

Both runs synthesized the same RTL with ``make synth-bf_subarray``. The second
used a copy of the flow whose ``vt_synth`` held all three flavours, built
under ``build/exp_slvt``. Lines from ``reports/synth_vt.txt``:

.. code-block:: text

   flavour     cells   share          flavour     cells   share
   LVT          5654   28.8%          LVT          2798   14.2%
   RVT         13994   71.2%          RVT         11217   57.1%
   SLVT            0    0.0%          SLVT         5627   28.6%
   total       19648                  total       19642

The table compares the two mappings.

================== =============== ===============
Figure             LVT and RVT     LVT, RVT, SLVT
================== =============== ===============
Cells              19,648          19,642
SLVT share         0%              28.6%
Placed WNS (SS)    +166.5 ps       not placed
================== =============== ===============

Fix
===

Synthesis maps to LVT and RVT only, and the flops, ties and clock buffers are
LVT. SLVT stays loaded in OpenROAD, so that the resizer's threshold swap can
use it on a critical path. With all three flavours ABC already stood at
28.6% before any repair, which would leave no room for the swaps. The
placed partition met setup by 166.5 ps with no SLVT cell, and the synthesis
stage fails when the share passes 32%.

Not checked
===========

The SLVT share after clock tree and hold repair is not yet measured.
