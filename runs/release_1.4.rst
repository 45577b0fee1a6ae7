Release 1.4
===========

Release 1.4 of tof_ranging is the production revision of the 150 MHz
grade. It keeps release 1.3's function, event cycles, register port
timing, pins, outline, clocks, modes, corners and limits, draws at most
release 1.1's power on the same workload, and holds spare cells in its
base for a later fix in the metal layers alone. ID reads 0x5446_0304.
Its sources are release 1.1's with the patches of grade150/, whose RTL
patch now also loads the stages of the peak finders, the read-back, the
interpolator, the walk and the result only on their own valids, behind 28
new clock gates. The flow is release 1.3's with flow/grade150_pins.tcl and
flow/spare_cells.tcl after placement and flow/power_recovery.tcl after the
tree, and the pins stand on release 1.3's shapes (the `plan
<../doc/plan.rst>`_, section Release 1.4, and runs r23 to r27). Release 1.4
is the layout of run r26, built by ``make grade150``, and views/150mhz/
holds its views. It replaces release 1.3 in the grade's configuration,
and release 1.3 stays buildable from its release commit 8026f45.

Results
-------

Figures are sign-off's from run r26, except where the flow or another run is named.

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Target
     - Limit
     - Release 1.3 (r21)
     - Release 1.4 (r26)
   * - Power on the workload, typical
     - at most 101.1 mW
     - 111.6 mW
     - 88.7 mW
   * - SRAM, clock network, registers, logic
     -
     - 46.1, 25.2, 32.1, 8.2 mW
     - 46.1, 17.5, 20.0, 5.0 mW
   * - Setup slack and TNS, slow
     - at least 0
     - +0.041 ns, 0
     - +0.184 ns, 0
   * - Setup slack, typical and fast
     - at least 0
     - +1.363 ns, +1.883 ns
     - +1.298 ns, +1.836 ns
   * - Hold slack, fast
     - at least 0
     - +0.032 ns
     - +0.027 ns
   * - Signal pins on release 1.3's shapes
     - all
     -
     - 245 of 245
   * - New clock gate enables after the tree (flow)
     - at least +0.35 ns
     -
     - +2.047 ns or more
   * - Processing cycles, 16-shot measurement
     - at most 424
     - 418
     - 418
   * - Synthesized cells
     - at most 64,000
     - 43,641
     - 43,675
   * - Placed standard cells
     - about 50,000
     - 51,107
     - 52,383
   * - Spare cells
     - about 1% of the placed cells
     -
     - 517 in 47 islands, with 188 ties
   * - Standard-cell area, final
     -
     - 827,087 um2
     - 848,370 um2
   * - Utilization at the floorplan and final
     -
     - 56.8%, 60.8%
     - 56.9%, 61.6%
   * - ``clk`` skew, slow
     - at most 0.333 ns
     - 0.277 ns
     - 0.290 ns
   * - ``clk`` mean insertion, slow
     - below 2 ns
     - 1.871 ns
     - 1.932 ns
   * - Clock gates
     -
     - 49
     - 77
   * - Hold delay cells at the tree stage (flow)
     -
     - 411
     - 415
   * - Overflow at global route (flow)
     - 0
     - 0
     - 0
   * - Static IR drop, VDD and VSS
     - at most 1% for the block
     - 0.367%, 0.366%
     - 0.317%, 0.371%
   * - Coverage, mutants (r25, r27)
     - 90%, and 26 of 30, 14 of 20
     - 100%, 100%, and 28 of 30, 20 of 20
     - 100%, 100%, and 28 of 30, 20 of 20
   * - DRC, LVS and routing (r27)
     - clean
     - 0 markers, LVS passes
     - 0 markers, LVS passes
   * - Scan chains and shift
     -
     - 866 flops at most, 866 cycles
     - 893 flops at most, 893 cycles

Power by unit is in r26_power_units.rst, against release 1.3's in
r23_power_units.rst. The configuration holds power, skew, mean insertion
and the block's share of the drop as goals, and all passed.

Sign-off
--------

The first layout, run r25, passed every sign-off check but rebuilt, because
write_timing_model wrote the two setup arcs of ``rst_n`` in either order
from one session to the next, and its pin placer had moved 239 of the 245
signal pins from release 1.3's places. The grade's views now sort each
pin's timing groups, and flow/grade150_pins.tcl puts the pins back on
release 1.3's shapes. Run r26 built that layout in a clean clone and
measured it, and the release run r27 signs it off with the three earlier
releases (runs/r27_release_1.4.rst). On the release commit 6fb66d2, ``make
signoff-grade150 RELEASE=1`` gave SIGNOFF PASS with 32 checks passed and
nothing open, and its own checks passed 19 of 21: the reset proof and its
planted fault fail, because the locked proof script does not read the
clock gate wrapper that the peak finder now instantiates (signoff/pending,
reset_proof_150mhz).

Open
----

- The mean insertion of 1.932 ns is within 0.07 ns of its aim, 0.061 ns
  later than release 1.3's, and hold at fast keeps +0.027 ns.
- The pins moved back after placement, so the cells beside them were
  placed for other pin places. Setup at slow closed at +0.184 ns.
- The spare flops join the nearest chain, as the plan asks, so chain 4
  carries 25 of them and the shift grows by 27 cycles. Chains 0, 1, 2 and 6
  got none.
- The spare flops draw 0.33 mW, more than the plan's 0.15 mW.
- The power recovery stage took 22 ps of setup at the tree stage despite
  its margin, and gave 1,538 um2. Global route then read -1.08 ns before
  its repair, against -0.10 ns without the stage in r24.
- The target sums' hold is not shown by any bench run to be needed, since
  the first target read of a run is an unused prefetch.
- The own reset proof fails on the grade's copy (signoff/pending,
  reset_proof_150mhz). The two reset mutants it covered survive the bench
  as they did in release 1.3.
- Release 1.0's open items stand: no ATPG, equivalence with scan_enable at
  0, glitch power left out, IR drop on assumed feed points, no metal fill
  or density check.

Rebuilding
----------

From the release commit, ``make grade150`` builds the layout and ``make
signoff-grade150`` signs it off, with its own checks. ``make
grade150-integration-tables`` writes the port tables and the spare cell
table from the views and the placement report. ``make
grade150-power-estimate`` and ``make grade150-gate-enables`` give the
placed power estimate and the gate enable table of a stage
(``POWER_STAGE``).
