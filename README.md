# tof_ranging

tof_ranging is the pulsed time-of-flight ranging processor of a laser tracker
SoC, hardened as one flat macro on IHP SG13G2. It averages the echoes of up
to 65,536 laser shots on a target and a reference channel in eight two-port
SRAMs, finds the coarse peak of each channel, correlates the target against
a 64-sample template from the reference echo over 33 lags in three lanes,
refines the peak to 1/256 sample, corrects for amplitude walk and a
calibrated offset, and delivers a range-checked delay on a valid/ready
stream. `clk` runs at 137 MHz in releases 1.0 to 1.2 and at 150 MHz in the
speed grade, whose production revision is release 1.4. The
[plan](doc/plan.rst) and the [interface specification](doc/interface.rst)
define the design.

![final layout of release 1.4](runs/r26_final.png)

*Final layout of release 1.4, run r26.*

## Releases

Each release has a release note with its results against its targets, what
stays open and how to rebuild it. Slack and power are sign-off's. Setup is
timed at the slow corner (1.08 V, 125 C), hold at the fast corner (1.32 V,
-40 C) and power at the typical corner (1.20 V, 25 C).

| Release | Commit | Sign-off run | clk period | Setup slack, slow | Hold slack, fast | Power on the workload | Die | Placed cells |
|---|---|---|---|---|---|---|---|---|
| [1.0](runs/release_1.0.rst), three lanes | 544e735 | r10, r11 | 7.30 ns | +0.239 ns | +0.040 ns | 100.9 mW | 2,011.68 x 1,341.90 um | 50,273 |
| [1.1](runs/release_1.1.rst), AMPLITUDE_MIN as an ECO | 9c30173 | r14 | 7.30 ns | +0.039 ns | +0.040 ns | 101.1 mW | 2,011.68 x 1,341.90 um | 50,466 |
| [1.2](runs/release_1.2.rst), compact die | fb1da5e | r16, r17 | 7.30 ns | +0.081 ns | +0.024 ns | 99.6 mW | 1,909.00 x 1,272.66 um | 50,104 |
| [1.3](runs/release_1.3.rst), 150 MHz grade | 8026f45 | r21, r22 | 6.667 ns | +0.041 ns | +0.032 ns | 111.6 mW | 2,011.68 x 1,341.90 um | 51,107 |
| [1.4](runs/release_1.4.rst), the grade's production revision | 6fb66d2 | r26, r27 | 6.667 ns | +0.184 ns | +0.027 ns | 88.7 mW | 2,011.68 x 1,341.90 um | 52,383 |

Every release gave SIGNOFF PASS under the release bars on its release
commit. The release run r27 gave it again on commit 6fb66d2 for releases
1.0, 1.1, 1.2 and 1.4, each with the GDS of its release, and release 1.3
is rebuilt from 8026f45, where r22 signed it off. Release 1.4's own checks
passed 19 of 21, its reset proof and that proof's fault failing. The [run table](runs/README.rst)
lists every run and its record.

## Release 1.4 targets

| Target | Aim | Measured (r26) |
|---|---|---|
| Power on the workload, typical | at most 101.1 mW, release 1.1's | 88.7 mW |
| Setup at slow and hold at fast, both modes | at least 0 | +0.184 ns, +0.027 ns |
| Event cycles, processing of 16 shots | release 1.3's, 418 (bound 424) | 418 |
| ID | 0x5446_0304 | 0x5446_0304 |
| Spare cells | about 1% of the placed cells, more in the east region | 517 in 47 islands (1.05%), 27 islands in the east |
| `clk` skew and mean insertion, slow | at most 0.333 ns, below 2 ns | 0.290 ns, 1.932 ns |
| The block's static drop | at most 1% | 0.371% |
| Die | release 1.0's | 2,011.68 x 1,341.90 um |
| Pins | release 1.3's shapes | all 245 signal pins on release 1.3's shapes |
| Sign-off | SIGNOFF PASS under the release bars | run r27 |

## Open items

- Releases 1.0 and 1.1 miss the `clk` skew aim of 0.365 ns, with 0.559 ns
  (run r10) and 0.573 ns (run r14). The row stays open in signoff/pending.
  Releases 1.2 and 1.3 meet their aims.
- No ATPG pattern set or capture test exists. The scan flush checks shifting
  only, and equivalence holds scan_enable at 0.
- The power figures leave out glitches.
- The IR drop rests on assumed feed points on the TopMetal1 straps.
- The macro carries no metal fill, and its density was not checked.
- Sign-off still lists the two reset mutants, which the equivalence proof
  covers.
- Release 1.4's own reset proof fails, because the locked proof script does
  not read the clock gate wrapper (signoff/pending, reset_proof_150mhz).
- Release 1.4's spare flops lengthen the shift by 27 cycles on one chain
  and draw 0.33 mW.
- Release 1.3's signal pins stand at other places on their edges than
  release 1.1's, which its integration notes did not say. Release 1.4 keeps
  release 1.3's pins exactly.

The [integration notes](doc/integration.rst), section Open items, say what
the SoC must do for each, and the release notes add the items of their
release.

## Building

The flow needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the
machine's sign-off command `signoff`. That command is the project's
sign-off, and only its SIGNOFF PASS counts.

| Release | Layout | Sign-off |
|---|---|---|
| 1.0 | `make final` | `make signoff` |
| 1.1 | `make eco-layout` | `make signoff-eco` |
| 1.2 | `make compact` | `make signoff-compact` |
| 1.4 | `make grade150` | `make signoff-grade150` |

A sign-off target builds what it needs, runs `signoff run` and then the
project's own checks. `RECORD=1` records the run in runs/signoff.csv,
`RELEASE=1` holds it to the release bars (`--release`), and `SIGNOFF_JOBS`
sets sign-off's cores. Builds go to `$(BUILD)`, build/ by default, and two
make runs must not share one build folder at a time. `THREADS` (default 8)
sets every tool's thread count. A stage is redone when the content of its
inputs changes, the thread count included, so runs repeat exactly only at a
fixed count. The grade's patches and configuration are release 1.4's, so
release 1.3 is built from its release commit 8026f45. Each release note
lists the other targets of its release.

The test command is `make ci`. It runs the function checks with coverage and
mutants of releases 1.0, 1.1 and the grade, and the grade's flow through
placement with its spare cells, its early sign-off and its floorplan, scan
and spare check with their planted faults. The placement steps of the
frozen releases 1.0 and 1.2 run with their sign-off, not in CI. The last
line counts the steps that passed and failed. CI runs it from a fresh
clone through `.ci/run`, in 13 minutes beside a layout run (r26).

## Repository layout

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file, top `tof_ranging` |
| tb/, tests/ | the testbench, its cases (tests/cases/, generated by gen_cases.py), the long test, the scan and reset checks, the grade's planted faults (tests/grade150/, tests/spare/) and its power bench wrapper (tests/power/) |
| model/ | the bit-exact reference model |
| eco/, grade150/ | the patches of release 1.1 to the frozen sources, and those of the 150 MHz grade to release 1.1's |
| constraints/ | SDC of the modes `func` and `shift`, and in constraints/150mhz/ those of the 150 MHz grade |
| flow/ | Yosys and OpenROAD scripts by stage, settings, checks |
| signoff/ | the sign-off configuration of each release, the specification's limits, pending items |
| doc/ | plan, interface, integration notes, design review, verification |
| runs/ | the run table, run records and release notes |
| views/ | the committed hand-off views of release 1.0, and in views/1.1/, views/compact/ and views/150mhz/ those of the later releases |
