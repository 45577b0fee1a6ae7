r21: the speed grade's own layout and sign-off
==============================================

Run r21 is ``make grade150`` at 8 threads in the development build folder
(commit ed634bb, the RTL of round 2), followed by ``make
grade150-views-commit`` and ``make signoff-grade150 RECORD=1``. Every
stage ran its released script from the grade's shadow root. The layout
equals run r20's at each stage (placement +0.436 ns, global route +0.350
ns after repair, +0.041 ns after the repair stage on the flow's
extraction), since the inputs and the thread count are the same.

Pictures: r21_placement.png and r21_congestion.png from the placement
stage, r21_final.png the final layout.

First sign-off
--------------

``signoff run`` passed 30 checks and failed one, slack, in shift mode
only::

    FAIL  slack        33 of 36 items passed
      fail hold/shift/slow_1p08V_125C: -0.52843 ns (at least 0),
        u_cfg_port.held_select[5]_reg/Q to u_registers.range_min[8]_reg/D;
        168 of 11952 endpoints miss

The grade ran shift mode with release 1.0's shift constraints, whose list
of request fields (bounded without a hold check, since the compute side
uses them only after the request level has passed its synchronizer) did
not name the new held selects. The fix is the grade's own shift SDC
(constraints/150mhz/shift.sdc), with the held selects in that list and the
crossing bounds at the grade's period, as in its functional SDC. No stage
reads the shift constraints, so the layout did not change; the views'
shift SDC and the scan description were written again.

Every other figure of that run:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (sign-off)
     - Release 1.1 (r14)
     - r21
   * - Setup slack, slow, functional
     - +0.039 ns
     - +0.041 ns
   * - Setup slack, typical and fast
     - +1.602 ns, +2.260 ns
     - +1.363 ns, +1.883 ns
   * - Hold slack, functional, fast / slow
     - +0.040 ns
     - +0.032 ns / +0.141 ns
   * - clk skew and mean insertion, slow
     - 0.573 ns, 1.706 ns (release 1.0)
     - 0.277 ns, 1.871 ns
   * - Static IR drop, VDD and VSS
     - 0.32%
     - 0.367%, 0.366%
   * - Power on the workload, typical
     - 101.1 mW
     - 111.6 mW (SRAMs 46.1 mW, clock 25.2 mW)
   * - Placed cells, standard-cell area
     - 50,466, 809,270 um2
     - 51,107, 827,087 um2
   * - Utilization, final
     - 60.0%
     - 60.8%
   * - DRC, LVS, router violations
     - 0, passes, 0
     - 0, passes, 0

The accumulate loop keeps 1.98 ns or more in its 20 worst paths at 6.667 ns
(runs/accumulate_loop_150mhz.rpt). The binding functional path is still
the configuration lock of run r20, from the capture unit's state to the
walk table's clock gates.

Second sign-off
---------------

With the grade's shift constraints, the views' shift SDC and scan
description written again (``make grade150-views-commit``), and the reset
proof run on the grade's own copy, ``make signoff-grade150 RECORD=1`` gave
**SIGNOFF PASS** (31 passed; frozen and levels not applicable, record
written to runs/signoff.csv) and the project's own checks passed 21 of 21.
Slack passed 36 of 36 items; the functional figures are those of the table
above, and the worst hold in shift mode is now positive. The goals of the
grade held: clock skew 0.277 ns (at most 0.333), insertion 1.871 ns (at
most 2) and drop 0.367% (at most 1). DRC took 21 minutes of the 45.
