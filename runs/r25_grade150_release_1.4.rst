r25: release 1.4's first layout with spare cells, and its sign-off
==================================================================

Run r25 built release 1.4 with ``make grade150`` in a clean clone at commit
69ed1a5, whose stage inputs are those of the release: the RTL round of
r24, the spare cells after the released placement script and the power
recovery stage after the tree script. The clone was then moved to 61e7d6b,
where make redid no stage (the GDS checksum stayed 2773b9ac), built the
views and ran ``make signoff-grade150 RECORD=1 SIGNOFF_JOBS=10``. The
layout took 53 minutes at 8 threads.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (slow)
     - Setup WNS (ns)
     - Hold WNS fast (ns)
     - Note
   * - placement, ideal clocks
     - +0.450
     -
     - 47 spare islands added after it
   * - tree, legalized
     - +0.049
     - +0.048
     - 416 delay cells
   * - power recovery, legalized
     - +0.036
     - +0.050
     - 236 cells resized, 1,537 um2 less
   * - global route
     - -1.044
     - -0.008
     - no overflow
   * - global route, repaired
     - +0.300
     - +0.050
     - detailed routing started
   * - detailed route, extracted
     - -0.028
     - -0.023
     - 0 router violations, 59 diodes
   * - repair stage, extracted
     - +0.182
     - +0.019
     - 50 cells, 183 nets rerouted

Global route used 48.3% of Metal2 and 52.5% of Metal3, with no overflow.
The tree's registers arrive from 1.772 to 1.962 ns at the tree stage
(spread 0.190 ns, mean 1.855 ns). Global route started detailed routing at
+0.300 ns, below the 0.35 ns aimed at, because the flow does not stop there,
and the repair stage then closed it with 0.18 ns in hand.

Power recovery gave 13 ps of the tree stage's setup slack at slow, where
the margin of 0.6 ns was meant to leave it alone. Its downsized cells drive
side branches of the worst paths, which then see a slower input slope. The
routed layout kept 0.18 ns, so this was left as it is and is listed.

Spare cells
-----------

flow/spare_cells.tcl placed 47 islands, 517 spare cells and 188 tie cells,
1.05% of the 49,240 other placed cells, 27 islands in the east region. No
existing cell moved. The spare flops joined chains 3, 4 and 5 (17, 25 and
5 flops), which made chain 4 the longest at 893 flops, against 866 in
release 1.3. The nearest chain is the plan's rule, so chains 0, 1, 2 and
6 got none.

CI's floorplan and scan check failed first on this placement (run from a
fresh clone of b988f5d). The spare check's clocked area took the box of the
free-running flops alone, while the script took every clock pin on
``clk``, clock gates included, and 9 spare flops by the east edge stood
beyond the first box because the new gates of the result and read-back sit
there. The check now takes the same cells as the script, which are the tree
builder's sinks (commit 5fd2d66). It passes on r25's placement and still
fails the planted fault of a flop moved below the area.

Clock gates and SRAM clocks
---------------------------

flow/gate_enables.tcl on r25's databases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Database
     - Worst new gate (ns)
     - Worst gate of release 1.3 (ns)
   * - placement, gate clock pins 0.74 ns early
     - +3.198, interpolator start
     - +0.542, walk table gate 11
   * - tree, propagated clocks
     - +2.047, interpolator start
     - +0.084, walk table gate 26, and +0.142 for the template's gate

flow/sram_clock_check.tcl on the final layout and its slow extraction found
each SRAM clocked 0.41 to 0.70 ns ahead of its capture registers, with
0.88 ns or more of slack on the read paths. Release 1.3 had 0.6 to 0.9 ns.

Sign-off
--------

The first sign-off gave SIGNOFF FAIL with 30 checks passed. Only
``rebuilt`` failed, on three of eleven views::

    fail views/150mhz/tof_ranging_fast_1p32V_m40C.lib: 4 entries differ ...
        tof_ranging/rst_n/timing/related_pin (cfg_clk against clk)

The committed views had been written from the same layout minutes before.
write_timing_model wrote the two setup arcs of ``rst_n``, to ``cfg_clk``
and to ``clk``, in either order from one session to the next. The grade's
views now sort each pin's timing groups (VIEW_ARC_ORDER=sorted, commit
5ba5bff). The released views are written as before, and make -n of every
released target is unchanged. The release run r26 builds the views again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off unless named)
     - Release 1.3 (r21)
     - Release 1.4 (r25)
   * - Power on the workload, typical
     - 111.6 mW
     - 88.7 mW
   * - SRAM, clock network, registers, logic
     - 46.1, 25.2, 32.1, 8.2 mW
     - 46.1, 17.5, 20.0, 5.0 mW
   * - Setup WNS and TNS, slow
     - +0.041 ns, 0
     - +0.182 ns, 0
   * - Hold, fast
     - +0.032 ns
     - +0.019 ns
   * - New gate enables, after the tree (flow)
     -
     - +2.047 ns or more
   * - Synthesized cells
     - 43,641
     - 43,675
   * - Placed cells
     - 51,107
     - 52,421
   * - Spare cells, and their ties
     -
     - 517 in 47 islands, 188
   * - Standard-cell area
     - 827,087 um2
     - 849,027 um2
   * - Utilization, floorplan and final
     - 56.8%, 60.8%
     - 56.9%, 61.6%
   * - ``clk`` skew and mean insertion, slow
     - 0.277 ns, 1.871 ns
     - 0.315 ns, 1.956 ns
   * - Clock gates
     - 49
     - 77
   * - Hold cells at the tree stage (flow)
     - 411
     - 416
   * - Overflow at global route (flow)
     - 0
     - 0
   * - Static IR drop, VDD and VSS
     - 0.367%, 0.366%
     - 0.319%, 0.377%
   * - DRC, LVS, routing
     - 0, passes, clean
     - 0, passes, clean

Power by unit is in r25_power_units.rst, generated as r23's was. The peak
finders fell from 9.2 to 1.6 mW, the read-back from 7.0 to 2.5 mW, the
interpolator, walk and result from 3.2 to 0.2 mW together, and the clock
network by 7.7 mW. The 47 spare flops draw 0.33 mW, more than the plan's
0.15 mW, since each is clocked. The goals passed 7 of 7, power among them.
The mean insertion of 1.956 ns is within 0.05 ns of its aim of 2 ns.

Pins
----

The integration tables written from r25's views showed 239 of the 245
signal pins at other places on their edges than release 1.3's, because
the pin placer of flow/4_place.tcl sets each edge's pins by the placement.
Release 1.3 had done the same against release 1.1 (242 of 245 moved),
though its integration notes said its pins stood where release 1.1's did.
A production revision that the SoC is to take in place of release 1.3 must
keep its pins, so r25's layout was not released. flow/grade150_pins.tcl
now sets every signal pin back on its release 1.3 shape after placement
(commit 0a58c1d), and run r26 builds the release layout with it. On r25's
placement the script moved 239 pins, and with one port left out of its
position file it stopped with an error.

The sign-off figures above are r25's, the layout that the pins' move
replaced. The own checks were started after sign-off (scan flush: SCAN
PASS, 2,951 bits; x-propagation: XPROP PASS; TopMetal2 spacing and its
fault passed) and were stopped in the strict antenna check to start r26.

Not run
-------

The shift-mode timing of the spare flops was judged by sign-off's shift
mode as part of the whole chains. No capture pattern uses the spare flops.
The pictures are r25_placement.png, r25_congestion.png and r25_final.png.
