Release 1.1
===========

Release 1.1 of tof_ranging adds the register AMPLITUDE_MIN, a floor on the
peak amplitude below which a result is not flagged in range, to release 1.0
as a functional ECO on its routed database. The frozen RTL and testbench
stay as released. The RTL, model, bench and case changes are patches in
eco/, which make applies to a copy in the build folder, and make rebuilds
release 1.0 byte for byte from its frozen scripts before the ECO. The ECO
adds 193 cells, removes, resizes and moves none, and reroutes only the
nets of its own list. Release 1.1 was built and signed off from a clean
checkout by run r14, its release commit is 9c30173, and it is handed to
chip integration with the views in views/1.1/ and the integration notes.
Release 1.0 stays buildable byte for byte from the same checkout, with its
views in views/.

Results
-------

The figures are sign-off's unless the flow is named.

.. list-table::
   :header-rows: 1
   :widths: 28 20 22 30

   * - Target
     - Limit
     - Release 1.0 (r10, r13)
     - Release 1.1 (r14)
   * - Processing cycles, 16-shot measurement
     - at most 424
     - 417
     - 417
   * - Bench runs bit-exact against the model
     - all runs
     - 8 of 8 and the test-mode bench
     - 9 of 9 and the test-mode bench
   * - Line and branch coverage
     - 90%
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught
     - 26 of 30, 14 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Setup slack, slow, sign-off timing
     - at least 0
     - +0.239 ns
     - +0.039 ns
   * - Setup slack, typical and fast
     - at least 0
     - +1.625 ns, +2.273 ns
     - +1.602 ns, +2.260 ns
   * - Hold slack, fast, sign-off timing
     - at least 0
     - +0.040 ns
     - +0.040 ns
   * - Equivalence with the synthesis of its RTL
     - all points
     - passes
     - passes (the patched RTL)
   * - Cells added, removed, resized, moved
     - planned at most 208, 0, 0, 0
     -
     - 193, 0, 0, 0
   * - Nets rerouted
     - planned at most 457
     -
     - 414
   * - New flops' ``clk`` insertion, slow and fast (flow extraction)
     - near the mean
     -
     - 1.837 to 1.843 ns and 0.690 to 0.695 ns, against means of 1.818
       and 0.681 ns
   * - ``clk`` skew, slow
     - aim 0.365 ns
     - 0.559 ns, not met
     - 0.573 ns, not met
   * - Synthesized cells
     - at most 64,000
     - 42,762
     - 42,897
   * - Placed standard cells
     - about 50,000
     - 50,273
     - 50,466
   * - Standard-cell area, final
     -
     - 806,283 um2
     - 809,270 um2
   * - Power on the workload, typical
     -
     - 100.9 mW
     - 101.1 mW
   * - Static IR drop per rail
     - at most 3%
     - 0.32%
     - 0.32%
   * - DRC, LVS and routing
     - clean
     - 0 markers, LVS passes
     - 0 markers, LVS passes
   * - Sign-off
     - SIGNOFF PASS
     - 32 passed (r13)
     - 32 passed, and 33 under ``--release``

The die, core and utilization are release 1.0's. The layout pictures are
r14_layout.png and r14_patch.png, with the ECO's cells highlighted.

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
     - signoff ``frozen`` and ``goals`` (figures in the `r14 record
       <r14_release_1.1.rst>`_)
     - r14
   * - Release 1.1 signs off, and release 1.0 still does from the same
       checkout
     - SIGNOFF PASS for both
     - r14

Sign-off
--------

Run r14 ran ``make signoff-eco`` in a clean checkout of commit 7eb2f0f
with an empty build folder and the default BUILD, a link. It rebuilt
release 1.0 byte for byte, applied the ECO in 4.5 minutes and gave
**SIGNOFF PASS** (32 passed), and the project's own checks passed 18 of 18
on the ECO's layout. ``make signoff`` from the same checkout gave
**SIGNOFF PASS** for release 1.0 with its own checks 17 of 17.

The release commit 9c30173 adds records and documents, the integration
tables of release 1.1 and two make fixes that change no built file.
``signoff run --release`` on it gave **SIGNOFF PASS** with nothing open for
release 1.1 (33 passed) and for release 1.0 (32 passed) (`r14 record
<r14_release_1.1.rst>`__). The release runs r17 and r22 of the later
releases gave **SIGNOFF PASS** for release 1.1 again with ``make
signoff-eco RELEASE=1`` (33 passed, own checks 18 of 18) and its released
checksums.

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
* Design review items E1 to E5 (the `design review
  <../doc/design_review.rst>`_).

Open
----

* The ECO costs 0.200 ns of setup slack on the register file's worst path
  at the slow corner, from +0.239 ns to +0.039 ns, through the tap on
  ``access`` and the coupling of new wires onto the path's nets. A spacing
  rule on the ECO's nets did not route around the held wires (`r12 record
  <r12_eco.rst>`_).
* The ``clk`` skew aim of 0.365 ns is not met. Sign-off reads 0.573 ns at
  the slow corner, and the item stands in signoff/pending.
* The lock check binds the locked limits file to a configuration of its
  name only, so for tof_ranging-eco it compares the locked files alone. The
  configuration includes the same limits file.
* The other open items of release 1.0 stand: no ATPG or capture test,
  equivalence with scan_enable at 0, glitch power, assumed IR feed points,
  no metal fill or density check.
* The reset proof (check-reset-proof) covers units that the patch leaves
  unchanged, and was run on the frozen RTL.

Rebuilding
----------

Check out the release commit 9c30173, or the release commit of a later
release, and build with ``make signoff-eco RELEASE=1``. It rebuilds release
1.0 where needed, applies the ECO in ``$(BUILD)/eco`` and signs it off.
Two make runs must not start together on one build folder. The targets of
release 1.1 are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make eco-source``, ``check-function-eco``
     - the release 1.1 sources (the frozen RTL, testbench, model and cases
       with the patches of eco/) in ``$(BUILD)/eco/src`` with their design
       file, and the function checks on them with
       signoff/tof_ranging_eco.toml
   * - ``make eco-layout``, ``eco-synth``
     - the ECO on release 1.0's final database (flow/eco_amplitude.tcl,
       then the patch's nets routed around the held wires and spliced
       back), and the synthesis of the patched RTL
   * - ``make eco-views``, ``eco-views-commit``, ``eco-picture``,
       ``eco-integration-tables``
     - the views with the early Liberty views, their copy into views/1.1/,
       pictures with the ECO's cells highlighted, and the integration
       notes' tables from release 1.1's views
   * - ``make signoff-eco``
     - ``signoff run`` with signoff/tof_ranging_eco.toml and the project's
       own checks on the ECO's layout (``RECORD=1``, ``RELEASE=1`` and
       ``SIGNOFF_JOBS`` as for ``make signoff``)
