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
delay-line SRAM at mid-height on the west edge), from `make picture-bf_subarray`.

**Status: not signed off.** The design is placed (partition) and floorplanned
(top). Scan, clock trees, routing, GDS and the full sign-off run are not done
yet, and every open item stands in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock period at SS, partition placed (ideal clock, OCV, uncertainty) | 941 ps | WNS +181.3 ps, TNS 0 | run "Centre pins on the M5 tracks" in runs/runs.rst, commit below |
| Latency at zero delay | at most 22 cycles, equal in all subarrays | 19 by design; bench figure pending | doc/specification.rst section 4 |
| Throughput | at least 983.04 Msps | bench figure pending | `signoff run --only bench` |
| Partition cells | ceiling 50,000 | 19,715 synthesized, 19,364 placed | runs/bf_subarray_floorplan.rst |
| Top's own cells | ceiling 28,000 | 5,582 synthesized | runs/treherne_bf_early.rst |
| SLVT share | at most 32% | 0% at placement | runs/bf_subarray_vt_plan.rst |
| Partition utilization | 52% routed | 44.6% placed (sized for 52% after growth) | runs/bf_subarray_floorplan.rst |
| Channels | at most 12 um | 11.8 um columns, 11.9 um spine | `make floorplan-treherne_bf` report |
| Outline | 2:1 | 470.9 x 235.4 um, 2.000 | `make floorplan-treherne_bf` report |
| Setup and hold at SS and FF, insertion, skew, IR drop, DRC, LVS | specification | not measured yet | |

The figures come from the runs named, on the commit that adds this table.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from it counts as signed off. It also needs Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3,
Tcl with tcllib (the synthesis script reads JSON with it), and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

    make test                     # the CI checks, as .ci/run calls them
    make place-bf_subarray        # partition through detailed placement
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
