Runs
====

Each row is one run of the flow from a clean build folder at the commit
named. Slack is at the slow corner (1.08 V, 125 C) with 5% derate and the
3% setup uncertainty, with ideal clocks before the clock tree. Area is the
standard-cell area from the placement report, macros excluded.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 10 10 10 10 10 20

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01
     - synthesis
     -
     -
     -
     -
     -
     - 47,582
     - 660,637
   * - r02a
     - placement
     - -0.540
     - -4.35
     - not run
     - 0
     - not run
     - 52,906
     - 790,776
   * - r02b
     - placement
     - -0.721
     - -9.46
     - not run
     - 0
     - not run
     - 52,919
     - 791,347
   * - r02c
     - placement
     - +0.395
     - 0
     - not run
     - 0
     - not run
     - 53,471
     - 801,376

   * - r03
     - sign-off
     - -0.197
     - -0.346
     - +0.041
     - 0
     - 54,917
     - 56,553
     - 891,622
   * - r04
     - detailed route
     - -0.032
     - -0.032
     - +0.004
     - 0
     - 0 (router)
     - 53,445 placed
     - 801,279 placed

   * - r05
     - sign-off, timing, layout, decks
     - +0.200
     - 0
     - +0.047
     - 0
     - 0
     - 56,695
     - 892,779
   * - r06
     - release, whole sign-off, SIGNOFF PASS
     - +0.201
     - 0
     - +0.047
     - 0
     - 0
     - 56,695
     - 892,779
   * - r07
     - release after the flow clean-up, SIGNOFF PASS with faults and record
     - +0.201
     - 0
     - +0.047
     - 0
     - 0
     - 56,695
     - 892,779
   * - r08
     - final, three lanes, flow figures
     - +0.113
     - 0
     - +0.013
     - 0
     - 0 (router)
     -
     -
   * - r09
     - sign-off, SIGNOFF FAIL (clock fanout)
     - +0.067
     - 0
     - +0.037
     - 0
     - 0
     - 50,265
     - 805,955
   * - r10
     - sign-off, SIGNOFF PASS
     - +0.239
     - 0
     - +0.040
     - 0
     - 0
     - 50,273
     - 806,283
   * - r11
     - release 1.0 from a clean checkout, SIGNOFF PASS, own checks 17 of 17
     - +0.239
     - 0
     - +0.040
     - 0
     - 0
     - 50,273
     - 806,283
   * - r12a
     - ECO, new flops on existing leaves (flow extraction)
     - +0.081
     - 0
     - +0.039
     - 0
     - 0
     - 50,442
     -
   * - r12c
     - ECO with taps and its own leaf buffers, 512 nets rerouted
     - +0.114
     - 0
     - +0.040
     - 0
     - 0
     - 50,466
     -
   * - r12f
     - ECO routed around held wires (flow extraction)
     - +0.039
     - 0
     - +0.040
     - 0
     - 0
     - 50,466
     - 809,270
   * - r13
     - release 1.0 with the default BUILD link, SIGNOFF PASS, own checks 17 of 17
     - +0.239
     - 0
     - +0.040
     - 0
     - 0
     - 50,273
     - 806,283
   * - r14
     - release 1.1 from a clean checkout, SIGNOFF PASS
     - +0.039
     - 0
     - +0.040
     - 0
     - 0
     - 50,466
     - 809,270
   * - r15
     - release 1.2 compact die, release 1.0's tree and repair (scratch sign-off)
     - +0.062
     - 0
     - +0.028
     - 0
     - 0
     - 50,579
     - 811,019
   * - r16
     - release 1.2 with its own tree and repair stage
     - +0.081
     - 0
     - +0.024
     - 0
     - 0
     - 50,104
     - 804,249
   * - r17
     - release 1.2 from a clean checkout, SIGNOFF PASS under the release bars
     - +0.081
     - 0
     - +0.024
     - 0
     - 0
     - 50,104
     - 804,249
   * - r18
     - release 1.3 trial: release 1.1 at 6.667 ns, placed on release 1.0's floorplan
     - +0.037
     - 0
     -
     - 0
     -
     - 48,280
     - 738,030
   * - r19
     - release 1.3 RTL round 1 through detailed routing (scratch)
     - +0.073
     - 0
     - -0.013
     - 0
     - 0
     -
     -
   * - r20
     - release 1.3 RTL round 2 through the repair stage (scratch)
     - +0.041
     - 0
     - +0.032
     - 0
     - 0
     -
     -
   * - r21
     - release 1.3, the grade's own build and sign-off
     - +0.041
     - 0
     - +0.032
     - 0
     - 0
     - 51,107
     - 827,087
   * - r22
     - releases 1.0 to 1.3 from clean clones, SIGNOFF PASS under the release bars
     - +0.041
     - 0
     - +0.032
     - 0
     - 0
     - 51,107
     - 827,087
   * - r23
     - release 1.3's power by unit, kind and phase (no layout)
     -
     -
     -
     -
     -
     -
     -
   * - r24
     - release 1.4 trial, the clock gates through the flow of 1.3, partial sign-off (88.1 mW)
     - +0.322
     - 0
     - +0.024
     - 0
     -
     -
     -
   * - r25
     - release 1.4's first layout with spare cells and power recovery, sign-off (88.7 mW), rebuilt failed on the views' arc order, pins moved from 1.3's
     - +0.182
     - 0
     - +0.019
     - 0
     - 0
     - 52,421
     - 849,027
   * - r26
     - release 1.4's layout on release 1.3's pins, clean clone, partial sign-off recorded (88.7 mW)
     - +0.184
     - 0
     - +0.027
     - 0
     -
     - 52,383
     - 848,370
   * - r27
     - releases 1.0, 1.1, 1.2 and 1.4 on commit 6fb66d2, SIGNOFF PASS under the release bars; 1.4's own reset proof fails
     - +0.184
     - 0
     - +0.027
     - 0
     - 0
     - 52,383
     - 848,370

Records: r01_first_synthesis.rst (cell counts, ties and the lane count),
r02_placed_timing.rst (the placed timing closure at the trial netlist),
r03_first_signoff.rst (the first whole sign-off run), r04_routed.rst (the
frozen RTL through detailed routing), r05_closed.rst (that layout repaired
and checked), r06_release.rst (the release: ``make signoff`` from a clean
checkout, which rebuilt r05's layout byte for byte and gave SIGNOFF PASS,
recorded in signoff.csv) and r07_release.rst (the same after the flow
scripts shared their procedures and the configuration gained planted faults:
the same layout byte for byte, SIGNOFF PASS with faults and record). From
r03 on, slack is after the clock tree with
extracted parasitics, r03's and r05's to r07's from sign-off and r04's from
the flow's own extraction. Cell counts leave out fill and include the tree
and repair buffers. accumulate_loop.rpt is written by flow/final_report.tcl. signoff.csv is
written by ``signoff run --record`` (``make signoff RECORD=1``).
r06_final.png is the final four-lane layout, written by flow/8_final.tcl.
r08_three_lanes.rst covers r08 to r10 at three lanes: the outline, the
clock tree, the correlation before detailed routing, the Liberty and the
surviving mutants. rc_correlation.rst gives the fit of flow/rc.tcl.
r10_placement.png and r10_congestion.png are r10's placement and its
congestion estimate (flow/4_place.tcl), r10_final.png its final layout.
r11_release.rst is the release run, release_1.0.rst the release note with
its exit criteria, and risks.rst the known risks on the release layout
(figures in risk_figures.rpt, written by flow/risk_figures.tcl).
accumulate_loop.rpt now holds the 20 worst loop paths of r11's layout.
From r08 on, runs are at 8 threads and the four-lane runs r01 to r07 stay as
history.
r12_eco.rst covers the ECO's development runs r12a to r12f, with the targets
of the release run derived from them, r13_release_1.0_check.rst release 1.0
with the default build folder, and r14_release_1.1.rst the release run of
release 1.1, whose note is release_1.1.rst. r14_layout.png and
r14_patch.png show release 1.1 with the ECO's cells highlighted (``make
eco-picture``, flow/eco_picture.tcl), over the die and over the patch's
area. accumulate_loop_1.1.rpt holds r14's 20 worst loop paths.
r15_compact_first.rst covers release 1.2's first pass in the compact die
with release 1.0's tree (placement, congestion and the scratch sign-off),
with r15_placement.png and r15_congestion.png from flow/4_place.tcl, and
r16_compact_clock_tree.rst the derivative's own clock tree and repair
stage, with r16_final.png its final layout. accumulate_loop_compact.rpt
holds r16's 20 worst loop paths, and regions are measured by
flow/region_fill.tcl (``make compact-regions``). r17_release_1.2.rst is
the release run of all three releases from one checkout.
r18_grade150_trial.rst is the 150 MHz grade's trial with its class table
(flow/path_classes.tcl), r19_grade150_round1.rst and
r20_grade150_round2.rst its two RTL rounds, and r21_grade150_layout.rst the
grade's own build and sign-off, with r21_placement.png, r21_congestion.png
and r21_final.png. accumulate_loop_150mhz.rpt holds r21's 20 worst loop
paths at 6.667 ns. r22_release_1.3.rst is the release run of all four
releases.
r23_power_analysis.rst splits release 1.3's power by unit, kind and phase,
with the generated tables r23_power_units.rst, r23_power_phases.rst and
r23_power_measures.rst (flow/power_units.py, flow/power_phases.py,
flow/power_measures.py). r24_grade150_power_trial.rst is release 1.4's
trial with its clock gates, and r25_grade150_release_1.4.rst release 1.4's
first layout and sign-off, with r25_power_units.rst (its power by unit),
r25_placement.png, r25_congestion.png and r25_final.png, and
r26_grade150_layout.rst the release layout on release 1.3's pins, with
r26_power_units.rst and r26_final.png. r27_release_1.4.rst is the release
run of releases 1.0, 1.1, 1.2 and 1.4, and the release note is
release_1.4.rst. accumulate_loop_150mhz.rpt holds r26's 20 worst loop
paths.
