r24: release 1.4 trial, the clock gates through sign-off's power
================================================================

Run r24 took the first RTL round of release 1.4 (commit 5c0756e, the 28
clock gates of the plan's section Release 1.4 on the peak finders, the
read-back, the interpolator, the walk and the result) through release
1.3's flow unchanged, in a scratch folder (``make grade150
BUILD=build/trial154 THREADS=6``), without spare cells or the power
recovery stage, which did not exist yet. A partial sign-off then read the
layout's power, timing, clocks, drop and netlist checks.

Function
--------

The locked bench passed 13 of 13 at 6.667 ns with 418 processing cycles.
Coverage stayed at 100% of lines and branches, and the mutants at 28 of
30 and 20 of 20. The two survivors are release 1.3's (``sum_valid`` and
``command_first`` without their reset). Gate simulation, equivalence, the
RTL match, structure and crossings passed on the trial's netlists.

Timing and power by stage
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (slow)
     - Setup WNS (ns)
     - Hold WNS fast (ns)
     - Release 1.3 (r20, r21)
   * - placement, ideal clocks
     - +0.450
     - 
     - +0.436
   * - tree, legalized
     - -0.007
     - +0.044
     - +0.049, +0.045
   * - global route, repaired
     - +0.351
     - +0.050
     - +0.350, +0.051
   * - detailed route, extracted
     - +0.335
     - +0.004
     - -0.023, -0.002
   * - repair stage, extracted
     - +0.322
     - +0.024
     - +0.041, +0.032
   * - sign-off
     - +0.322
     - +0.024
     - +0.041, +0.032

Sign-off measured 88.1 mW on the workload at the typical corner, against
release 1.3's 111.6 mW:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Kind (mW)
     - Release 1.3 (r21)
     - r24
   * - SRAM
     - 46.1
     - 46.1
   * - Clock network
     - 25.2
     - 17.2
   * - Registers
     - 32.1
     - 19.7
   * - Combinational
     - 8.2
     - 5.1
   * - Total
     - 111.6
     - 88.1

The clock network lost 8.0 mW, more than r23's 4.3 uW a flop predicted,
since the tree builder gave the gated stages leaves of their own. The
placement estimate of flow/power_estimate.tcl (``make
grade150-power-estimate``, without a tree) read 74.6 mW against 90.0 mW
for release 1.3's placement, so it saw 15.4 mW of the 23.5.

Clock gate enables
------------------

flow/gate_enables.tcl timed every gate's enable at slow. At placement,
with each gate's clock pin set 0.74 ns early, the new gates kept 3.198 ns
and more (the interpolator's start gate, from ``u_correlation_peak.done``).
After the tree, with propagated clocks, they kept 3.094 ns and more. The
walk table's gates, which are release 1.3's, were at +0.021 ns after the
tree, from ``u_cfg_port.ack_level`` and the capture state, as in release
1.3, and the repair stage closed them.

The tree's register spread was 0.213 ns at the tree stage, and sign-off
read a clk skew of 0.302 ns and a mean insertion of 1.942 ns, both within
the aims (0.333 and 2 ns) but the insertion 0.07 ns later than release
1.3's. The drop was 0.353% of the supply.

Power recovery
--------------

flow/power_recovery.tcl ran once on r24's tree database in a scratch
folder, with a setup margin of 0.6 ns. It resized 241 cells, took 1,622
um2 (0.1%) off the design area and left setup (-0.007 ns before routing)
and hold as they were, in line with r23's estimate that downsizing is
worth under 0.3 mW.

Not run
-------

DRC, LVS, routing, antenna, the faults, the own checks and the views were
not run on r24, which served to judge the measures. It had no spare cells.
