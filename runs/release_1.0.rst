Release 1.0
===========

Release 1.0 of tof_ranging is the three-lane macro of run r10, rebuilt from
a clean checkout by the release run r11 and handed to chip integration with
the views in views/ and the integration notes. The flow built the layout at
commit fc0c04d, and the release commit 544e735 adds records and documents
only. ``clk`` runs at 7.30 ns at the slow corner.

Results
-------

The figures are sign-off's from run r10, which r11 rebuilt byte for byte,
except where the flow is named.

.. list-table::
   :header-rows: 1
   :widths: 28 24 33 15

   * - Target
     - Limit
     - Measured
     - Run
   * - Processing cycles, 16-shot measurement
     - at most 424
     - 417
     - r10, signoff ``bench``
   * - Capture cycles, 16 shots
     - at most 4,096
     - 4,096
     - r10, signoff ``bench``
   * - Results bit-exact against the model
     - all runs
     - 8 of 8 pass, and the test-mode bench
     - r10, signoff ``bench``
   * - Line and branch coverage
     - 90%
     - 100%, 100%
     - r10, signoff ``coverage``
   * - Mutants caught
     - 26 of 30, 14 of 20
     - 28 of 30, 20 of 20 (27 and 19 by the main bench alone)
     - r10, signoff ``mutants``
   * - Setup slack, slow, sign-off timing
     - at least 0
     - +0.239 ns, TNS 0
     - r10
   * - Setup slack, typical and fast
     - at least 0
     - +1.625 ns, +2.273 ns
     - r10, r13
   * - Hold slack, fast, sign-off timing
     - at least 0
     - +0.040 ns
     - r10
   * - ``clk`` skew, slow
     - aim 0.365 ns, 5% of the period
     - 0.559 ns, **not met** (signoff/pending)
     - r10, signoff ``clocks``
   * - ``clk`` mean insertion, slow
     - below 2 ns
     - 1.706 ns, with the registers at 1.612 to 2.123 ns in the flow's
       extraction
     - r10
   * - Hold delay cells at the clock tree stage (flow)
     - fewer than r06's 889
     - 408
     - r10
   * - Overflow at global route (flow)
     - 0
     - 0
     - r10
   * - Static IR drop per rail
     - at most 3%
     - 0.32% (3.9 mV)
     - r10
   * - Power on the workload, typical
     -
     - 100.9 mW, of which the SRAMs take 42.2 mW and the clock 23.9 mW
     - r10
   * - Synthesized cells
     - at most 64,000
     - 42,762
     - r10
   * - Placed standard cells
     - about 50,000 at three lanes
     - 50,273
     - r10
   * - Standard-cell area, final
     -
     - 806,283 um2
     - r10
   * - Die
     - at most 2,699,474 um2, the three-lane die (2,820,901 um2 until
       release 1.1)
     - 2,011.68 x 1,341.90 um, 2,699,473 um2
     - r10
   * - Core
     -
     - 1,991.52 x 1,319.22 um, 2,627,253 um2
     - r10
   * - Utilization
     - 56% at the outline
     - 56.0% at the floorplan, 60.0% final
     - r10
   * - DRC, LVS and routing
     - clean
     - 0 markers, LVS passes
     - r10
   * - Sign-off
     - SIGNOFF PASS
     - 31 passed, and 32 under ``--release``
     - r10, r11

Exit criteria
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Criterion
     - Result
     - Run
   * - The sustained-workload run matches the model bit-exactly and shows
       the processing bound at three lanes on 16-shot measurements
     - 417 processing cycles against the bound of 424, every result
       bit-exact (signoff ``bench``, run ``+test=workload``)
     - r10, r11
   * - Every accumulate-loop path meets setup at the slow corner with OCV
       and no exception, and the 20 worst are filed
     - `accumulate_loop.rpt <accumulate_loop.rpt>`_ (``make check-loop``),
       from the release build
     - r11
   * - The views are built from the signed-off layout and compared by
       sign-off
     - LEF, Liberty at three corners, both mode SDCs, the scan description
       and the checksums of the GDS, netlist and SPEF views equal those
       committed (signoff ``rebuilt``, 8 of 8)
     - r10, r11

Sign-off
--------

``make signoff RECORD=1`` on the r10 build gave **SIGNOFF PASS** with 31
passed. The project's own checks of that run were cut short by a stray
``make`` and are not counted.

The release run r11 ran ``make signoff RECORD=1`` in a fresh checkout of
fc0c04d with an empty build folder named by its absolute path. Every stage
database equals r10's, sign-off gave **SIGNOFF PASS** (31 passed) and the
project's own checks passed 17 of 17. With the default BUILD, a relative
path or a link, check-antenna and check-antenna-fault could not write their
reports at that commit, because KLayout took a relative report path from
the folder of the GDS. ``signoff run --release`` on the release commit
544e735 gave **SIGNOFF PASS** (32 passed) with nothing open (`r11 record
<r11_release.rst>`_).

Release 1.1 gave KLayout absolute paths. Run r13 then rebuilt release 1.0
byte for byte at commit e1b46fe with the default BUILD, a link, and gave
**SIGNOFF PASS** (32 passed) with the own checks 17 of 17 (`r13 record
<r13_release_1.0_check.rst>`_). The release runs of the later releases
rebuilt it again byte for byte. In run r14 ``signoff run --release`` on
commit 9c30173 gave **SIGNOFF PASS** (32 passed), and in runs r17 and r22
``make signoff RELEASE=1`` gave **SIGNOFF PASS** (32 passed, own checks 17
of 17) with its released checksums. The known risks of the requirements
on this layout are in `Known risks on the final layout <risks.rst>`_.

Closed
------

* Three lanes, the count nearest the planned size (the first synthesis
  report r01 and the review of runs r03 to r07). The RTL was frozen again at
  f5c9926 and the outline derived again, a die of 2,011.68 x 1,341.90 um
  and a core of 1,991.52 x 1,319.22 um. A later RTL change needs a reason
  from a report, a review or a failing test. The planned size is about
  50,000 placed cells at three lanes, and the first estimate of 32,000 lies
  below even the synthesized logic (the plan, section Size).
* The clock tree designed for its causes. The slow-corner mean insertion is
  1.706 ns against 1.978 ns at four lanes, with 408 delay cells at the tree
  stage against 889 (`r08 to r10 <r08_three_lanes.rst>`_).
* Estimates before detailed routing from RC fitted to the extraction
  (flow/rc.tcl, `RC correlation <rc_correlation.rst>`_).
* One Liberty for the flow, sign-off and the views at every corner, the
  kit's revision 0.1.4 in ``$PDK_ROOT/ihp-sg13g2/libs.ref``.
  signoff/tof_ranging.toml names it in place of the flow platform's older
  copy, which sign-off read before.
* Two of the four surviving mutants caught by a test-mode bench, the other
  two proved equivalent from reset.
* Stand-alone mode SDCs, a scan description, and checks of both and of the
  Liberty views, each with a planted fault.

The four-lane layout of runs r01 to r07 (commit db7a646) stays in the
`run table <README.rst>`_ as history.

Open
----

* The ``clk`` skew aim of 0.365 ns is not met. Sign-off reads 0.559 ns at
  the slow corner, and the item stands in signoff/pending.
* No ATPG pattern set exists. The scan flush checks shifting only, and the
  equivalence checks compare with scan_enable at 0.
* The power figure leaves out glitches, since the activity comes from a
  simulation without cell delays.
* The IR drop rests on assumed feed points, one at mid-height of each
  full-height TopMetal1 strap.
* The macro carries no metal fill, and its density was not checked.
* The Liberty views carry only the late clock-to-output, so hold at the
  SoC on the output ports is optimistic.
* The two reset mutants stay listed by sign-off, which does not read the
  equivalence proof.

Rebuilding
----------

Check out the release commit 544e735, or the release commit of a later
release, and build with
``make signoff RELEASE=1``. It rebuilds the layout and views into
``$(BUILD)`` (default build/), holds sign-off to the release bars and runs
the project's own checks. At 544e735 itself BUILD must be an absolute path,
for the antenna steps above. Runs repeat byte for byte only at a fixed
``THREADS`` (8 here). The targets of release 1.0 are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make synth``, ``floorplan``, ``pdn``, ``place``, ``cts``,
       ``route``, ``eco``, ``final``
     - one stage each, into ``$(BUILD)``
   * - ``make views``
     - GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, the
       stand-alone SDC of each mode, the scan description and the checksums
       of them all, in ``$(BUILD)/views``
   * - ``make views-commit``
     - the text views and the checksums copied into views/, where sign-off's
       rebuilt check holds each build to them (the GDS, netlist and SPEF are
       not committed)
   * - ``make integration-tables``, ``risk-figures``
     - the pin, timing, strap and scan tables of the integration notes
       (doc/integration_tables.rst), and risk_figures.rpt
   * - ``make signoff``
     - the layout to GDS and views, ``signoff run`` and the project's own
       checks. ``RECORD=1`` records the run in signoff.csv, ``RELEASE=1``
       holds it to the release bars (``--release``) and ``SIGNOFF_JOBS``
       sets sign-off's cores
   * - ``make check-function``, ``check-early``
     - ``signoff run --only lock,design,bench,coverage,mutants``, and
       ``--early`` on the placed database
   * - ``make check-floorplan``, ``check-floorplan-faults``
     - the floorplan and scan check, and its planted faults
   * - ``make check-scan``, ``check-xprop``, ``check-tm2``,
       ``check-antenna``, ``check-loop``
     - scan flush through every chain, four-state reset simulation,
       TopMetal2 spacing, the stricter antenna deck on the GDS and the
       accumulate loop report. The TopMetal2 and antenna checks each have a
       ``-fault`` target that must catch a planted fault
   * - ``make check-sdc``, ``check-liberty``, ``check-scan-description``,
       ``check-reset-proof``
     - the hand-off SDC in plain OpenSTA against the flow's slack, the
       Liberty views against timing on the layout at each corner (with
       ``EARLY_VIEWS=1`` also the early views against the early analysis,
       and ``check-liberty-early-fault``), the scan description against the
       traced chains, and the equivalence proof of the two reset mutants.
       Each has a ``-fault`` target that must fail
