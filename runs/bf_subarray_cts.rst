=================================
Clock tree of the partition
=================================

1. Design
=========

The stage ``4_2_cts`` (``flow/cts.tcl``) builds the tree on the scan
database with BUFx12 (LVT) buffers, sink clusters of 20 within 30 um and
clock wires estimated on M5. Both corners are loaded from this stage on.
The SRAM clock pins are taken off ``clk`` before the tree is built and
joined to it afterwards, because the tree builder would otherwise put them
on its macro tree. After the tree, ``::clock_tree_built`` is set and the SDC
is read again, so that the port budgets count from the mean clock arrival.
Setup is then repaired at SS and hold at both corners with a margin of
10 ps.

Note that the tree builder also counts the 25 clock gates as macro sinks
(``Clock net "clk" for macros has 25 sinks``) and builds the 268 ungated
flops a tree of their own (``clk_regs``), which it delays by 16 buffers to
meet the gated branches.

2. Cause and fix
================

In the first run each SRAM clock pin was joined to the nearest leaf net of
the ungated register tree. That leaf stood 60 um from the delay-line SRAM,
whose pin then saw a 214 ps slew and a late clock:

.. code-block:: text

   22   72.1   63.8   59.9  297.6 ^ clkbuf_leaf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
             213.7   92.1  389.7 ^ u_delay_line.u_ram.u_ram/wclk (fakeregfile_128x64)

The SRAM inputs then needed 117 ps of hold at FF, and hold repair inserted
2,754 buffers. In the second run each SRAM gets its own BUFx12 beside its
clock pin. Every ungated net of the tree (46 of them) is tried as its
input, and the one that brings the SRAM nearest the flops' median latency at
SS (265.0 ps) is kept. Both SRAMs came out on ``delaynet_6_clk``:

.. code-block:: text

   cts: u_codebook.u_ram.u_ram/clk fed from delaynet_6_clk, 260.1 ps at SS against the median 265.0 ps
   cts: u_delay_line.u_ram.u_ram/rclk fed from delaynet_6_clk, 261.0 ps at SS against the median 265.0 ps

3. Results
==========

Insertion and skew are taken from ``report_clock_latency`` over every flop
and SRAM clock pin, which counts the 5% OCV derates (early against late).
The midpoint figures are the mean of early and late latency at each pin,
as the port budgets use them. The results of both runs are given in the
following table.

======================================= ============== ==============
Figure                                  First run      Second run
======================================= ============== ==============
Insertion, SS, derated (ps)             389.6          315.3
Skew, SS, derated (ps)                  169.2          95.0
Insertion, FF, derated (ps)             256.9          188.7
Skew, FF, derated (ps)                  129.5          61.3
Flop latency, SS, midpoint (ps)         234.8 to 297.8 234.8 to 296.4
SRAM latency, SS, midpoint (ps)         305.4, 367.2   258.6, 261.4
Flop latency, FF, midpoint (ps)         135.6 to 177.6 135.6 to 177.6
SRAM latency, FF, midpoint (ps)         182.8, 242.6   147.1, 154.6
Hold buffers                            2,754          1,787
Worst setup slack, SS (ps)              +1.2           +8.3
Worst hold slack, SS (ps)               +25.5          +25.4
Worst hold slack, FF (ps)               +6.8           +6.8
Design area (um2)                       4929           4859
Runtime (s)                             89             563
======================================= ============== ==============

The second run was repeated once the scan enable paths had become
multicycle paths in the flow (see the scan record). The tree, its latencies
and the slacks came out the same, with 1,783 hold buffers before the change
and 1,787 after, and the table gives the repeat. The midpoint figures were
taken on the database before the change.

Insertion is within the specification's 350 ps at both corners. The
derated skew at SS (95.0 ps) is over the specification's 80 ps, and the
midpoint spread is 61.6 ps. The spread comes from the ungated tree, whose
flops reach 296 ps against 235 ps for the earliest gated flop, so the
balance of gated and ungated branches is the next item for the tree. Hold
repair stopped at +6.8 ps at FF, short of its 10 ps margin. The balancing
loop takes about 3 minutes for each SRAM on placement estimates.
