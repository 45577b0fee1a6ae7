r20: second RTL round, through the repair stage
===============================================

Run r20 took the second round (commit 52125c4: the peak scalers shift in
one cycle and round in the next) through the whole flow up to the repair
stage, in a scratch folder with the grade's shadow root, placement repaired
to a 0.45 ns margin and release 1.2's tree and repair scripts. Synthesis
gave 43,641 cells (6,185 flops with scan); the floorplan report gives
56.8% utilization in release 1.0's outline.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (slow)
     - Setup WNS (ns)
     - Hold WNS fast (ns)
     - Note
   * - placement, ideal clocks
     - +0.436
     - 
     - 
   * - tree, legalized
     - +0.049
     - +0.045
     - 411 delay cells
   * - global route
     - -0.331
     - -0.043
     - no overflow
   * - global route, repaired
     - +0.350
     - +0.051
     - detailed routing started
   * - detailed route, extracted
     - -0.023
     - -0.002
     - 0 router violations, 88 diodes
   * - repair stage, extracted
     - +0.041
     - +0.032
     - 36 cells, 5 diodes

The registers arrive from 1.744 to 1.910 ns at the tree stage (spread
0.166 ns, mean 1.834 ns). Global route had no overflow (Metal2 48.4%,
Metal3 51.8%), and reached the +0.35 ns at which detailed routing starts.
The scalers' class is gone at every stage.

Extraction took 0.37 ns from global route. The path that lost it runs from
GATE in the register file, beside the register port on the east edge, to
the capture unit 1 mm west, through a scan flop of the smallest drive into
0.209 pF and a nand3_1 into 0.162 pF with 2.19 ns of slew::

    Startpoint: u_registers.gate[3]_reg
    Endpoint: u_capture.start_delay[10]_reg
      5    0.209    1.081    1.094    3.114 v u_registers.gate[3]_reg/Q
      1    0.162    2.187    1.967    6.092 v _52757_/Y (sg13g2_nand3_1)
                                        -0.023   slack (VIOLATED)

The repair stage resized and buffered those nets on the extracted wires
(36 cells changed, 63 nets rerouted) and closed at +0.041 ns. After it,
22 endpoints are under 0.35 ns, in five classes:

.. list-table::
   :header-rows: 1
   :widths: 38 38 10 14

   * - Start
     - End
     - Endpoints
     - Worst (ns)
   * - u_capture.state
     - u_registers.g_walk[*].u_gate (clock gate)
     - 7
     - 0.041
   * - u_capture.state
     - u_registers.shots_log2
     - 1
     - 0.128
   * - u_sequencer.proc_amplitude
     - u_walk.next_entry
     - 3
     - 0.248
   * - u_cfg_port.ack_level
     - u_registers.dropped_count
     - 8
     - 0.266
   * - u_sequencer.proc_amplitude
     - u_walk.base
     - 3
     - 0.275

The binding class is the configuration lock: BUSY and the first-strobe
term come from the capture unit's state, 1 mm from the walk table's clock
gates, whose clock arrives 0.6 ns ahead of the registers. It cannot take a
register without moving the access's effects out of their cycle, which the
register port must keep (design review S1), so it goes to the physical plan
with its +0.041 ns. The RTL is frozen at this round, 6 cycles inside the
latency budget, and the grade's own build (``make grade150``) starts from
it.
