=================================
Scan insertion on the partition
=================================

1. Design
=========

Scan is inserted on the placed partition (``3_place.odb``) by the stage
``4_1_scan`` (``flow/scan_insert.tcl``). Every flop is a DFFHQN cell and is
rebuilt in place as the SDFH cell of the same drive and flavour. The eight
spare flops (``u_spare_in_*``, ``u_spare_out_*``) are swapped like the rest.
Their scan enable is the buffered ``scan_en`` that the clock gates already
take as test enable. The flops are cut into four vertical strips of equal
count, one a chain, and each chain climbs one half of its strip and returns
down the other, so that it starts and ends at the spine edge, where
``scan_in[i]`` and ``scan_out[i]`` stand. Each scan port gets its own BUFx4
at the pin. The partition has no synchronizer, so no chain can end on one.

The chains of the run are given in the following table.

===== ====== =========================================
Chain Flops  First flop, last flop
===== ====== =========================================
0     567    ``u_spare_in_3.u_flop``, ``u_spare_in_1.u_flop``
1     568    ``u_matrix/partial_q_p2[9]``, ``u_matrix/partial_i_p2[39]``
2     568    ``data_p0[28]``, ``data_p0[29]``
3     568    ``data_p0[61]``, ``data_p0[142]``
===== ====== =========================================

2. Cause and fix
================

The RTL drives ``scan_out`` with a constant, and synthesis merged the four
ports onto the partition's tie-low net, which also feeds 50 logic pins. The
ports are taken off that net, which is renamed ``scan_tie_low``, and each is
driven by the last flop of its chain through its port buffer.

The first run placed the scan flops with a worst slack of -370.1 ps, all of
it on paths from the ``scan_en`` port to the 2,271 SE pins:

.. code-block:: text

   tns max -208424.2
   wns max -370.1
   Startpoint: scan_en (input port clocked by clk)

The flow frees ``scan_en`` so that the shift paths are seen, but the port
itself changes only at the 10 ns shift period. The flow first cut the paths
that start at the port (``set_false_path -from``). That left the test
enables of the 25 clock gates without any path, and the landing gate failed
on them:

.. code-block:: text

   ci: FAIL check_setup is clean (26)
   ci:   Warning: There are 25 unconstrained endpoints.
   ci:   u_allpass.g_rail[0].u_rail/u_feed_p8_gate.u_icg/SE

The flow now gives paths from each free port ten core periods for setup
(``set_multicycle_path -setup 10`` and ``-hold 9`` in ``flow/load.tcl``),
which is the shift period less 5.9%. The SDC is unchanged, and the shift
paths from each QN to the next SI stay timed in one period.

3. Results
==========

Timing is at SS with ideal clocks. The results before and after the cut
are given in the following table. The run with the multicycle paths is
given in the run list.

=============================== ============= ============= =============
Figure                          3_place       4_1_scan      4_1_scan
                                              (first run)   (paths cut)
=============================== ============= ============= =============
Worst setup slack (ps)          +190.5        -370.1        +163.3
Worst hold slack (ps)           -0.7          +11.9         +11.9
Design area (um2)               4459          4641          4642
Buffers added on ``scan_en``    n/a           43            42
Runtime (s)                     43            21            21
=============================== ============= ============= =============

Legalization of the wider scan flops moved cells by at most 4.3 um.

4. Scan shift simulation
========================

``make scan-shift-bf_subarray`` writes the netlist of the scan database,
simulates it in Icarus with the PDK's cell models and the project's SRAM
models, and shifts a pseudo-random pattern of 1,200 bits through every chain
with ``scan_en`` high. The chain lengths come from the insertion report, and
a chain of odd length returns the pattern inverted. The run gave:

.. code-block:: text

   chain 0    567 flops    634 bits checked      0 errors
   chain 1    568 flops    633 bits checked      0 errors
   chain 2    568 flops    633 bits checked      0 errors
   chain 3    568 flops    633 bits checked      0 errors
   PASS scan shift through every chain

The PDK ships behavioural models for RVT only, so LVT and SLVT cells are
simulated by their RVT twins, and flop outputs are given 50 ps so that a
clock that passes a gate does not race the data of the flop before it.
``make scan-shift-test`` applies ``tests/cases/scan_bypassed_flop.tcl``,
which takes one flop of chain 3 out of its chain, and the check fails on it:

.. code-block:: text

   FAIL scan shift through every chain
        chain 3: 315 of 633 bits wrong, first at cycle 567

The same check on the routed database
(``make scan-shift-bf_subarray SCAN_DB=build/bf_subarray/5_2_route.odb``),
with its clock tree and 1,824 hold buffers, also found no error in any
chain. Each simulation took about 50 s. Capture mode and ATPG coverage were not
run.
