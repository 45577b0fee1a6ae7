Release 1.2
===========

Release 1.2 of tof_ranging is the compact derivative for a cost-reduced SoC
floorplan. It carries release 1.1's function, the frozen RTL and testbench
with the patches of eco/, implemented anew from synthesis in a die a tenth
smaller. The die of 1,909.00 x 1,272.66 um is the largest 3:2 outline under
the goal of 2,429,525 um2 in signoff/tof_ranging_compact.limits.toml. The
clocks, modes, ports, pin sides, corners and limits are release 1.1's, with
``clk`` at 7.30 ns. The derivative runs release 1.0's scripts for
placement, routing and the final stage, and its own for the floorplan, the
power grid, the clock tree and the repair stage (`r15
<r15_compact_first.rst>`_, `r16 <r16_compact_clock_tree.rst>`_). Releases
1.0 and 1.1 keep their scripts and rebuild byte for byte from the same
checkout. Release 1.2 is the layout of run r16, whose last build r16d wrote
its views in views/compact/ and its rows of signoff.csv, and it was
rebuilt byte for byte by the release run r17 from commit fb1da5e.

Results
-------

The figures are sign-off's, except the hold delay cells, which are the tree
stage's report, and the overflow, which is global routing's.

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Target
     - Limit
     - Release 1.0 (r10, r13)
     - Release 1.2 (r16)
   * - Die
     - 3:2, at most 2,429,525 um2
     - 2,011.68 x 1,341.90 um, 2,699,473 um2
     - 1,909.00 x 1,272.66 um, 2,429,508 um2
   * - Core
     -
     - 1,991.52 x 1,319.22 um, 2,627,253 um2
     - 1,888.80 x 1,247.40 um, 2,356,089 um2
   * - Utilization at the floorplan and final
     -
     - 56.0%, 60.0%
     - 62.5%, 66.8%
   * - Standard-cell area, final
     -
     - 806,283 um2
     - 804,249 um2
   * - Placed standard cells
     - about 50,000
     - 50,273
     - 50,104
   * - Hold delay cells at the clock tree stage
     -
     - 408
     - 311
   * - Overflow at global route
     - 0
     - 0
     - 0
   * - Setup slack and TNS, slow, sign-off timing
     - at least 0
     - +0.239 ns, 0
     - +0.081 ns, 0
   * - Hold slack, fast, sign-off timing
     - at least 0
     - +0.040 ns
     - +0.024 ns
   * - ``clk`` skew, slow
     - aim 0.365 ns
     - 0.559 ns, not met
     - 0.268 ns
   * - ``clk`` mean insertion, slow
     - below 2 ns
     - 1.706 ns
     - 1.899 ns
   * - Static IR drop of the block, VDD and VSS
     - at most 1% for release 1.2, 3% in all
     - 0.32% (3.9 mV)
     - 0.36% (4.3 mV), 0.34% (4.0 mV)
   * - Power on the workload, typical
     -
     - 100.9 mW
     - 99.6 mW
   * - Processing cycles, 16-shot measurement
     - at most 424
     - 417
     - 417
   * - Coverage, mutants
     - 90%, and 26 of 30, 14 of 20
     - 100%, 100%, and 28 of 30, 20 of 20
     - 100%, 100%, and 28 of 30, 20 of 20 (release 1.1's bench)
   * - DRC, LVS and routing
     - clean
     - 0 markers, LVS passes
     - 0 markers, LVS passes
   * - Sign-off
     - SIGNOFF PASS
     - 32 passed (r13, r17)
     - 31 passed (r16, recorded), 32 under the release bars (r17)

The block's own drop stays under the 1% share that the plan gives it, and
the integration notes state it. The placement and congestion pictures are
r15_placement.png and r15_congestion.png, since r16 reused r15's
placement, and the final layout is r16_final.png.

Sign-off
--------

The release run r17 ran in a clean checkout of commit fb1da5e with an empty
build folder and the default BUILD, a link, at 8 threads. ``make
signoff-compact RELEASE=1`` gave **SIGNOFF PASS** under the release bars
(32 passed), with its figures equal to the tof_ranging_compact rows of
signoff.csv, and the project's own checks passed 21 of 21. These include
the stricter antenna deck, the SRAM band fault and the comparison of the
committed feed points with the grid. From the same checkout ``make signoff
RELEASE=1`` gave **SIGNOFF PASS** for release 1.0 (32 passed, own checks 17
of 17) and ``make signoff-eco RELEASE=1`` for release 1.1 (33 passed, own
checks 18 of 18), each with its released checksums of GDS, netlist and
SPEF (`r17 record <r17_release_1.2.rst>`_). The release run r22 of release
1.3 gave **SIGNOFF PASS** for release 1.2 again (32 passed, own checks 21 of
21) with its released GDS.

CI runs the derivative through placement with its early sign-off, its
floorplan check with the planted faults and the SRAM band fault, in 14 to
16 minutes in all with the rest of the test command.

Open
----

* The skew aim is met by release 1.2 only. The ``clk`` skew row of
  signoff/pending stays open for releases 1.0 and 1.1.
* Hold at the fast corner keeps 0.024 ns, against 0.040 ns in release 1.0,
  and the mean insertion of 1.899 ns is close to its 2 ns aim.
* The SRAM clock pins see 0.17 ns of clock slew at the typical corner in
  the flow's report, as in release 1.0, because each SRAM's clock buffer
  stands beside its branch at the die's centre. The pin's Liberty limit of
  0.476 ns holds, and sign-off's clock slew over the registers is 0.119 ns.
* The repair stage gives a diode to every SRAM input within 2 um of a
  flagged gate, since a marker inside the macro does not name its pin, so
  six nets got one for two gates.
* The derivative's floorplan, tree and repair scripts start from copies of
  release 1.0's, which stay byte for byte as released, so the duplicates
  tool lists their shared lines (three pairs). With the repair stage's
  repeated lock and release of the placed cells and three short make
  recipes that repeat those of releases 1.0 and 1.1, it lists nine pairs in
  all.
* The open items of release 1.0 stand: no ATPG or capture test,
  equivalence only with scan_enable at 0, no glitch power, assumed IR feed
  points, and no metal fill or density check.

Rebuilding
----------

Check out the release commit fb1da5e, or the release commit of a later
release, and build with ``make compact`` and then ``make signoff-compact
RELEASE=1``. The layout goes to ``$(BUILD)/compact``, and sign-off reads
signoff/tof_ranging_compact.toml. Two make runs must not start together on
one build folder. The targets of release 1.2 are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make compact``, ``compact-place``, ``compact-regions``
     - the layout to GDS, or through placement, and the cell fill of each
       floorplan region of its placement
   * - ``make compact-views``, ``compact-views-commit``,
       ``compact-integration-tables``
     - the views in ``$(BUILD)/compact/views`` with the early Liberty views,
       their copy into views/compact/, and their integration tables in
       doc/integration_tables_compact.rst
   * - ``make signoff-compact``, ``signoff-compact-run``
     - ``signoff run`` with signoff/tof_ranging_compact.toml and the
       project's own checks, the SRAM band fault among them, or ``signoff
       run`` alone (``RECORD=1``, ``RELEASE=1`` and ``SIGNOFF_JOBS`` as for
       ``make signoff``)
   * - ``make compact-power-sources``
     - rewrites signoff/tof_ranging_compact_power.toml, the IR feed points
       on the TopMetal1 straps of the compact grid, to be committed when the
       grid changes
   * - ``make check-early-compact``, ``check-floorplan-compact``,
       ``check-floorplan-compact-faults``
     - the early sign-off of the placement, and the floorplan and scan check
       with the compact targets (the utilization in the compact floorplan
       report and the region settings of flow/compact.mk) and its planted
       faults
   * - ``make check-sram-bands-fault``
     - the SRAM supply band check on a copy of the compact grid without the
       VDD straps over the array band of one mirrored macro, which the check
       must name
