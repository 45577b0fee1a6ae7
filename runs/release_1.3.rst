Release 1.3
===========

Release 1.3 of tof_ranging is the 150 MHz speed grade, for a converter of
600 MS/s. It carries release 1.1's function with ``clk`` at 6.667 ns at
the slow corner, in release 1.0's outline, pins and corners. Its sources
are release 1.1's with the patches of grade150/, which put the walk
multiply in two stages, give each peak scaler a SHOTS copy and a rounding
stage, decode the register selects on the cfg side and set ID 0x5446_0303.
The locked testbench runs on them at 6.667 ns. The processing start and
every later event move by one cycle (the `interface specification
<../doc/interface.rst>`_). The grade is laid out anew from synthesis with
release 1.0's and release 1.2's scripts, unchanged, run from a shadow root
whose constraints are those of constraints/150mhz/ (the `plan
<../doc/plan.rst>`_, section Release 1.3, the 150 MHz speed grade, and runs
r18 to r21). Release 1.3 is the layout of run r21, its release commit is
8026f45, and its views are in views/150mhz/.

Results
-------

The grade's figures are sign-off's from run r21, except where the flow is
named.

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Target
     - Limit
     - Release 1.1 (r14)
     - Release 1.3 (r21)
   * - ``clk`` period at slow
     - 6.667 ns for release 1.3
     - 7.30 ns
     - 6.667 ns
   * - Setup slack and TNS, slow, sign-off timing
     - at least 0
     - +0.039 ns, 0
     - +0.041 ns, 0
   * - Setup slack, typical and fast
     - at least 0
     - +1.602 ns, +2.260 ns
     - +1.363 ns, +1.883 ns
   * - Hold slack, fast, sign-off timing
     - at least 0
     - +0.040 ns
     - +0.032 ns
   * - Processing cycles, 16-shot measurement
     - at most 424
     - 417
     - 418
   * - Synthesized cells
     - at most 64,000
     - 42,897
     - 43,641
   * - Placed standard cells
     - about 50,000
     - 50,466
     - 51,107
   * - Standard-cell area, final
     -
     - 809,270 um2
     - 827,087 um2
   * - Utilization at the floorplan and final
     -
     - 56.0%, 60.0%
     - 56.8%, 60.8%
   * - ``clk`` skew, slow
     - aim 5% of the period (0.365 ns, 0.333 ns)
     - 0.573 ns, not met
     - 0.277 ns
   * - ``clk`` mean insertion, slow
     - below 2 ns
     - 1.706 ns (release 1.0)
     - 1.871 ns
   * - Hold delay cells at the clock tree stage (flow)
     -
     - 408
     - 411
   * - Overflow at global route (flow)
     - 0
     - 0
     - 0
   * - Static IR drop of the block
     - at most 1% for release 1.3, 3% in all
     - 0.32%
     - 0.37% (0.367% on VDD, 0.366% on VSS)
   * - Power on the workload, typical
     - near 110 mW expected
     - 101.1 mW
     - 111.6 mW, of which the SRAMs take 46.1 mW and the clock 25.2 mW
   * - Coverage, mutants
     - 90%, and 26 of 30, 14 of 20
     - 100%, 100%, and 28 of 30, 20 of 20
     - 100%, 100%, and 28 of 30, 20 of 20
   * - DRC, LVS and routing
     - clean
     - 0 markers, LVS passes
     - 0 markers, LVS passes
   * - Sign-off
     - SIGNOFF PASS
     - 32 passed, and 33 under ``--release``
     - 31 passed (r21, recorded), 32 under the release bars (r22)

The grade's clock tree meets its skew aim, which the configuration holds as
a goal together with the mean insertion and the block's 1% share of the
drop. The accumulate loop keeps 1.98 ns or more in its 20 worst paths at
6.667 ns (accumulate_loop_150mhz.rpt). The pictures are r21_placement.png,
r21_congestion.png and r21_final.png.

Sign-off
--------

Run r21 built the grade with ``make grade150`` at commit ed634bb. Its first
sign-off failed hold in shift mode only, at -0.528 ns from the new held
selects to the register file, because the grade ran release 1.0's shift
constraints. The grade's own shift constraints (constraints/150mhz/) list
the held selects with the request fields. No stage reads the shift
constraints, so the layout stayed, and the views' shift SDC and scan
description were written again. The second
``make signoff-grade150 RECORD=1`` gave **SIGNOFF PASS** (31 passed,
recorded in signoff.csv), and the project's own checks passed 21 of 21 (`r21
record <r21_grade150_layout.rst>`_).

The release run r22 rebuilt the layout byte for byte with the default BUILD,
a link to an empty folder. The layout was built at commit d337ebe, and make
redid no stage once the clone moved to the release commit 8026f45. There
``make signoff-grade150 RELEASE=1`` gave **SIGNOFF PASS** under the release
bars (32 passed, its figures equal to the tof_ranging_150mhz rows of
signoff.csv), and the project's own checks passed 21 of 21, the reset proof
on the grade's own sources among them. In the other two clones, on the same
commit, ``make signoff RELEASE=1``, ``make signoff-eco RELEASE=1`` and
``make signoff-compact RELEASE=1`` gave **SIGNOFF PASS** for releases 1.0
(32 passed, own checks 17 of 17), 1.1 (33 passed, 18 of 18) and 1.2 (32
passed, 21 of 21), each with its released checksums (`r22 record
<r22_release_1.3.rst>`_).

CI runs the grade's function checks, its placement with the early sign-off
and its floorplan check with the planted faults. From a fresh clone with an
empty HOME, ``.ci/run`` passed all 16 of its steps, those of the earlier
releases among them, in 22.7 minutes while two layout runs shared the
machine.

Open
----

* Power on the workload is 111.6 mW, against 101.1 mW in release 1.1. The
  draft record r23 splits it by unit and kind and sizes the plan's
  candidate measures. No layout was run for it, and the production
  revision of the grade, release 1.4, is to bring the power down.
* The open items of release 1.0 that the integration notes list stand for
  release 1.3: no ATPG or capture test, equivalence only with scan_enable
  at 0, no glitch power, assumed IR feed points, and no metal fill or
  density check.
* signoff/pending holds no row for release 1.3. The ``clk`` skew row stays
  open for releases 1.0 and 1.1.

Rebuilding
----------

Check out the release commit 8026f45 and build with ``make grade150`` and
then ``make signoff-grade150 RELEASE=1``. Later commits carry release 1.4's
work in grade150/ and in the grade's sign-off configuration, so the grade's
targets there build release 1.4, not release 1.3. The layout goes to
``$(BUILD)/grade150``, and sign-off reads signoff/tof_ranging_150mhz.toml.
Two make runs must not start together on one build folder. The targets of
release 1.3 are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make grade150-source``, ``check-function-grade150``
     - the release 1.3 sources (release 1.1's copy with the patches of
       grade150/) in ``$(BUILD)/grade150/src`` with their design file, and
       the function checks on them with signoff/tof_ranging_150mhz.toml
   * - ``make grade150``, ``grade150-synth``, ``grade150-floorplan``,
       ``grade150-pdn``, ``grade150-place``, ``grade150-cts``,
       ``grade150-route``, ``grade150-eco``, ``grade150-regions``
     - the grade synthesized at 6.667 ns and laid out in release 1.0's
       outline, to GDS or to one stage, and the cell fill of each floorplan
       region. Each stage runs its script from the shadow root in the build
       folder
   * - ``make grade150-views``, ``grade150-views-commit``,
       ``grade150-integration-tables``, ``grade150-risk-figures``
     - the views with the early Liberty views, their copy into
       views/150mhz/, their integration tables in
       doc/integration_tables_150mhz.rst, and risk_figures_150mhz.rpt
   * - ``make signoff-grade150``, ``signoff-grade150-run``
     - ``signoff run`` with signoff/tof_ranging_150mhz.toml and the
       project's own checks on the grade's layout at 6.667 ns, or ``signoff
       run`` alone (``RECORD=1``, ``RELEASE=1`` and ``SIGNOFF_JOBS`` as for
       ``make signoff``)
   * - ``make grade150-power-sources``
     - rewrites signoff/tof_ranging_150mhz_power.toml, the IR feed points
       on the TopMetal1 straps of the grade's grid
   * - ``make check-early-grade150``, ``check-floorplan-grade150``,
       ``check-floorplan-grade150-faults``
     - the early sign-off of the grade's placement, and the floorplan and
       scan check at the utilization in its floorplan report, with its
       planted faults
