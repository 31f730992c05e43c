# Treherne-BF

Treherne-BF is the transmit hybrid delay beamformer of a mmWave 5G radio unit,
one per polarization. Eight beams of 12-bit I/Q enter at 983.04 Msps; each of
eight subarray partitions selects four beams, applies complex weights from a
256-entry codebook, delays the sum by 0 to 255 samples and a fractional
all-pass, and drives 14-bit I/Q to the DAC interface. It is built in ASAP7 at
1.0625 GHz (941 ps) at SS, as a top level `treherne_bf` around eight copies
of the hardened partition `bf_subarray`, with a metal-only B stepping to follow.

![Placed bf_subarray](runs/bf_subarray_place.png)

The placed partition (99.7 x 104.8 um, codebook SRAM on the east edge,
delay-line SRAM at mid-height on the west edge), from `make picture-bf_subarray`
on commit f7c304d.

**Status: not signed off.** The partition is scanned, clock-tree built and
routed; the top is floorplanned with its eight partitions. The top's own
placement, clock tree and routing, the GDS of both levels and the full
sign-off run are not done yet, and every known miss stands in
`signoff/pending`.

## Targets and results

The figures below come from the runs named in `runs/runs.rst`, made on the
tree of commit d73d5bd, and from `signoff run --only bench,coverage,mutants`
on commit 21ab5d7.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, partition routed (OCV, uncertainty, SPEF) | WNS at least 0 at 941 ps | +62.9 ps, TNS 0 | Scan enable multicycle, rebuilt (5_2_route) |
| Hold at FF, partition routed | at least 0 | +0.2 ps | same |
| Partition clock insertion | at most 350 ps | 315.3 ps at SS, 188.7 ps at FF | same (4_2_cts) |
| Partition clock skew | at most 80 ps | **95.0 ps at SS with OCV (miss)**, 61.3 ps at FF | same (4_2_cts) |
| Partition routing | M2 to M6, no overflow, no violation | overflow 0, 0 router violations | same (5_1_grt, 5_2_route) |
| Scan | four chains per partition | 567, 568, 568, 568 flops, shift simulation passes | Scan insertion record |
| Latency at zero delay | at most 22 cycles, equal in all subarrays | 19 cycles, spread 0 | bench, test=workload |
| Throughput | at least 983.04 Msps | 983.12 Msps | bench, test=workload |
| Coverage (top) | 90% lines and branches | 100% lines, 99.0% branches | `--only coverage` |
| Mutants (top) | 85% all, 70% control | 90%, 90% | `--only mutants` |
| Partition cells | ceiling 50,000 | 19,715 synthesized, 21,680 routed | runs/bf_subarray_floorplan.rst |
| Top's own cells | ceiling 28,000 | 5,582 synthesized | runs/treherne_bf_early.rst |
| SLVT share | at most 32% | 0% at placement, not yet counted after routing | runs/bf_subarray_vt_plan.rst |
| Partition utilization | 52% routed | 44.6% placed; routed figure not yet taken | runs/bf_subarray_floorplan.rst |
| Channels | at most 12 um | 11.8 um columns, 11.9 um spine | `make floorplan-treherne_bf` |
| Outline | 2:1 | 470.9 x 235.4 um, 2.000 | `make floorplan-treherne_bf` |
| Block insertion and skew, IR drop, DRC, LVS, sign-off timing | specification | not measured yet | |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from it counts as signed off. It also needs Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3,
Tcl with tcllib (the synthesis script reads JSON with it), and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

    make test                     # the CI checks, as .ci/run calls them
    make place-bf_subarray        # partition through detailed placement
    make route-bf_subarray        # scan, clock tree, global and detailed routing
    make scan-shift-bf_subarray   # shift a pattern through every chain
    make floorplan-treherne_bf    # top floorplan with eight partitions
    signoff run signoff/treherne_bf.toml --only lock,design,bench

`build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| sim/ | Simulation models of the two SRAM macros |
| model/ | Reference model, cycle-exact at the ports |
| tb/ | Self-checking top-level testbench |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD stage scripts, settings, flow.mk |
| scripts/ | Own checks and the layout picture |
| signoff/ | Sign-off configurations, locked limits, pending items |
| doc/ | Specification, interface specification, design review |
| runs/ | Run table, run records, layout picture |
| tests/cases/ | Bad inputs that the own checks must catch |
