r16: the derivative's clock tree and repair stage
=================================================

Run r16 is the compact derivative with its own clock-tree script
(flow/compact_cts.tcl) and repair stage (flow/compact_eco.tcl), built by
``make compact-views-commit`` at 8 threads on r15's placement, which it
reused unchanged. The repair stage took three rounds (r16a to r16c below).

Clock tree
----------

The tree builder treats the 49 clock gates as macros and hangs them at the
bottom of a tree of their own, behind its delay buffers. Timed on the built
tree, every gated branch was 0.3 to 0.4 ns late (r15's clock_trims.rpt).
Only a few nets near the top of that tree were early enough, and release
1.0's balancing could hang a gate there only while the net had fewer than
8 loads, so the walk table's 32 gates used that room up and some branches
stayed late. A few registers and scan lockup latches on upper nets of the
free-running tree also arrived about 0.1 ns ahead of it, and the balancing
used late arrivals where sign-off measures midway between early and late.

The derivative's script keeps the builder's free-running tree and takes
the gates and the free-running root off the builder's gate tree, whose
buffers are removed. They get a feed of their own from an entry buffer at
the ``clk`` port: one chain with a buffer every 400 um to the three deepest
branches, and a second to the other 46 gates, clustered by location with
at most 8 loads on a net. Every gated branch then starts early and is
padded into the span of the free-running tree with buffers of about 0.1 ns,
so the feed's nets have room by construction and no branch competes for
an upper net. Registers on upper nets move to a leaf within 150 um or get
a pad. Balancing uses the same midway arrival as sign-off. It settled in 3
rounds with 50 pads on the compact placement. The SRAM clocks, the clones
and the stray-sink moves are as in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (register clock pins, slow unless named)
     - Release 1.0 tree on 1.0's placement
     - Compact tree on 1.0's placement
     - Release 1.0 tree on the compact placement
     - Compact tree on the compact placement
   * - Skew at the tree stage
     - 0.579 ns
     - 0.177 ns
     - 0.649 ns
     - 0.186 ns
   * - Skew after detailed routing
     - 0.556 ns
     - 0.207 ns
     - 0.612 ns (sign-off, r15)
     - 0.268 ns
   * - Mean insertion after detailed routing
     - 1.706 ns
     - 1.869 ns
     - 1.721 ns (sign-off, r15)
     - 1.898 ns
   * - Skew at fast after detailed routing
     - 0.223 ns
     - 0.142 ns
     - 0.250 ns
     - 0.177 ns
   * - Clock nets over 8 loads
     - 0
     - 0
     - 0
     - 0
   * - Hold delay cells at the tree stage
     - 408
     - 414
     - 309
     - 311

The tree-stage figures use placement parasitics, the routed ones the flow's
extraction, with sign-off's own measure of the arrival (on release 1.0's
layout it gives 0.556 ns and 1.706 ns, where sign-off gives 0.559 ns and
1.706 ns). The development runs on release 1.0's placement were made at 4
threads in a scratch folder, and only the compact column at the right is
the derivative's own build. The mean insertion rises by about 0.18 ns,
since every register now waits for the latest branch, and stays under the
2 ns aim. After routing, the template tree is the earliest branch and the
free-running tree the latest, 0.08 ns apart, which a tighter alignment of
the template at the tree stage could take back. Hold delay cells did not
fall.

Repair stage
------------

r16a ran release 1.0's repair stage. It left three pins over the slew
limit at the slow corner, all on one net that the router took round macro
row 2 from channel N into the centre band (0.20 pF of wire on an
sg13g2_a22oi_1)::

    _60695_/A                               2.51    2.62   -0.11 (VIOLATED)
    _60697_/B                               2.51    2.62   -0.11 (VIOLATED)
    _60694_/Y                               2.51    2.62   -0.11 (VIOLATED)

repair_design reported the violation but judged the net by its placed
length and left it, and sign-off's electrical check failed on it in a
scratch sign-off of the same layout. From r16b the derivative's repair
stage runs release 1.0's repair and then puts a buffer (sg13g2_buf_8)
beside the driver of each net still over a slew or load limit, here one.

r16b then failed the project's stricter antenna deck (check-antenna), which
counts a net as unprotected unless a diode joins it, with 18 markers on
two gates inside the SRAMs: one under the pins A_BIST_MEN and A_MEN of
target bank 2 (cumulative ratio 216 on Metal1 to Metal3, a shared tie net
with 17 um of Metal2 and 17 um of Metal3), and one under B_DIN[4] of target
bank 3 (214 up to TopMetal1), against 200. The SRAM's view has no antenna
values and its input gates are small, so the router's check, which also
credits the driver's diffusion, passed both. r16c put a diode on each SRAM
clock net, on the guess that the long clock wires were flagged, and the
same 18 markers came back, so that step was taken out again.

From r16d the repair stage streams its own layout, runs the same strict
deck, and gives each net of a flagged gate a diode beside the pin, outside
the macro's halo. An SRAM marker is taken as every input pin within 2 um
of it, so six nets got a diode (the four pins near the first gate and the
two near the second). The deck adds about 10 minutes to the stage.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r16a
     - r16b
     - r16d
   * - Setup, slow (flow extraction)
     - +0.081 ns
     - +0.081 ns
     - +0.081 ns
   * - Hold, fast (flow extraction)
     - +0.024 ns
     - +0.024 ns
     - +0.024 ns
   * - Pins over the slew limit
     - 3
     - 0
     - 0
   * - Strict antenna deck markers
     - not run
     - 18
     - 0

The routed figures above and in the clock table are the flow's. Sign-off of
r16d is recorded in runs/signoff.csv under tof_ranging_compact.
