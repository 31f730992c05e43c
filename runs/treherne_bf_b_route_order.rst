=====================================================
B top ECO route in net-name order, d907e35
=====================================================

1 Cause
=======

Two builds of the B stepping of 8ea4d06 on the same base gave the B top
other wires for 25 of the 55 nets that its ECO route lays down (run record
"Reset net by halves and spaced ECO nets, 8ea4d06", section 5). Builds
without the spacing rule had repeated. The router's thread count is fixed
at four, so the ECO route stage was run by itself on the B top's edit
database of that build, ``6_0_edit.odb``, into scratch folders, two runs
at a time on cores of their own. The router's violations at each of its
iterations are given in the table below.

===================================== ======= ======================= ========
Script and run                        Threads Violations by iteration Database
===================================== ======= ======================= ========
cdf7495, first run                    1       430 49 21 14 1 1 0      A
cdf7495, second run                   1       430 49 21 14 4 4 0      B
cdf7495, hash seed 0, fixed addresses 1       430 49 21 14 5 1 1 0    C
cdf7495, the same again               1       430 49 21 14 5 1 1 0    C
d907e35, first run                    4       430 49 21 8 1 1 0       D
d907e35, second run                   4       430 49 21 8 1 1 0       D
d907e35, by make in the B stepping    4       430 49 21 8 1 1 0       D
===================================== ======= ======================= ========

One thread did not make the route repeat, so the threads were not the
cause. With Python's string hash fixed and the address space not
randomized it repeated. The stage built the M1 keep-out boxes around the
changed pins by walking a Python set of net names, whose order follows the
string hash, which Python draws anew in every process. The boxes therefore
went into the keep-out net in another order in every run. Without the
spacing rule the router's result did not depend on that order, and with it
the result did.

2 Fix
=====

Commit d907e35 walks the nets in name order where it makes the keep-out
boxes, and where it gathers the changed pins. Three runs of the stage at
four threads, two in scratch folders and one by make, gave the same
database (D above).

The B stepping was then built by make at d907e35 (``make -k
respin-checks``, 8 threads, the router at its fixed 4) on the base of
8ea4d06 and the partitions of release 1.0. That base is identical to the
one that the release of cdf7495 built (its partition, top, B partition and
commit-rule top have the same DEF checksums). The B partition and the
commit-rule top came out with the same DEF as before, so their records
stand. The B top took the new route.

3 Figures
=========

The B top's figures in the project's timing check are given in the table
below, against the two builds of 8ea4d06.

============================== ============== =============== =======
Figure at the B top            8ea4d06, first 8ea4d06, second d907e35
============================== ============== =============== =======
Router's iteration 3           8              13              8
SS setup (ps)                  +38.6          +38.6           +38.6
SS hold (ps)                   +30.0          +30.0           +30.0
FF hold (ps)                   +6.7           +6.7            +6.7
Worst flag-net slew at SS (ps) 221            220.7           220.7
Slew and capacitance misses    0              0               0
============================== ============== =============== =======

Every respin check passed: spares 16 for the commit rule and 2 + 28 for
the flags, nothing added or moved, both clock trees unchanged, XOR 20 of 20
layers at the B partition, the commit-rule top and the B top, and timing of
both B levels at SS and FF with 81 ECO nets timed at the top (worst setup
+99.5 ps at SS).

4 Not done
==========

- The sign-off command was started on this B top, on two cores beside the
  release run of cdf7495, and stopped to leave the cores to that run.
  By then 11 checks had passed (lock, size, design, structure,
  equivalence with the patched RTL, placement, crossings, electrical,
  parasitics, corners and slack), frozen was open on its ``tool:`` item
  with 118 M1 changes, as on the B top of 8ea4d06, and antenna and rebuilt
  were not applicable. DRC, LVS, IR drop and the rest did not run, and no
  full run of the command has been made on this B top.
- The route repeated in three runs with one input. Other inputs were not
  tried.
