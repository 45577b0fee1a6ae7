r15: the compact derivative with release 1.0's regions
======================================================

Run r15 took release 1.1's synthesis (``make compact-place`` at 8 threads,
commit da5c97c) into the compact die of 1,909.00 x 1,272.66 um and then,
in a scratch folder, through release 1.0's own clock-tree, routing, repair
and final scripts, to see where the smaller die binds before the
derivative's own clock tree was written. Release 1.0's region settings
were used (west strip 80, street 60, channels N and S 70, halo 10 um).

Floorplan and placement
-----------------------

The floorplan report gives 62.5% utilization, an east region of 342.61 um
and a centre band of 554.77 um. Placement met setup with 0.291 ns in hand
(release 1.0: 0.340 ns), its worst path in the walk multiplier::

    Startpoint: u_walk.position[4]_reg
    Endpoint: u_walk.product[14]_reg
                                         0.291   slack (MET)

The congestion estimate without the clock nets had no overflow on any layer:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Release 1.0 usage
     - r15 usage
     - Overflow
   * - Metal2
     - 43.1%
     - 51.6%
     - 0
   * - Metal3
     - 47.2%
     - 56.0%
     - 0
   * - Metal4
     - 9.9%
     - 14.0%
     - 0
   * - Metal5
     - 12.4%
     - 17.1%
     - 0

The cell fill of each region (``make compact-regions``, flow/region_fill.tcl)
rose most in the west strip and the east region:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - Release 1.0
     - r15
   * - West strip
     - 13.2%
     - 42.8%
   * - Channel N
     - 48.5%
     - 52.8%
   * - Centre band
     - 49.2%
     - 52.6%
   * - Channel S
     - 40.2%
     - 55.1%
   * - East region
     - 37.4%
     - 49.0%

The map (r15_congestion.png, with r15_placement.png) is hottest in the
east region beside the register file, in channel N and along the pin edges
of the macros that face the centre band, and in the street where it
crosses macro rows 2 and 3. The street is the only opening through the
macro rows below Metal5, so it keeps its width. The channels are about as
full as the centre band, so they keep their height, and the east region's
worst paths kept 0.39 ns at global route (below). Release 1.0's region
settings therefore stand for the derivative.

Clock tree, routing and sign-off with release 1.0's tree
--------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (slow corner)
     - Release 1.0 (r11)
     - r15
   * - Hold cells at the tree stage
     - 408
     - 309
   * - Setup at global route, repaired
     - +0.359 ns
     - +0.334 ns
   * - Overflow at global route
     - 0
     - 0
   * - Setup after detailed route (flow extraction)
     - -0.103 ns
     - -0.175 ns
   * - Setup after the repair stage (flow extraction)
     - +0.039 ns
     - +0.062 ns
   * - Router violations
     - 0
     - 0
   * - Antenna diodes
     - 41
     - 65

The scratch layout was then given to sign-off under the compact
configuration. Every layout and timing check passed, DRC and LVS
included: setup +0.062 ns, hold +0.028 ns, clock skew 0.612 ns, IR drop
0.365%, 50,579 placed cells at 67.1% utilization and 101.7 mW on the
workload. The views did not exist yet, and the planted faults were built
into one shared folder because the build path was given absolute, so
those checks failed and say nothing about the design.

Two things bind. The skew of 0.612 ns misses the aim of 0.365 ns as in
release 1.0, because release 1.0's balancing can hang a late gated branch
only on an upper net that still has room under the fanout limit of 8.
And the SRAM clock buffers stand beside the branch drivers at the die's
centre, so each drives about 1 mm of wire to its macro, and the clock pin
slew at the typical corner reached 170 ps at reference bank 2 (flow
report, sign-off's clock slew figure is over registers and read 117 ps).
Both go to the derivative's own clock-tree script.
