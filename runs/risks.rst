Known risks on the final layout
===============================

The requirements name three risks of the plan: the wire of the accumulate
loop, the broadcast from the read-back to the lanes, and congestion beside
the SRAM strips. The figures below are those of the release build (run r11,
byte for byte the layout of r10), from runs/risk_figures.rpt
(``make risk-figures``), runs/accumulate_loop.rpt (``make check-loop``) and
the global route of flow/6_route.tcl. The congestion map is
r10_congestion.png, the estimate that flow/4_place.tcl writes after
placement.

Accumulate loop
---------------

Each lane's 40-bit accumulator adds its product in one cycle with no timing
exception. The worst loop path keeps 2.669 ns of setup slack at the slow
corner with 5% OCV. It passes 27 cells and 2,914 um of wire, most of it
inside the lane's carry chain, so the loop is set by logic depth and not by
distance. The 20 worst loop endpoints are filed in runs/accumulate_loop.rpt.

Broadcast to the lanes
----------------------

The read-back's window register drives the three lanes through 64 nets with
26,059 um of wire in all, the longest 798 um. The lane sample registers that
they feed keep 5.273 ns of setup slack at the slow corner, so the broadcast
has room for a fourth lane's load or a longer run before it binds.

Congestion beside the SRAM strips
---------------------------------

Global routing overflows on no layer. Metal2 carries 46.0% and Metal3 49.9%
of their capacity, Metal4 11.5%, Metal5 14.5% and TopMetal1 7.7%. Over the
width of the macro columns the channels beside the SRAM rows hold cells on
37.7% (channel N) and 31.7% (channel S) of their area, against 51.8% in the
centre band. The map is densest along the north edge of the centre band
under the upper target row, at the east end of that row where the band
meets the east region, along channel N and in the street between the macro
columns, which carries the wires that cross each macro row. It reaches full
use only in spots and overflows nowhere. Channel N, 70.9 um high, carries
the reference banks' logic and the north sample pins on a single band of
rows, and it is the first place that a change adding wires beside the SRAM
strips would crowd.
