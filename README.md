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
Drawn by the commands of `make picture-treherne_bf` from the final
database of the top of the sign-off steps of commit 004b604
(runs/clean_signoff_004b604.rst), which gave SIGNOFF PASS;
`runs/bf_subarray_final.png` shows the partition of the same run.

**Status: the base revision is signed off; the B stepping is built on it
and passes every check except one item of the command's frozen check.**
The locked limits hold the outline that the specification's 52%
utilization gives: a partition die of at most 10,300 um2 and a block die of
at most 108,500 um2. `make signoff` ran as one command from a clean
checkout of commit 004b604 with an empty build folder
(runs/clean_signoff_004b604.rst):

- The partition, routed at 52.1% on a die of 10,114.7 um2, gives
  **SIGNOFF PASS** (29 checks, die-area goal and record included), and
  every own check of the partition passes.
- The top (die 106,833 um2) gives **SIGNOFF PASS** (30 checks, DRC, LVS,
  IR drop, slack, electrical, clocks, the four goals and the record among
  them), and every own check passes: flat setup +15.7 ps and hold
  +31.0 ps at SS, hold +10.5 ps at FF, insertion 588.9 ps with every sink
  in the band, skew 86.0 ps, spares 2.30%, 85 of 85 spine straps joined,
  five scan chains shifted.
- Commit 004b604 is the **base revision** of the respin.

The B stepping (runs/respin_eco.rst, section 8) was built by the respin
targets of commit 0e6256d on the databases of that run, at both levels:

- B partition: 29 sign-off checks pass (DRC, LVS, routing, equivalence with
  the patched RTL resynthesized, bench, gate simulation, timing, IR drop
  among them). It stays **SIGNOFF OPEN** on the frozen check's M1 item,
  where the command counts new V1 vias and base via enclosures put back as
  changes of M1 (a `tool:` row, tried again with signoff 1.6d). The XOR
  stands in: every layer through M1 is identical to the base.
- Commit rule alone on the base top: proven equivalent to the RTL with its
  patch alone, 16 spare cells, no cell added or moved, clock tree
  unchanged, XOR identical through M1; frozen open on the same `tool:` item.
- B top: **SIGNOFF OPEN**, 29 sign-off checks pass (DRC, LVS, routing,
  equivalence, slack, electrical, clocks, IR drop, goals and record among
  them), open on the same frozen `tool:` item (115 M1 changes) and on
  levels, since the B partition is OPEN. Its first full run failed the
  record check for want of a row for this level, which a `--record` run
  of the bench, size, timing, power and layout checks then wrote; the
  second full run on the same databases gave this verdict.
- Every respin check passes: 16 spare cells for the commit rule and 2 + 28
  for the saturation flag (limit 30 each), no cell added or moved, clock
  tree unchanged, XOR 20 of 20 layers identical at all three layouts, flat
  timing of the B top at SS setup +13.9 ps and hold +31.0 ps, at FF hold
  +10.4 ps, no slew miss, four-state run clean.

Release 1.0 has not been run: `make signoff RELEASE=1` from a clean
checkout with an empty build folder, building both revisions, is the next
step, and the B levels cannot give SIGNOFF PASS under the release bars
while the command's frozen M1 item stays open.

The open items stand in `signoff/pending`. The figures that rest on the
SRAMs' abstract, typical-only views (power, IR drop, SRAM timing) are
estimates. RTL freeze is declared below.

## Targets and results

The first table gives the figures of the new outline from the sign-off
steps of commit 004b604, unless a row names another run. The second is that of the last signed-off databases (commit 00eb8d1),
whose outline the limits no longer allow: its partition figures come from
the run "Partition with spares, to GDS and views" in `runs/runs.rst`
(commit ed9d9a6), the top's from the sign-off steps on a clean checkout of
commit 00eb8d1 unless a row names another run, and the bench figures from
`signoff run --only bench,coverage,mutants` on commit 21ab5d7.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | runs/clean_signoff_004b604.rst |
| Partition die area | at most 10,300 um2 | 10,114.7 um2 (98.58 x 102.60 um) | same |
| Partition utilization (routed) | 52%, within 1 point | 52.1% | same, `make check-routed-bf_subarray` |
| Setup and hold, partition (sign-off, SPEF) | at least 0 | +77.4 ps at SS, +9.4 ps at FF | same |
| Partition insertion and skew (nominal, SS) | at most 350 ps, 80 ps | 266.5 ps, 54.4 ps | same, `make flat-timing-bf_subarray` |
| Static IR drop, partition | 1% per rail | 0.83% (estimate) | same |
| Spare cells, partition | at least 2% | 532 of 20,190 cells after scan (2.63%), 19 clusters | same, `make check-spares-bf_subarray` |
| Block die area | at most 108,500 um2 | 106,833 um2 (462.24 x 231.12 um, 2.000) | same |
| Channels | at most 12 um | 11.6 um columns, 11.9 um spine | runs/treherne_bf_outline.rst (ad11ea2) |
| Top setup and hold, sign-off (SPEF, partitions by their views) | at least 0 | +15.7 ps at SS, +13.8 ps at FF | runs/clean_signoff_004b604.rst |
| Flat timing of the whole block | at least 0 | setup +15.7 ps, hold +31.0 ps at SS; setup +261.9 ps, hold +10.5 ps at FF | same, `make flat-timing-treherne_bf` |
| Block insertion and skew (nominal, SS) | at most 595 ps, 100 ps | 588.9 ps, 86.0 ps, 0 of 21,123 sinks outside 495 to 595 ps | same |
| Spine straps | every M5 strap joined to both outer rails | 85 of 85 on each rail | same, `make check-straps-treherne_bf` |
| Spare cells, top | at least 2% | 2.30% (376 of 16,376 cells), 6 clusters, 64 spare ports | same, `make check-spares-treherne_bf` |
| Scan, top | chains through every partition, own chain on tref_clk | 5 chains (5,274 to 5,283 flops on clk, 4 on tref_clk), 0 errors | same, `make scan-shift-treherne_bf` |
| Block cells (estimate about 214,000 placed; specification section 13: about 206,000 routed) | | 169,299 placed (8 x 20,141 + 8,171), 207,968 routed (8 x 23,949 + 16,376, 004b604), 153,750 logic cells over all levels (`all_levels_cells`, 00eb8d1) | runs/treherne_bf_outline.rst (ad11ea2), runs/bf_subarray_utilization.rst |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks (DRC, LVS, IR, slack, electrical, clocks, goals and record among them) | runs/clean_signoff_004b604.rst |
| B stepping, base-layer XOR | every layer through M1 identical | 20 of 20 layers at the B partition, the commit-rule top and the B top | runs/respin_eco.rst section 8 (respin targets of 0e6256d on the 004b604 databases), `make respin-xor` |
| B stepping, gates per change | at most 30 spare gates | commit rule 16, saturation flag 2 + 28 | same, `make respin-checks` |
| B stepping, cells and clock tree | no cell added or moved, tree unchanged | 0 added and 0 moved at each stage, 322 partition and 585 top clock nets unchanged | same |
| B partition timing (sign-off, SPEF) | at least 0 | setup +74.1 ps at SS, hold +10.0 ps at FF | same |
| B top flat timing | at least 0, slew at most 320 ps | setup +13.9 ps and hold +31.0 ps at SS, setup +261.9 ps and hold +10.4 ps at FF, no slew or capacitance miss; worst ECO net +13.9 ps | same, `make respin-timing` |
| Commit rule alone, equivalence | proven against its patched RTL | equiv PASS, 6 of 6 items; frozen open on the `tool:` item | same |
| Sign-off, B partition | SIGNOFF PASS | **SIGNOFF OPEN**: 29 passed, frozen open on its `tool:` row (new V1 vias counted as M1); XOR passes | runs/respin_eco.rst section 8 |
| Sign-off, B top | SIGNOFF PASS | **SIGNOFF OPEN**: 29 passed (DRC, LVS, routing, equivalence, slack with setup +13.9 ps at SS and hold +13.8 ps at FF, electrical, clocks, IR drop, the four goals and record among them); open: frozen (`tool:` row, 115 M1 changes) and levels (the B partition is OPEN) | same |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode, both levels and revisions | built: `build/handoff/base` from the 004b604 databases, `build/handoff/b` from the B databases of 0e6256d, 22 files each with SHA256SUMS | `make handoff-base handoff-b` |

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, partition routed (OCV, uncertainty, SPEF) | WNS at least 0 at 941 ps | +50.1 ps, TNS 0 | runs/bf_subarray_final.rst |
| Hold at SS and FF, partition routed | at least 0 | +33.3 ps SS, +12.6 ps FF in the sign-off run (+15.3 ps FF in the flow) | same, runs/bf_subarray_signoff.rst |
| Partition clock insertion (nominal, SS) | at most 350 ps | 271.1 ps | same, `make flat-timing-bf_subarray` |
| Partition clock skew (nominal, SS) | at most 80 ps | 50.5 ps (35.4 ps at FF) | same |
| Partition routing | M2 to M6, no overflow, no violation | overflow 0, 0 router violations | same |
| Partition utilization (routed) | 52% | 50.4% (fails the 1-point band) | `make check-routed-bf_subarray` |
| SLVT share, partition | at most 32% | 0.4% | same |
| Spare cells, partition | at least 2% | 504 of 23,821 cells (2.12%), 18 clusters, 8 spare ports | `make check-spares-bf_subarray` |
| Scan, partition | four chains, clocked spare flops on them | 576, 577, 577, 577 flops; shift simulation passes | `make scan-shift-bf_subarray` |
| Four-state simulation | no control output unknown after reset, delays 0 and 255 | passes | `make check-four-state` |
| Latency at zero delay | at most 22 cycles, equal in all subarrays | 19 cycles, spread 0 | bench, test=workload |
| Throughput | at least 983.04 Msps | 983.12 Msps | bench, test=workload |
| Coverage (top) | 90% lines and branches | 100% lines, 99.0% branches | `--only coverage` |
| Mutants (top) | 85% all, 70% control | 90%, 90% | `--only mutants` |
| Mutant survivors | each caught, proved unseen, or open with its reason | 8 of 9 proved, 1 open | `make mutant-proofs`, runs/mutant_survivors.rst |
| Partition cells | ceiling 50,000 | 23,821 routed | runs/bf_subarray_final.rst |
| Top's own cells | ceiling 28,000 | 5,582 synthesized, 15,161 routed (hold and clock buffers, spares, taps) | runs/treherne_bf_early.rst, `make check-spares-treherne_bf` (00eb8d1, clean) |
| Channels | at most 12 um | 11.8 um columns, 11.9 um spine | `make floorplan-treherne_bf` |
| Outline | 2:1 | 470.9 x 235.4 um, 2.000 | `make floorplan-treherne_bf` |
| Top setup and hold, routed (sign-off, SPEF) | at least 0 | +30.1 ps at SS, +4.6 ps at FF | clean sign-off steps (00eb8d1) |
| Slew, top | at most 320 ps | no pin over at SS or TT in sign-off; in the flow 3 pins above the 256 ps routed margin, worst 298.8 ps | same, runs/treherne_bf_slew_eco.rst |
| Flat timing of the whole block | at least 0 | setup +30.1 ps, hold +18.5 ps at SS; setup +204.8 ps, hold +4.6 ps at FF | `make flat-timing-treherne_bf` (00eb8d1, clean) |
| Block insertion (nominal, SS) | at most 595 ps | 592.3 ps, every one of 21,107 sinks between 495 and 595 ps | same |
| Block skew (nominal, SS) | at most 100 ps | 63.1 ps (529.2 to 592.3 ps, median 558.7) | same |
| Top routing | M2 to M7, no overflow, no violation | overflow 0, 0 router violations after each ECO stage, 248 mm global route | runs/clean_signoff_00eb8d1.rst |
| Spare cells, top | at least 2% | 328 of 15,161 cells (2.16%), 6 clusters, 64 spare ports | `make check-spares-treherne_bf` (00eb8d1, clean) |
| Scan, top | chains through every partition, own chain on tref_clk | 5 chains (5,266 to 5,275 flops on clk, 4 on tref_clk); shift simulation passes | `make scan-shift-treherne_bf` (00eb8d1, clean) |
| Static IR drop, top | 2% per rail | 1.27% VSS, 0.82% VDD, with each partition's 25.6 mW (220.0 mW in all), estimate | clean sign-off steps (00eb8d1) |
| Sign-off, partition | SIGNOFF PASS | **SIGNOFF PASS** (28 checks; IR drop 0.84% against 1%, power 25.6 mW estimate), before the die-area goal was locked (10,440.8 um2 against 10,300) | runs/clean_signoff_00eb8d1.rst (00eb8d1), runs/bf_subarray_signoff.rst |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF PASS** (30 checks; DRC, LVS, IR, electrical, slack, clocks, record among them), before the die-area goal was locked (110,864 um2 against 108,500) | runs/clean_signoff_00eb8d1.rst (00eb8d1) |
Clock insertion and skew are judged on nominal arrivals at every flip-flop
and SRAM clock pin, without the OCV derates, as the specification's
section 9 defines them.

## RTL freeze

The RTL is frozen at commit 5c4fab4, the last commit that changed `rtl/`.
Every later change to `rtl/` needs its reason from a report, a review row
or a failing test.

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
