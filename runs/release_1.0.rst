Release 1.0
===========

Release 1.0 of tof_ranging is the three-lane macro of run r10, rebuilt from
a clean checkout by the release run r11 and handed to chip integration with
the views in views/ and the integration notes.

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
     - runs/accumulate_loop.rpt (``make check-loop``), from the release
       build
     - r11
   * - The views are built from the signed-off layout and compared by
       sign-off
     - LEF, Liberty at three corners, both mode SDCs, the scan description
       and the checksums of the GDS, netlist and SPEF views equal those
       committed (signoff ``rebuilt``, 8 of 8)
     - r10, r11

Closed
------

* Three lanes, the RTL frozen again at f5c9926 and the outline derived again
  (die 2,011.68 x 1,341.90 um, core 1,991.52 x 1,319.22 um).
* The clock tree designed for its causes: slow-corner mean insertion
  1.706 ns against 1.978 ns at four lanes, 408 delay cells at the tree stage
  against 889 (runs/r08_three_lanes.rst).
* Estimates before detailed routing from RC fitted to the extraction
  (flow/rc.tcl, runs/rc_correlation.rst).
* One Liberty, the kit's revision 0.1.4, for the flow, sign-off and views.
* Two of the four surviving mutants caught by a test-mode bench, the other
  two proved equivalent from reset.
* Stand-alone mode SDCs, a scan description, and checks of both and of the
  Liberty views, each with a planted fault.

Open
----

* The clk skew aim of 0.365 ns is not met: sign-off reads 0.559 ns at the
  slow corner (signoff/pending).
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
