Release 1.1
===========

Release 1.1 of tof_ranging adds the register AMPLITUDE_MIN, a floor on the
peak amplitude of a result, to release 1.0 as a functional ECO on its
routed database. It was built and signed off from a clean checkout by run
r14, its release commit is 9c30173 (``signoff run --release``: SIGNOFF
PASS), and it is handed to chip integration with the views in views/1.1/ and the
integration notes. Release 1.0 stays buildable byte for byte from the same
checkout, with its views in views/.

Exit criteria
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Criterion
     - Result
     - Run
   * - The patched RTL matches the patched model bit-exactly, with the
       floor's boundaries, refusals and resets tested
     - 9 bench runs and the test-mode bench pass, 417 processing cycles,
       coverage 100% of lines and branches, mutants 28 of 30 and 20 of 20
     - r14
   * - The ECO netlist equals the synthesis of the patched RTL
     - signoff ``equiv``, 6 of 6
     - r14
   * - No existing cell moved, removed or resized, and only the ECO's own
       nets rerouted
     - signoff ``frozen`` and ``goals`` (figures in runs/r14_release_1.1.rst)
     - r14
   * - Release 1.1 signs off, and release 1.0 still does from the same
       checkout
     - SIGNOFF PASS for both
     - r14

Closed
------

* AMPLITUDE_MIN at 0x09 with its refusal while BUSY, the amplitude compare
  ahead of the in-range flag, and ID revision 2, as patches in eco/.
* The ECO written by hand and added cell by cell (flow/eco_amplitude.tcl),
  routed around the held wires of every other net (flow/eco_hold_wires.py,
  flow/eco_route.tcl, flow/eco_splice.py).
* Early Liberty views for the SoC's hold checks, held to the layout's early
  analysis by check-liberty, with a planted fault.
* check-antenna writes its reports with the default BUILD, a relative path
  or a link (release 1.0's own checks failed two steps there).
* Design review items E1 to E5 (doc/design_review.rst).

Open
----

* The ECO costs setup slack on the register file's worst path at the slow
  corner, from +0.239 ns to +0.039 ns, through the tap on ``access`` and
  the coupling of new wires onto the path's nets. A spacing rule on the
  ECO's nets did not route around the held wires (runs/r12_eco.rst).
* The lock check binds the locked limits file to a configuration of its
  name only, so for tof_ranging-eco it compares the locked files alone. The
  configuration includes the same limits file.
* The open items of release 1.0 stand: the clk skew aim (signoff/pending),
  no ATPG or capture test, equivalence with scan_enable at 0, glitch power,
  assumed IR feed points, no metal fill or density check.
* The reset proof (check-reset-proof) covers units that the patch leaves
  unchanged, and was run on the frozen RTL.
