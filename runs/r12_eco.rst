r12: the amplitude floor as an ECO, development runs
====================================================

The ECO stage ran six times on a copy of run r11's build folder (release
1.0, byte for byte as committed), at 8 threads, before the release run r14.
Each run took the patched netlist from the same hand-written patch
(flow/eco_amplitude.tcl) and changed how it was hooked up and routed. Slack
is from the flow's extraction. Sign-off's own slack check read +0.109 ns on
r12c before its nets were renamed, where the flow read +0.109 ns.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - Run
     - Change
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Cells added
     - Nets changed
   * - r11
     - release 1.0
     - +0.239
     - +0.040
     -
     -
   * - r12a
     - new flops on existing leaf nets with room, one tap only where a net
       took more than one new load, routed in place
     - +0.081
     - +0.039
     - 169
     - not measured
   * - r12b
     - two new leaf buffers, ``busy`` with one new load and no tap
     - -0.268
     - +0.039
     - 172
     - not measured
   * - r12c
     - a tap beside the driver of every existing net that the patch reads
     - +0.114
     - +0.040
     - 193
     - 512
   * - r12d
     - every other net held as obstructions while the patch is routed
     - not routed
     -
     - 193
     -
   * - r12e
     - as r12d, with the nets over new pins routed again
     - +0.068
     - +0.040
     - 193
     - 415
   * - r12f
     - as r12e, with the router's patches among the held shapes
     - +0.039
     - +0.040
     - 193
     - 415

Causes and fixes
----------------

r12a hung the sixteen new flops on the five clk leaf nets near the register
file that had room. Their sinks lay up to 244 um from the leaf buffers, and
leaf 334, which took five of them, also clocks the start of the register
file's worst path (``u_cfg_port.u_request_sync.stage2_reg``), whose clock
arrived 19 ps later. From r12b the new flops have two leaf buffers of their
own, each on the nearest upper net of the register tree with room, and their
insertion at slow is 1.835 to 1.844 ns against a mean of 1.818 ns over all
clk registers (0.690 to 0.695 ns against 0.681 ns at fast).

r12b missed setup by 0.268 ns: the gate that reads ``busy`` was placed far
from its driver, a nand2_1, and the net grew from 0.042 pF to 0.066 pF on
the worst path::

     3    0.066    0.620    0.547    5.671 v _35218_/Y (sg13g2_nand2_1)

From r12c every existing net reaches the patch through a tap buffer placed
beside its driver (44 taps), except the nets that fed a gated D pin, which
still end at that pin.

r12c passed sign-off's equiv, structure, frozen (placement, clock tree with
the 16 flops and 2 leaf buffers under except) and slack checks, but the
frozen figures counted 512 nets rerouted against 296 in the patch's list:
the detailed router had moved 219 other nets while it repaired violations
near the new cells. r12d routed the patch's nets in a session of their own
in which every other net's wires were obstructions (flow/eco_hold_wires.py
and flow/eco_route.tcl), and the router stalled at 227 violations after
seven iterations. The new cells' pins lay under existing Metal2 wires, so no
via could reach them. r12e also routes again the 121 nets whose Metal2
crosses a signal pin of a new cell, and the router finished with 0
violations in four iterations. Against release 1.0's DEF every changed net
is on the list (415 of 417 listed nets changed).

The slack lost from r11 to r12e, 0.171 ns on the worst path, comes from the
tap on ``access`` (22 ps), the later clock of the new leaves' upper nets
(12 ps) and coupling of the new wires onto existing nets of the path, whose
load grew by 2 to 7 fF (``_62652_``, ``_52586_``, ``_61362_``). A double
spacing rule on the patch's nets, to lower that coupling, left 1,561
violations after three iterations around the held wires and was dropped.

r12e's full sign-off run failed routing, DRC and LVS on 4 shorts and 25
spacing faults between the patch's nets and held nets, such as
``_24952_`` and ``eco_net_amplitude_min_9_d`` on Metal3 at 1731.845,
928.620 um. The held shapes had left out the router's patches (RECT), which
flow/eco_hold_wires.py reads from the DEF, because the DEF was split at
entries without their indent. r12f holds them (1,410,923 shapes). Sign-off's routing
check, run alone, passed on the same stage run at 4 threads, which gave
the same slack. Its slack at slow is 0.029
ns lower than r12e's, on the same path (``u_cfg_port.ack_level_reg`` to
``u_registers.dropped_count[4]_reg``), since the new routes keep clear of
more shapes. The r12f run wrote the views committed in views/1.1/.

The same r12e run also failed the project's check-xprop, whose bench
expected release 1.0's ID. The bench now takes the ID from ``+id``, which
release 1.1's checks set to 0x5446_0302. Its other own checks passed: scan
flush, TopMetal2 spacing, the antenna deck, the accumulate loop, the
hand-off SDC, the Liberty views with the early views and their planted
fault, the scan description and the reset proof, each with its planted
fault caught.

What failed on the way
----------------------

- The first routed run stopped with DRT-0206 (checkConnectivity) on seven
  held_rdata nets. The nets that fed a gated D pin kept their wires,
  because the stage found changed nets by their pin count, which such a
  net keeps. Changed nets are now found by their list of pins.
- Sign-off's netlist reader stopped on ``eco_access_amplitude_min``, which
  named both a cell and a net; nets and cells share one name space in
  Verilog. The patch's nets are now named ``eco_net_*``.
- The first signoff run of the ECO configuration read goals that need
  figures of other checks (bench cycles, die area), which a run with --only
  does not measure. They are judged in full runs only.

Targets of the release run
--------------------------

Derived from r12e before r14, for the ECO configuration's goals:

- cells_added at most 208: the patch's 193 cells (147 of logic, 44 taps,
  2 leaf buffers), and up to 10 repair or hold buffers and 5 antenna
  diodes. r12e needed none of them.
- nets_rerouted at most 457: the patch's at most 306 nets (193 new, 44
  tapped, 34 that fed a gated D pin, up to 32 reset and scan enable
  branches, 2 upper clock nets, 1 scan path net), the 121 nets displaced
  from new pins, and 2 nets for each planned buffer or diode.
- cells_moved 0 and cells_removed 0.
