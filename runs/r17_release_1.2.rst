r17: release 1.2 from a clean checkout
======================================

Run r17 is the release run of release 1.2. It ran in a fresh checkout of
commit fb1da5e with BUILD at its default, a link to an empty folder under
/var/cache, at 8 threads. ``make final`` (release 1.0) and ``make compact``
(release 1.2) ran side by side from 15:14, ``make eco-layout`` (release 1.1)
after them, and then ``make signoff RELEASE=1``, ``make signoff-eco
RELEASE=1`` and ``make signoff-compact RELEASE=1``, side by side with
SIGNOFF_JOBS=5 each. RELEASE=1 gives sign-off's own run ``--release``, so
each of the three was held to the release bars, with nothing open, on the
commit that the checkout holds.

Rebuilt layouts
---------------

Release 1.0's final database, DEF, netlist and GDS equal those of r14 and
r11 (``cmp``), and release 1.1's final database and netlist equal r14's.
Release 1.2's repair-stage and final databases, DEF, netlist and GDS equal
those of development run r16d, from which views/compact/ and the
tof_ranging_compact rows of runs/signoff.csv were committed. The flow of
release 1.0 took 44 minutes and that of release 1.2 55 minutes, 10 of them
in the repair stage's antenna deck, with the two sharing the machine.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Command
     - Sign-off, release bars
     - Own checks
     - Finished
   * - ``make signoff RELEASE=1`` (release 1.0)
     - SIGNOFF PASS, 32 passed
     - 17 of 17
     - 16:50
   * - ``make signoff-eco RELEASE=1`` (release 1.1)
     - SIGNOFF PASS, 33 passed
     - 18 of 18
     - 17:30 (run again, see below)
   * - ``make signoff-compact RELEASE=1`` (release 1.2)
     - SIGNOFF PASS, 32 passed
     - 21 of 21
     - 16:58

Release 1.2's run passed its record check (17 of 17 items) against the
rows that r16d wrote, and its figures equal r16d's: setup +0.081 ns at
slow, hold +0.024 ns at fast, IR drop 0.36% on VDD and 0.34% on VSS, power
99.6 mW. Its own checks include the stricter antenna deck (0 markers), the
SRAM band fault, the scan flush through its chains of 834
flops and the comparison of the committed feed points with its grid. The
checkout was clean after all three runs, so the accumulate loop reports
that the own checks write equal the committed ones.

The first ``make signoff-eco`` stopped at once: it was started together
with ``make signoff``, and both rewrote the input hash of release 1.0's
synthesis in the same build folder, so one removed the other's temporary
file (``rm: cannot remove 'build/1_synth.v.sha256.new'``). It was run
again alone at 16:47 on the same build, which rebuilt nothing. Two make
runs must not start together on one build folder.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (r11, r13)
     - Release 1.2 (r16d, r17)
   * - Die
     - 2,011.68 x 1,341.90 um (2,699,473 um2)
     - 1,909.00 x 1,272.66 um (2,429,508 um2)
   * - Core
     - 1,991.52 x 1,319.22 um (2,627,253 um2)
     - 1,888.80 x 1,247.40 um (2,356,089 um2)
   * - Utilization at the floorplan
     - 56.0%
     - 62.5%
   * - Utilization, final
     - 60.0%
     - 66.8%
   * - Standard-cell area, final
     - 806,283 um2
     - 804,249 um2
   * - Placed standard cells
     - 50,273
     - 50,104
   * - Hold delay cells at the tree stage
     - 408
     - 311
   * - Overflow at global route
     - 0
     - 0
   * - WNS and TNS, slow
     - +0.239 ns, 0
     - +0.081 ns, 0
   * - Hold, fast
     - +0.040 ns
     - +0.024 ns
   * - clk skew, slow
     - 0.559 ns
     - 0.268 ns
   * - clk mean insertion, slow
     - 1.706 ns
     - 1.899 ns
   * - Static IR drop, VDD and VSS
     - 0.32% (3.9 mV)
     - 0.36% (4.3 mV), 0.34% (4.0 mV)
   * - Power on the workload, typical
     - 100.9 mW
     - 99.6 mW
   * - DRC markers
     - 0
     - 0

The slack, skew, insertion, IR and power figures are sign-off's, the
hold-cell count the tree stage's report, and the overflow global routing's.
The placement and congestion pictures are r15_placement.png and
r15_congestion.png (r16 reused that placement), and the final layout is
r16_final.png.

Not checked or left open
------------------------

* The skew aim is met by release 1.2 only. The clk_skew row of
  signoff/pending stays for releases 1.0 and 1.1.
* The SRAM clock pins see 0.17 ns of clock slew at the typical corner in
  the flow's report, as in release 1.0, because each SRAM's clock buffer
  stands beside its branch at the die's centre. The Liberty limit of the
  pin (0.476 ns) holds, and sign-off's clock slew over the registers is
  0.119 ns.
* Hold at the fast corner keeps 0.024 ns, against 0.040 ns in release 1.0,
  and the mean insertion 1.899 ns is close to its 2 ns aim.
* The repair stage gives a diode to every SRAM input within 2 um of a
  flagged gate, since a marker inside the macro does not name its pin, so
  six nets got one for two gates.
* The derivative's floorplan, tree and repair scripts start from copies of
  release 1.0's, which stay byte for byte as released, so the duplicates
  tool lists their shared lines (three pairs). The repair stage also locks
  and releases the placed cells twice in the same lines, and three short
  make recipes repeat those of release 1.0 and 1.1 (nine pairs in all).
* The open items of release 1.0 stand for release 1.2: no ATPG or capture
  test, equivalence only with scan_enable at 0, no glitch power, assumed
  IR feed points, and no metal fill or density check.
