# Treherne-BF

Treherne-BF is the transmit hybrid delay beamformer of a mmWave 5G radio unit,
one per polarization. Eight beams of 12-bit I/Q enter at 983.04 Msps; each of
eight subarray partitions selects four beams, applies complex weights from a
256-entry codebook, delays the sum by 0 to 255 samples and a fractional
all-pass, and drives 14-bit I/Q to the DAC interface. It is built in ASAP7 at
1.0625 GHz (941 ps) at SS, as a top level `treherne_bf` around eight copies
of the hardened partition `bf_subarray`, with a metal-only B stepping made from it.

![Routed treherne_bf](runs/treherne_bf_final.png)

The routed top (462.2 x 231.1 um): eight partitions drawn as their
outlines, the broadcast stages and spine repeaters in the spine, ingress,
status and the response FIFO in the west strip, the output pipes and their
repeaters spread along the north and south strips to the east strip.
Drawn by `make picture-treherne_bf` from the final database of the top of
the sign-off runs of 1e729ec and ecc9fd2 (runs/power_up_strobe.rst);
`runs/bf_subarray_final.png` shows the partition, whose layout is that of
release 1.1.

**Status: the base revision is signed off; the B stepping, and so the design as a whole, is not.**
The timing reference reset now clears the strobe capture from its pin
(design review row 21), so the top was laid out again, with a new routed
ECO stage for the output ports' hold, and the B stepping was built again on
it. The sign-off run is `make signoff RELEASE=1 THREADS=8 JOBS=7
CPUS=0-12` at commit ecc9fd2 (2,499 s), on a build folder that was empty
at the start of that work and whose stages make had built from the same
committed files. Every step but the two B sign-offs passed. A first run at
1e729ec gave the same figures, but its top sign-off had started beside the
partition's and found no partition report, which a154b0c mends
(runs/power_up_strobe.rst).

- The partition and the top each give **SIGNOFF PASS** under the release
  bars (29 and 30 checks), and every own check of both levels passes,
  flat timing of the whole block among them (latest clock sink 581.6 ps
  against 595 ps, skew 79.3 ps). The partition's figures are those of
  release 1.1.
- Both B levels fail under the release bars on the frozen check's M1
  item alone, where the command counts new V1 vias and base via enclosures
  put back as changes of M1 (a `tool:` row, tried again with signoff 1.6d).
  The XOR stands in: every layer through M1 is identical to the base, and
  every respin check passes. The B partition and the B top each passed 29
  checks (DRC, LVS, equivalence with the patched RTL, slack and IR drop
  among them); the B top also fails levels, since the B partition fails.
  The B stepping is therefore not signed off.
- The B stepping's patches in `eco/` were made again on the new base. Those
  of 0cf69e7 build the B stepping of release 1.1 (runs/release_1_1.rst).
- No release (a run from a clean clone) has been made of this revision,
  and the hand-off folders were built from this run's databases.

Release 1.0 (5d69afd, runs/release_1_0.rst) missed the insertion limit at
the top (599.1 ps), which release 1.1 (cdf7495) met. The open items stand
in `signoff/pending`. The figures that rest on the SRAMs' abstract,
typical-only views (power, IR drop, SRAM timing) are estimates. RTL freeze
is declared below.

## Targets and results

The figures in the following table come from the sign-off run of ecc9fd2
(runs/power_up_strobe.rst) unless a row names another run. Bench figures
come from the sign-off command's bench, coverage and mutant checks of that
run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS (release bars) | **SIGNOFF PASS**, 29 checks | ecc9fd2 |
| Partition die area | at most 10,300 um2 | 10,114.7 um2 (98.58 x 102.60 um) | same |
| Partition utilization (routed) | 52%, within 1 point | 52.1% | same, `make check-routed-bf_subarray` |
| Setup and hold, partition (sign-off, SPEF) | at least 0 | +77.4 ps at SS, +9.4 ps at FF | same |
| Partition insertion and skew (nominal, SS) | at most 350 ps, 80 ps | 266.5 ps, 54.4 ps | same, `make flat-timing-bf_subarray` |
| Static IR drop, partition | 1% per rail | 0.83% VDD, 0.76% VSS (estimate) | ecc9fd2 |
| Spare cells, partition | at least 2% | 532 of 20,190 cells after scan (2.63%), 19 clusters, 8 spare ports | ecc9fd2, `make check-spares-bf_subarray` |
| SLVT share | at most 32% | 0.3% of 23,949 partition cells, 0.6% of 16,310 top cells | same, `make check-routed-*` |
| Latency at zero delay | at most 22 cycles, equal in all subarrays | 19 cycles, spread 0 | same, bench test=workload |
| Throughput | at least 983.04 Msps | 983.12 Msps | same |
| Coverage and mutants (top) | 90% lines and branches; 85% all, 70% control | 100% lines, 99.0% branches; 93%, 100% | same |
| Block die area | at most 108,500 um2 | 106,833 um2 (462.24 x 231.12 um, 2.000) | same |
| Channels | at most 12 um | 11.6 um columns, 11.9 um spine | runs/treherne_bf_outline.rst (ad11ea2) |
| Top setup and hold, sign-off (SPEF, partitions by their views) | at least 0 | +77.1 ps at SS, +10.9 ps at FF | ecc9fd2 |
| Flat timing of the whole block | at least 0 | setup +71.7 ps, hold +28.9 ps at SS; setup +256.9 ps, hold +9.2 ps at FF | ecc9fd2, `make flat-timing-treherne_bf` |
| Block insertion and skew (nominal, SS) | at most 595 ps, 100 ps | 581.6 ps, 79.3 ps; 0 of 21,123 sinks outside 495 to 595 ps | same |
| Port skew at SS (sign-off) | at most 47.05 ps | 40.9 ps, mean clock arrival at the top's own registers 543.6 ps | same |
| Static IR drop, top | 2% per rail | 0.93% VDD, 0.84% VSS (estimate) | same |
| Power, workload at TT | | 221.5 mW, 205.4 mW of it in the eight partitions at 25.67 mW each (estimate) | same |
| Spine straps | every M5 strap joined to both outer rails | 85 of 85 on each rail | ecc9fd2, `make check-straps-treherne_bf` |
| Spare cells, top | at least 2% | 2.31% (376 of 16,310 cells), 6 clusters, 64 spare ports | same, `make check-spares-treherne_bf` |
| Scan | four chains a partition, chains through every partition, own chain on tref_clk | partition 4 chains, top 5 chains, 0 errors | same, `make scan-shift-*` |
| Block cells (estimate about 214,000 placed; specification section 13: about 206,000 routed) | | 207,902 routed (8 x 23,949 + 16,310) | same |
| Sign-off, top | SIGNOFF PASS (release bars) | **SIGNOFF PASS**, 30 checks | ecc9fd2 |
| B stepping, base-layer XOR | every layer through M1 identical | 20 of 20 layers identical at the B partition, the commit-rule top and the B top | ecc9fd2, `make respin-xor` |
| B stepping, gates per change | at most 30 spare gates | commit rule 16, saturation flag 2 + 28 | same, `make respin-checks` |
| B stepping, cells and clock tree | no cell added or moved, tree unchanged | 0 added, removed, resized or moved at each stage; 322 partition and 586 top clock nets unchanged | same |
| Commit rule alone, equivalence | proven against its patched RTL | equiv PASS; frozen open on the `tool:` item (51 M1 changes) | same |
| B partition timing (sign-off, SPEF) | at least 0 | setup +75.5 ps at SS, hold +10.0 ps at FF | same |
| B top flat timing | at least 0, slew at most 320 ps | setup +72.0 ps and hold +30.2 ps at SS, setup +257.0 ps and hold +9.2 ps at FF, no slew or capacitance miss; 80 ECO nets timed, worst setup +74.2 ps, at most 204.7 ps of slew at SS | same, `make respin-timing` |
| Sign-off, B partition | SIGNOFF PASS (release bars) | **SIGNOFF FAIL**: 29 passed, frozen fails on its `tool:` item (5 M1 changes); XOR passes | same |
| Sign-off, B top | SIGNOFF PASS (release bars) | **SIGNOFF FAIL**: 29 passed (DRC, LVS, routing, equivalence with its patched RTL, slack with setup +74.2 ps at SS and hold +10.5 ps at FF, IR drop, record, goals among them); failed: frozen (`tool:` item, 111 M1 changes) and levels (the B partition fails) | same |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode, both levels and revisions | built from this run's databases by `make handoff`: `build/handoff/base` and `build/handoff/b` | `make handoff` |

Clock insertion and skew are judged on nominal arrivals at every flip-flop
and SRAM clock pin, without the OCV derates, as the specification's
section 9 defines them.

## RTL freeze

The RTL was frozen at commit 5c4fab4. One change has been made since, for
design review row 21 and the failing power-up rounds of `test=both_resets`: the timing
reference reset clears the strobe capture from its pin (93b4832). Every
later change to `rtl/` needs its reason from a report, a review row or a
failing test.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from it counts as signed off. It also needs Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout,
SymbiYosys with the ABC and Yices engines, Python 3, Tcl with tcllib (the synthesis script reads JSON with it), and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, whose KLayout
technology generator and DEF-to-GDS merge script the GDS rule calls where
they lie.

## Use

    make test                     # the CI checks, as .ci/run calls them
    make final-bf_subarray        # partition to its final database
    make views-bf_subarray gds-bf_subarray abstract-bf_subarray
    make final-treherne_bf gds-treherne_bf
    make signoff                  # both levels and the B stepping, signoff and every own check
    make signoff RELEASE=1        # the same with the release bars
    make views-treherne_bf        # the top's abstract and timing views
    make handoff                  # base and B views in build/handoff/base and b
    make flat-timing-bf_subarray  # flat timing and clock limits in sta
    make scan-shift-bf_subarray   # shift a pattern through every chain
    make mutant-proofs            # prove the mutant survivors unseen at the ports
    make respin-synth             # B stepping: patched copies, netlists
    make respin-bench             # B stepping testbench on the patched copy
    make respin-bf_subarray respin-treherne_bf   # B stepping on the final databases
    make respin-checks            # spares taken, cells, clock tree, XOR, timing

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
| doc/ | Specification, interface specification, design review, integration guide |
| runs/ | Run table, run records, layout pictures |
| tests/cases/ | Bad inputs that the own checks must catch |
