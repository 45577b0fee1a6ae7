r18: release 1.1 at 6.667 ns, the speed grade's trial
=====================================================

Run r18 synthesized release 1.1's sources (``make eco-synth`` with
``SYNTH_CLOCK_PS=6667``, commit 8b5c559) and took them through release 1.0's
floorplan, power grid and placement scripts in release 1.0's outline, timed
by release 1.0's constraints with clk at 6.667 ns and 0.200 ns of setup
uncertainty. The scan flops and clock gates are in the netlist, with 5% OCV
at the slow corner (1.08 V, 125 C). The placed database then went through
release 1.2's clock-tree script unchanged, to see the classes that only a
propagated clock shows. Every endpoint was sorted by flow/path_classes.tcl,
which names a class after its start and end registers with the bit, lane
and bank indices taken out.

Synthesis and placement
-----------------------

Synthesis at 6.667 ns gave the same 42,897 cells as at 7.30 ns (609,940 um2,
46 um2 more), so ABC's delay target is not what limits the speed. The
floorplan report gives 56.0% utilization. Global routing at placement had
no overflow (Metal2 44.1%, Metal3 47.7%). Placement met setup with ideal
clocks with 0.037 ns in hand::

    Startpoint: u_walk.position[4]_reg
    Endpoint: u_walk.product[14]_reg
                                         0.037   slack (MET)

Classes under 0.35 ns at placement (ideal clocks):

.. list-table::
   :header-rows: 1
   :widths: 38 38 10 14

   * - Start
     - End
     - Endpoints
     - Worst (ns)
   * - u_walk.position
     - u_walk.product
     - 4
     - 0.037
   * - u_reference_peak.shots_local
     - u_reference_peak.scaled_data
     - 6
     - 0.081

Up to 0.60 ns the list adds the correlator lanes' partial products
(template and sample operands to high and low, 0.40 to 0.60 ns), the
result stream from ``res_ready`` (0.52 ns), the register port's access to
SHOTS, RANGE_MIN and GATE (0.54 to 0.58 ns) and the SRAM read paths
(0.56 ns, ideal clocks).

Clock tree
----------

Release 1.2's tree script met the skew aim on release 1.0's floorplan: the
5,888 clk registers arrive from 1.760 to 1.917 ns at slow (spread 0.157 ns,
mean 1.834 ns), with no clock net over 8 loads. It hung every SRAM's clock
0.57 to 0.95 ns ahead of the registers that capture A_DOUT
(flow/sram_clock_check.tcl on 5_cts.odb), so the read paths kept 0.99 ns or
more and left the list. Hold repair added 371 delay cells (release 1.1: 408
at the same stage). Classes under 0.35 ns after the tree's repair
(propagated clocks):

.. list-table::
   :header-rows: 1
   :widths: 38 38 10 14

   * - Start
     - End
     - Endpoints
     - Worst (ns)
   * - u_cfg_port.ack_level
     - u_registers.g_walk[*].u_gate (clock gate)
     - 21
     - 0.009
   * - u_walk.slope
     - u_walk.product
     - 6
     - 0.026
   * - res_ready
     - u_result.res_amplitude, res_delay, res_in_range
     - 44
     - 0.091
   * - g_lane[*].u_lane.high_b
     - g_lane[*].u_lane.product_b
     - 1
     - 0.155
   * - g_lane[*].u_lane.template_b, sample_a, template_a
     - g_lane[*].u_lane.high_b, high_a
     - 4
     - 0.226
   * - u_correlation_peak, u_template
     - scan_out
     - 2
     - 0.304
   * - u_reference_peak.shots_local
     - u_reference_peak.scaled_data
     - 1
     - 0.305

The register port's class is the plan's: the access from
``u_cfg_port.ack_level`` runs through the address decode, BUSY and the
first-strobe term in about 20 gates to the enables of the walk table's
clock gates, whose clock arrives 0.74 ns before the launching register's.
The peak finders' compares and the result's delay sum, which the plan
expected to fail, have more than 0.60 ns in hand at both stages, so no
cut is made there. The accumulate loop stays off the list.

Cuts taken into the first RTL round
-----------------------------------

* Walk multiply: the product of slope and position in two registered
  halves (five position bits each), summed a cycle later. The walk settles
  one cycle later, hundreds of cycles before the result needs it, so no
  event moves.
* Peak scalers: a SHOTS copy beside each of the four scalers of each peak
  finder (module tof_average), where one copy drove all 132 shifter
  selects. Same cycle as before.
* Register port: the address is decoded on the cfg side into held
  one-hot selects (``u_cfg_port.held_select``), so the access cycle only
  qualifies a held select with the synchronized request and BUSY. The
  access, the acknowledge and the reset window keep their cycles.
