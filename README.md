# tof_ranging

tof_ranging is the pulsed time-of-flight ranging processor of a laser tracker
SoC, hardened as one flat macro on IHP SG13G2 at 137 MHz. It averages the
echoes of up to 65,536 laser shots on a target and a reference channel in
eight two-port SRAMs, finds the coarse peak of each channel, correlates the
target against a 64-sample template from the reference echo over 33 lags in
three lanes, refines the peak to 1/256 sample, corrects for amplitude walk and
a calibrated offset, and delivers a range-checked delay on a valid/ready
stream. The specification is in doc/plan.rst and doc/interface.rst.

| Placement, run r10 | Final layout, run r10 |
|---|---|
| ![placement of run r10, macros outlined](runs/r10_placement.png) | ![final layout of run r10](runs/r10_final.png) |

## Targets and results

The figures are those of the three-lane layout, built by the flow at commit
fc0c04d and signed off with SIGNOFF PASS (run r10).
Slow is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Processing cycles, 16-shot measurement | at most 424 | 417 | r10, signoff `bench` |
| Capture cycles, 16 shots | at most 4,096 | 4,096 | r10, signoff `bench` |
| Results bit-exact against the model | all runs | 8 of 8 pass, and the test-mode bench | r10, signoff `bench` |
| Line and branch coverage | 90% | 100%, 100% | r10, signoff `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (27 and 19 by the main bench alone) | r10, signoff `mutants` |
| Setup slack, slow corner, sign-off timing | at least 0 | +0.239 ns | r10 |
| Hold slack, fast corner, sign-off timing | at least 0 | +0.040 ns | r10 |
| clk skew at the slow corner | aim 0.365 ns (5% of the period) | 0.559 ns, **not met**, in signoff/pending | r10, signoff `clocks` |
| clk mean insertion at the slow corner | aim below 2 ns | 1.706 ns (registers 1.612 to 2.123 ns) | r10 |
| Hold delay cells at the clock tree stage | fewer than r06's 889 | 408 | r10 |
| Static IR drop per rail | at most 3% | 0.32% (3.9 mV) | r10 |
| Power on the workload, typical | | 100.9 mW, of which SRAMs 42.2 mW and clock 23.9 mW | r10 |
| Synthesized cells | at most 64,000 | 42,762 | r10 |
| Placed standard cells | about 50,000 (three lanes) | 50,273 | r10 |
| Die area | at most 2,699,474 um2 (the three-lane die; 2,820,901 until release 1.1) | 2,699,473 um2 | r10 |
| Utilization at the outline | 56% | 56.0% at the floorplan, 60.0% final | r10 |
| DRC, LVS and routing | clean | 0 markers, LVS passes | r10 |

**Release 1.0** is the layout of run r10, rebuilt byte for byte from a clean
checkout by the release run r11 (commit fc0c04d): `make signoff RECORD=1`
gave **SIGNOFF PASS** (31 passed) and the project's own checks passed 17 of
17 with BUILD given as an absolute path (with the default BUILD, a relative
path or a link, check-antenna and check-antenna-fault could not write their
reports until release 1.1 gave KLayout absolute paths), and `signoff run --release` on the release commit 544e735 gave
**SIGNOFF PASS** with nothing open (runs/r11_release.rst). The release note, with the exit criteria and what
stays open, is runs/release_1.0.rst; the known risks of the requirements on
this layout are in runs/risks.rst.

## Release 1.1

Release 1.1 adds AMPLITUDE_MIN, a floor on the peak amplitude below which a
result is not flagged in range, as a functional ECO on release 1.0's routed
database, which make rebuilds byte for byte from the frozen scripts. The
frozen RTL and testbench stay as released, and the RTL, model, bench and
case changes are patches in eco/ that make applies to a copy in the build
folder. The ECO adds 193 cells, removes, resizes and moves none, and
reroutes only the nets of its own list (runs/r12_eco.rst, the layout
picture runs/r14_patch.png). Both releases build from one checkout:
`make signoff` gives release 1.0 and `make signoff-eco` release 1.1.

| Target | Limit | Release 1.0 (r10, r13) | Release 1.1 (r14) |
|---|---|---|---|
| Processing cycles, 16-shot measurement | at most 424 | 417 | 417 |
| Bench runs bit-exact against the model | all runs | 8 of 8 and the test-mode bench | 9 of 9 and the test-mode bench |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Setup slack, slow, sign-off timing | at least 0 | +0.239 ns | +0.039 ns |
| Setup slack, typical and fast | at least 0 | +1.625 ns, +2.273 ns | +1.602 ns, +2.260 ns |
| Hold slack, fast, sign-off timing | at least 0 | +0.040 ns | +0.040 ns |
| Equivalence with the synthesis of its RTL | all points | passes | passes (the patched RTL) |
| Cells added, removed, resized, moved | planned 208, 0, 0, 0 at most | | 193, 0, 0, 0 |
| Nets rerouted | planned 457 at most | | 414 |
| New flops' clk insertion, slow and fast | near the mean | | 1.837 to 1.843 ns and 0.690 to 0.695 ns, against means of 1.818 and 0.681 ns (flow extraction) |
| Placed standard cells | about 50,000 | 50,273 | 50,466 |
| Power on the workload, typical | | 100.9 mW | 101.1 mW |
| Static IR drop per rail | at most 3% | 0.32% | 0.32% |
| DRC, LVS and routing | clean | 0 markers, LVS passes | 0 markers, LVS passes |
| Sign-off | SIGNOFF PASS | 32 passed (r13) | 32 passed (r14) |

**Release 1.1** was built and signed off by run r14 at commit 7eb2f0f: `make
signoff-eco` from a clean checkout with an empty build folder, the default
BUILD as a link, rebuilt release 1.0 byte for byte, applied the ECO in 4.5
minutes and gave **SIGNOFF PASS** (32 passed), and the project's own checks
passed 18 of 18 on the ECO's layout. `make signoff` from the same checkout
gave **SIGNOFF PASS** for release 1.0 with its own checks 17 of 17. The
release commit 9c30173 adds records and documents, the integration tables
of release 1.1 and two make fixes that change no built file, and `signoff
run --release` on it gave **SIGNOFF PASS** with nothing open for release
1.1 (33 passed) and for release 1.0 (32 passed). The record is
runs/r14_release_1.1.rst, the release note runs/release_1.1.rst.
The ECO's setup slack at slow is 0.200 ns below
release 1.0's, on the register file's worst path, from the tap on the
access strobe and coupling of the new wires (runs/r12_eco.rst).

## Release 1.2

Release 1.2 is release 1.1's function (the frozen RTL and testbench with the
patches of eco/) implemented anew from synthesis in a die a tenth smaller,
for a cost-reduced SoC floorplan: 1,909.00 x 1,272.66 um, the largest 3:2
outline under the goal of 2,429,525 um2 in signoff/tof_ranging_compact.limits.toml.
The clocks, modes, ports, pin sides, corners and limits are release 1.1's.
The derivative runs release 1.0's scripts for placement, routing and the
final stage, and its own for the floorplan, the power grid, the clock tree
and the repair stage (runs/r15_compact_first.rst, runs/r16_compact_clock_tree.rst).
Releases 1.0 and 1.1 keep their scripts and rebuild byte for byte from the
same checkout. `make compact` builds it in `$(BUILD)/compact`, and `make
signoff-compact` signs it off with signoff/tof_ranging_compact.toml.

| Target | Limit | Release 1.0 (r10, r13) | Release 1.2 (r16) |
|---|---|---|---|
| Die | 3:2, at most 2,429,525 um2 for release 1.2 | 2,011.68 x 1,341.90 um, 2,699,473 um2 | 1,909.00 x 1,272.66 um, 2,429,508 um2 |
| Core | | 1,991.52 x 1,319.22 um | 1,888.80 x 1,247.40 um |
| Utilization at the floorplan and final | | 56.0%, 60.0% | 62.5%, 66.8% |
| Standard-cell area, final | | 806,283 um2 | 804,249 um2 |
| Placed standard cells | about 50,000 | 50,273 | 50,104 |
| Hold delay cells at the clock tree stage | | 408 | 311 |
| Overflow at global route | 0 | 0 | 0 |
| Setup slack and TNS, slow, sign-off timing | at least 0 | +0.239 ns, 0 | +0.081 ns, 0 |
| Hold slack, fast, sign-off timing | at least 0 | +0.040 ns | +0.024 ns |
| clk skew, slow | aim 0.365 ns | 0.559 ns, not met | 0.268 ns |
| clk mean insertion, slow | below 2 ns | 1.706 ns | 1.899 ns |
| Static IR drop of the block, VDD and VSS | at most 1% for release 1.2 (3% in all) | 0.32% | 0.36%, 0.34% |
| Power on the workload, typical | | 100.9 mW | 99.6 mW |
| Processing cycles, 16-shot measurement | at most 424 | 417 | 417 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%, 100%; 28 of 30, 20 of 20 | 100%, 100%; 28 of 30, 20 of 20 (release 1.1's bench) |
| DRC, LVS and routing | clean | 0 markers, LVS passes | 0 markers, LVS passes |
| Sign-off | SIGNOFF PASS | 32 passed (r13, r17) | 31 passed (r16, recorded), 32 under the release bars (r17) |

**Release 1.2** is the layout of run r16, rebuilt byte for byte by the
release run r17 from a clean checkout of commit fb1da5e with an empty build
folder and the default BUILD, a link. There `make signoff-compact RELEASE=1`
gave **SIGNOFF PASS** under the release bars (32 passed, its figures equal
to the tof_ranging_compact rows of runs/signoff.csv) and the project's own
checks passed 21 of 21, among them the stricter antenna deck, the SRAM band
fault and the feed-point comparison. From the same checkout `make signoff
RELEASE=1` gave **SIGNOFF PASS** for release 1.0 (32 passed, own checks 17
of 17) and `make signoff-eco RELEASE=1` for release 1.1 (33 passed, own
checks 18 of 18), each with its released checksums of GDS, netlist and SPEF
(runs/r17_release_1.2.rst). The tree-stage and global-route figures are the
flow's. The block's own drop stays under the 1% share that
the plan gives it, and the integration notes state it. CI runs the
derivative through placement with its early sign-off, its floorplan check
with the planted faults and the SRAM band fault, in 14 to 16 minutes in all
with the rest of the test command.

RTL freeze: the RTL is frozen at commit f5c9926 with three lanes, the count
that comes nearest the planned size (report r01 and the review of runs r03
to r07), and with it the outline: a die of 2,011.68 x 1,341.90 um
(2,699,472 um2) and a core of 1,991.52 x 1,319.22 um (2,627,253 um2). A
later RTL change needs a reason from a report, a review or a failing test.
The planned size is about 50,000 placed cells at three lanes; the first
estimate of 32,000 lies below even the synthesized logic (see the
specification, section Size).

The flow, sign-off and the hand-off views time the standard cells with the
kit's own Liberty (revision 0.1.4, in `$PDK_ROOT/ihp-sg13g2/libs.ref`) at
every corner; signoff/tof_ranging.toml names it in place of the flow
platform's older copy, which sign-off read before. The clock skew aim is
not met and stands in signoff/pending with its figure. The four-lane layout
of runs r01 to r07 (commit db7a646) stays in the run table as history.

## Release 1.3

Release 1.3 is the 150 MHz speed grade: release 1.1's function with `clk`
at 6.667 ns at the slow corner, in release 1.0's outline, pins and corners,
for a converter of 600 MS/s. Its sources are release 1.1's with the patches
of grade150/ (the walk multiply in two stages, a SHOTS copy and a rounding
stage in each peak scaler, register selects decoded on the cfg side, ID
0x5446_0303), and the locked testbench runs on them at 6.667 ns. The
processing start and every later event move by one cycle (doc/interface.rst).
The grade is laid out anew from synthesis with release 1.0's and release
1.2's scripts, unchanged, run from a shadow root whose constraints are
constraints/150mhz/ (doc/plan.rst, runs/r18 to r21). `make grade150` builds
it in `$(BUILD)/grade150`, and `make signoff-grade150` signs it off with
signoff/tof_ranging_150mhz.toml.

| Target | Limit | Release 1.1 (r14) | Release 1.3 (r21) |
|---|---|---|---|
| clk period at slow | 6.667 ns for release 1.3 | 7.30 ns | 6.667 ns |
| Setup slack and TNS, slow, sign-off timing | at least 0 | +0.039 ns, 0 | +0.041 ns, 0 |
| Hold slack, fast, sign-off timing | at least 0 | +0.040 ns | +0.032 ns |
| Processing cycles, 16-shot measurement | at most 424 | 417 | 418 |
| Synthesized cells | at most 64,000 | 42,897 | 43,641 |
| Placed standard cells | about 50,000 | 50,466 | 51,107 |
| Standard-cell area, final | | 809,270 um2 | 827,087 um2 |
| Utilization at the floorplan and final | | 56.0%, 60.0% | 56.8%, 60.8% |
| clk skew, slow | aim 5% of the period (0.365, 0.333 ns) | 0.573 ns, not met | 0.277 ns |
| clk mean insertion, slow | below 2 ns | 1.706 ns (release 1.0) | 1.871 ns |
| Hold delay cells at the clock tree stage (flow) | | 408 | 411 |
| Overflow at global route (flow) | 0 | 0 | 0 |
| Static IR drop of the block | at most 1% for release 1.3 (3% in all) | 0.32% | 0.37% |
| Power on the workload, typical | near 110 mW expected | 101.1 mW | 111.6 mW |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%, 100%; 28 of 30, 20 of 20 | 100%, 100%; 28 of 30, 20 of 20 |
| DRC, LVS and routing | clean | 0 markers, LVS passes | 0 markers, LVS passes |

**Release 1.3** is the layout of run r21, rebuilt byte for byte in the
release run r22 with the default BUILD, a link to an empty folder. On the
release commit 8026f45, `make signoff-grade150 RELEASE=1` gave **SIGNOFF
PASS** under the release bars (32 passed, its figures equal to the
tof_ranging_150mhz rows of runs/signoff.csv) and the project's own checks
passed 21 of 21, the reset proof on the grade's own sources among them.
`make signoff RELEASE=1`, `make signoff-eco RELEASE=1` and `make
signoff-compact RELEASE=1` gave **SIGNOFF PASS** for releases 1.0 (32
passed, own checks 17 of 17), 1.1 (33 passed, 18 of 18) and 1.2 (32 passed, 21 of
21), each with its released checksums (runs/r22_release_1.3.rst). The
grade's figures are sign-off's, from run r21, except where the flow is
named. Its clock tree meets the grade's skew aim, which
the configuration holds as a goal with the mean insertion and the block's
1% share of the drop. CI runs the grade's function checks, its placement
with the early sign-off and its floorplan check with the planted faults.
From a fresh clone, with an empty HOME, `.ci/run` passed 16 of 16 steps in
22.7 minutes while two layout runs shared the machine, so no check of an
earlier release was left out.

## Building

The flow needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the
sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts.

| Command | Result |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants, the flow through placement, the early sign-off and the floorplan check of release 1.0, of the compact derivative and of the 150 MHz grade, and the SRAM band fault; its last line counts the steps that passed and failed |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final` | one stage each of release 1.0, into `$(BUILD)` (default build/) |
| `make views` | GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, the stand-alone SDC of each mode, the scan description and the checksums of them all in `$(BUILD)/views` |
| `make views-commit` | copies the text views and the checksums into views/, where sign-off's rebuilt check holds them to each build (the GDS, netlist and SPEF are not committed) |
| `make integration-tables`, `risk-figures` | the pin, timing, strap and scan tables of the integration notes (doc/integration_tables.rst), and runs/risk_figures.rpt |
| `make signoff` | rebuilds to GDS and views, runs `signoff run` and the project's own checks; `RECORD=1` records the run in runs/signoff.csv, `RELEASE=1` holds it to the release bars (`--release`), `SIGNOFF_JOBS` sets sign-off's cores |
| `make check-function`, `check-early` | `signoff run --only lock,design,bench,coverage,mutants`, and `--early` on the placed database |
| `make eco-source`, `check-function-eco` | the release 1.1 sources (the frozen RTL, testbench, model and cases with the patches of eco/) in `$(BUILD)/eco/src` with their design file, and the same function checks on them with signoff/tof_ranging_eco.toml |
| `make eco-layout`, `eco-synth`, `eco-views`, `eco-views-commit`, `eco-picture` | release 1.1 in `$(BUILD)/eco`: the ECO on release 1.0's final database (flow/eco_amplitude.tcl, then the patch's nets routed around the held wires and spliced back), the synthesis of the patched RTL, its views with the early Liberty views, their copy into views/1.1/, and pictures with the ECO's cells highlighted |
| `make signoff-eco` | rebuilds release 1.0 where needed, applies the ECO, and runs `signoff run` with signoff/tof_ranging_eco.toml and the project's own checks on the ECO's layout (`RECORD=1` and `SIGNOFF_JOBS` as for `make signoff`) |
| `make check-floorplan`, `check-floorplan-faults` | the floorplan and scan check, and its planted faults |
| `make compact`, `compact-place`, `compact-regions` | release 1.2 in `$(BUILD)/compact` to GDS, or through placement, and the cell fill of each floorplan region of its placement |
| `make compact-views`, `compact-views-commit`, `compact-integration-tables` | the views of the compact layout in `$(BUILD)/compact/views`, with the early Liberty views, their copy into views/compact/, and the integration tables of them in doc/integration_tables_compact.rst |
| `make signoff-compact`, `signoff-compact-run` | `signoff run` with signoff/tof_ranging_compact.toml and the project's own checks on the compact layout, the SRAM band fault among them, or `signoff run` alone (`RECORD=1` and `SIGNOFF_JOBS` as for `make signoff`) |
| `make compact-power-sources` | rewrites signoff/tof_ranging_compact_power.toml, the IR feed points on the TopMetal1 straps of the compact power grid, to be committed when the grid changes |
| `make check-early-compact`, `check-floorplan-compact`, `check-floorplan-compact-faults` | the early sign-off of the compact placement, and the floorplan and scan check with the compact targets (the utilization in the compact floorplan report and the region settings of flow/compact.mk) and its planted faults |
| `make check-sram-bands-fault` | the SRAM supply band check on a copy of the compact power grid without the VDD straps over the array band of one mirrored macro, which the check must name |
| `make grade150-source`, `check-function-grade150` | the release 1.3 sources (release 1.1's copy with the patches of grade150/) in `$(BUILD)/grade150/src` with their design file, and the function checks on them with signoff/tof_ranging_150mhz.toml |
| `make grade150`, `grade150-synth`, `grade150-floorplan`, `grade150-pdn`, `grade150-place`, `grade150-cts`, `grade150-route`, `grade150-eco`, `grade150-regions` | release 1.3 in `$(BUILD)/grade150`, synthesized at 6.667 ns and laid out in release 1.0's outline, to GDS or to one stage, and the cell fill of each floorplan region; each stage runs its script from a shadow root in the build folder, whose constraints are those of constraints/150mhz/ |
| `make grade150-views`, `grade150-views-commit`, `grade150-integration-tables`, `grade150-risk-figures` | the grade's views with the early Liberty views, their copy into views/150mhz/, the integration tables of them in doc/integration_tables_150mhz.rst, and runs/risk_figures_150mhz.rpt |
| `make signoff-grade150`, `signoff-grade150-run` | `signoff run` with signoff/tof_ranging_150mhz.toml and the project's own checks on the grade's layout at 6.667 ns, or `signoff run` alone (`RECORD=1`, `RELEASE=1` and `SIGNOFF_JOBS` as for `make signoff`) |
| `make grade150-power-sources` | rewrites signoff/tof_ranging_150mhz_power.toml, the IR feed points on the TopMetal1 straps of the grade's power grid |
| `make check-early-grade150`, `check-floorplan-grade150`, `check-floorplan-grade150-faults` | the early sign-off of the grade's placement, and the floorplan and scan check at the utilization in the grade's floorplan report, with its planted faults |
| `make check-scan`, `check-xprop`, `check-tm2`, `check-antenna`, `check-loop` | scan flush through every chain, four-state reset simulation, TopMetal2 spacing, the stricter antenna deck on the GDS, accumulate loop report (the TopMetal2 and antenna checks each have a `-fault` target that must catch a planted fault) |
| `make check-sdc`, `check-liberty`, `check-scan-description`, `check-reset-proof` | the hand-off SDC in plain OpenSTA against the flow's slack, the Liberty views against timing on the layout at each corner (with `EARLY_VIEWS=1` also the early views against the early analysis, and `check-liberty-early-fault`), the scan description against the traced chains, and the equivalence proof of the two reset mutants; each has a `-fault` target that must fail |

`THREADS` (default 8) sets the thread count of every tool, and a stage is
redone when the content of its inputs changes, the thread count included.
Runs repeat exactly only at a fixed count.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file, top `tof_ranging` |
| tb/, tests/ | the testbench, its cases (tests/cases/, generated by gen_cases.py), the long test, the scan and reset checks |
| model/ | the bit-exact reference model |
| constraints/ | SDC of the modes `func` and `shift`, and in constraints/150mhz/ the functional SDC of the 150 MHz grade |
| flow/ | Yosys and OpenROAD scripts by stage, settings, checks |
| signoff/ | the sign-off configuration, the specification's limits, pending items |
| doc/ | plan, interface, integration notes, design review, verification |
| runs/ | the run table and records |
| views/ | the committed hand-off views (LEF, Liberty, mode SDCs, scan description) and the checksums of every view |
