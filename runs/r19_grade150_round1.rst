r19: first RTL round of the speed grade
=======================================

Run r19 took the first round of cuts (commit 3e67eab: walk multiply in two
stages, a SHOTS copy beside each peak scaler, register selects decoded on
the cfg side, ID revision 3) through synthesis at 6.667 ns, release 1.0's
floorplan and placement, release 1.2's tree and release 1.0's routing
script, each run from a shadow root whose constraints are the grade's. No
event cycle moved, so the model changed only in its ID.

Synthesis gave 43,608 cells (618,825 um2, 6,031 flops), 711 cells more
than release 1.1: the walk's partial products, the scalers' SHOTS copies
and the 41 held selects. The floorplan report gives 56.4% utilization in
release 1.0's outline (release 1.1: 56.0%).

Placement
---------

With release 1.0's setup margin of 0.1 ns at placement, the placer's repair
stopped at +0.079 ns. The cut classes are gone, and the lanes lead:

.. list-table::
   :header-rows: 1
   :widths: 38 38 10 14

   * - Start
     - End
     - Endpoints
     - Worst (ns)
   * - g_lane[*].u_lane.high_b
     - g_lane[*].u_lane.product_b
     - 3
     - 0.079
   * - g_lane[*].u_lane.template_a
     - g_lane[*].u_lane.high_a
     - 8
     - 0.114
   * - u_reference_peak scaler SHOTS copies
     - u_reference_peak.scaled_data
     - 2
     - 0.203

Each of these paths ended in a minimum-size gate driving a long wire
(a nor2b_1 into 0.080 pF with 1.03 ns of slew in the scaler, a buf_1 into
0.120 pF in the lane adder), because repair stops at its margin and leaves
the rest as synthesis mapped it. With ``PLACE_SETUP_MARGIN=0.45``, which
the placement script reads, repair resized 10 gates and added 4 buffers,
and placement met setup with +0.435 ns, over the +0.35 ns that the plan
asks of placement. The run records this margin as the grade's placement
setting.

Tree, global route and extraction
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (slow)
     - Setup WNS (ns)
     - Hold WNS fast (ns)
     - Note
   * - tree, legalized
     - +0.097
     - +0.047
     - 413 delay cells
   * - global route
     - -0.516
     - -0.021
     - no overflow
   * - global route, repaired
     - +0.289
     - +0.050
     - repair to 0.35 ns
   * - detailed route, extracted
     - +0.073
     - -0.013
     - 0 router violations

The registers arrive from 1.740 to 1.926 ns at the tree stage (spread
0.187 ns, mean 1.818 ns). Global route had no overflow (Metal2 47.4%,
Metal3 50.2%). After extraction, seven endpoints are under 0.35 ns:

.. list-table::
   :header-rows: 1
   :widths: 38 38 10 14

   * - Start
     - End
     - Endpoints
     - Worst (ns)
   * - u_reference_peak scaler SHOTS copies
     - u_reference_peak.scaled_data
     - 3
     - 0.073
   * - u_correlation_peak.pass_values
     - u_correlation_peak.u_peak_gate (clock gate)
     - 1
     - 0.256
   * - u_capture.start_delay
     - u_registers.dropped_count
     - 1
     - 0.316
   * - g_lane[*].u_lane.template_a
     - g_lane[*].u_lane.low_a
     - 1
     - 0.347
   * - u_target_peak scaler SHOTS copies
     - u_target_peak.scaled_data
     - 1
     - 0.347

The register port's class, worst in the trial, has more than 0.35 ns after
extraction. Global route reached +0.289 ns after repair, short of the
+0.35 ns at which detailed routing is to start; this run routed anyway, as
a measurement for the next cut. The scalers' shift and rounding in one
cycle is the class that binds.

Cut for the second round
------------------------

Each scaler shifts in one cycle and rounds in the next (tof_scale with
``STAGED`` set, the readback's scalers unchanged), a cycle that the peak
finders add ahead of the processing start. Every event after the final
window moves by one cycle: processing starts in P + 11, the banks are
released in P + 388 and ``res_valid`` rises in P + 418, 6 cycles within
the bound of 424. An ABORT now ends a measurement up to P + 9. The model's
three event constants and its ABORT self-test move with it, and the cases
are written again from it.
