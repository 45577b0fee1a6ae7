r26: release 1.4's layout on release 1.3's pins
===============================================

Run r26 built release 1.4 with ``make grade150`` in a clean clone at commit
0a58c1d, at 8 threads in 60 minutes beside a CI run. It is r25's flow with
flow/grade150_pins.tcl between the released placement script and the spare
cells, so synthesis, the floorplan and the placement up to the pins equal
r25's, and so do the 47 spare islands and the chains. The clone then wrote
the views (``make grade150-views-commit``, with the timing groups sorted)
and the integration tables, and a partial sign-off measured the layout and
recorded its figures in runs/signoff.csv (``signoff run
signoff/tof_ranging_150mhz.toml --only placement,routing,slack,power,size,
constrained,exceptions,ir,clocks,goals,parasitics,corners,electrical,sdc,
macros,grid --record``). The GDS checksum is a2419d52.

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
     - 239 pins set back, 47 spare islands
   * - tree, legalized
     - +0.049
     - +0.048
     - 415 delay cells
   * - power recovery, legalized
     - +0.027
     - +0.050
     - 238 cells resized
   * - global route
     - -1.083
     - +0.003
     - no overflow (Metal2 48.3%, Metal3 52.4%)
   * - global route, repaired
     - +0.272
     - +0.050
     -
   * - detailed route, extracted
     - -0.180
     - -0.011
     - 0 router violations, 66 diodes
   * - repair stage, extracted
     - +0.184
     - +0.027
     - 5 cells, 15 nets rerouted

All 247 pins of the abstract, supplies included, stand on release 1.3's
shapes. The partial sign-off passed placement, grid, macros, parasitics,
corners, slack, electrical, clocks, constrained, sdc, exceptions, power,
ir, routing and size. Its goals check stopped on the two bench goals,
which need the bench run that the partial sign-off left out, and passed
the other five (power 88.72 mW, skew 0.290 ns, mean insertion 1.932 ns,
drop 0.371%, die). The release run r27 runs every check.

flow/gate_enables.tcl gave the new gates +2.047 ns or more after the tree,
as in r25, and flow/sram_clock_check.tcl found each SRAM clocked 0.41 to
0.70 ns ahead of its capture registers, with 0.88 ns or more of read slack.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - r25
     - r26
   * - Power, and SRAM, clock, registers, logic
     - 88.73 mW; 46.1, 17.5, 20.0, 5.0
     - 88.72 mW; 46.1, 17.5, 20.0, 5.0
   * - Setup WNS slow, typical, fast
     - +0.182, +1.369, +1.877 ns
     - +0.184, +1.298, +1.836 ns
   * - Hold fast
     - +0.019 ns
     - +0.027 ns
   * - ``clk`` skew, mean insertion
     - 0.315, 1.956 ns
     - 0.290, 1.932 ns
   * - IR drop, VDD and VSS
     - 0.319%, 0.377%
     - 0.317%, 0.371%
   * - Placed cells, standard-cell area
     - 52,421, 849,027 um2
     - 52,383, 848,370 um2
   * - Signal pins on release 1.3's shapes
     - 6 of 245
     - 245 of 245

r26_power_units.rst gives r26's power by unit. r26_final.png is the final
layout. The placement and congestion pictures of r25 (r25_placement.png,
r25_congestion.png) stand for r26 too, since they are drawn by the released
placement script before the pins move, and that stage's output is the
same.
