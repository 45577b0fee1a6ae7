tof_ranging plan
================

tof_ranging is the pulsed time-of-flight ranging processor of the laser
tracker SoC. It averages the echoes of N laser shots on a target and a
reference channel, finds the coarse peak of each channel, cross-correlates
the target average against a 64-sample template cut from the reference
average, refines the correlation peak to 1/256 sample, applies an
amplitude-dependent walk correction and a calibrated offset, and delivers a
range-checked delay. The coarse delay is counted in whole sample periods
between the reference and target echoes, with a calibrated offset subtracted
and a range check that flags a result instead of clipping it, after the
counter-based digitizer in *High Speed Digital TDC for D0 Vertex
Reconstruction* (section 2, Digital TDC Design).

The block is one flat hard macro on IHP SG13G2, timed at 137 MHz (7.30 ns)
at the slow corner (1.08 V, 125 C). It holds eight two-port 256 x 32 SRAMs
and about 32,000 placed standard cells. The ports, registers and the
behaviour seen at them are in the interface document. This plan describes
release 1.1, which adds an amplitude floor to the range check of release
1.0.

Data formats
------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Quantity
     - Format
     - Notes
   * - Sample
     - 12-bit signed
     - From the converter
   * - Sum
     - 32-bit signed
     - Holds 65,536 full-scale shots (28 bits)
   * - Average
     - 16-bit signed, Q11.4
     - Sum scaled by the shot count
   * - Correlation value
     - 40-bit signed
     - 64 products of 16 x 16 bits need 38 bits
   * - Fraction q
     - 9-bit signed, 1/256 sample
     - Always within -128..128
   * - Walk correction W, w
     - 16-bit signed, 1/256 sample
     -
   * - Delay D
     - 34-bit signed, Q17.16
     - Delivered as its low 32 bits (Q15.16)

Scaling. With S = SHOTS (N = 2^S), an average is the sum shifted right
arithmetically by S - 4 after adding 2^(S-5) when S > 4, passed unchanged
when S = 4, and shifted left by 4 - S when S < 4. The result always fits 16
bits: the largest sum, 2047 x 2^S plus the rounding term, gives 32,752, and
the smallest gives -32,768.

Processing
----------

With tp and rp the target and reference peak indices and X and R the target
and reference averages (zero at any index outside 0..1023):

#. Coarse peaks. On the final shot each channel's largest average and its
   index are found, the lowest index on ties. The target peak average is the
   amplitude A.
#. Template. T[k] = R[rp - 32 + k] for k = 0..63.
#. Correlation. C(L) = sum over k of T[k] X[tp - 32 + L + k] for the 33 lags
   L = -16..16.
#. Peak lag. L* is the lag of the largest C, the lowest lag on ties.
#. Fraction. If L* is -16 or +16, q = 0 and the result is out of range.
   Otherwise, with a = C(L* - 1), b = C(L*) and c = C(L* + 1),
   q = trunc(256 (a - c) / (2 (a - 2b + c))), truncated toward zero. Because
   a < b and c <= b, the denominator is negative and |q| <= 128.
#. Walk. A negative A gives w = W[0]. Otherwise, with i = A[14:10] and
   f = A[9:0], w = W[i] + floor(((W[i+1] - W[i]) f + 512) / 1024), taking
   W[32] as W[31]. w always lies between W[i] and W[i+1].
#. Delay. D = 65536 (tp + L* - rp) + 256 q - 256 w - OFFSET, exact in 34
   bits. res_in_range is set when RANGE_MIN <= D <= RANGE_MAX, L* is
   interior and A >= AMPLITUDE_MIN, all compared as signed numbers.
   res_delay is the low 32 bits of D, and res_amplitude is A.

A D that does not fit 32 bits lies outside every range that the registers can
state, so such a result is always flagged.

Units
-----

Each unit is one module in rtl/, instantiated by the top module
``tof_ranging``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Function
   * - tof_sample_input
     - Registers for the sample bus and strobe beside the west pins (stage s1)
   * - tof_capture
     - Strobe acceptance, gate delay, window rows, shot count, first and
       final shot, bank ownership, abort
   * - tof_accum_bank (8)
     - One SRAM bank: read, add or replace, write back; read port for
       processing
   * - tof_sram_2p
     - Wrapper of RM_IHPSG13_2P_256x32_c2_bm_bist
   * - tof_scale
     - Sum to average, combinational
   * - tof_peak_finder (2)
     - Coarse peak of one channel on the final shot
   * - tof_readback
     - Processing reads, bank alignment, scaling, zero outside 0..1023, target
       window
   * - tof_template
     - 64 reference averages in flops, rotated by two per correlation cycle
   * - tof_correlator_lane (LANES)
     - Two pipelined 16 x 16 multipliers and the 40-bit accumulate loop
   * - tof_correlation_peak
     - L* of the 33 correlation values and its two neighbours, taken as each
       pass's values go by
   * - tof_interpolator
     - Sequential division for q
   * - tof_walk
     - Walk table lookup and interpolation
   * - tof_result
     - Delay, range and amplitude checks, result hold and output register
   * - tof_sequencer
     - Processing schedule, peak copies, unit start pulses
   * - tof_registers
     - Register file, walk table, status
   * - tof_cfg_port
     - Four-phase port on cfg_clk and its crossing
   * - tof_sync, tof_reset_sync, tof_clock_gate
     - Two-flop synchronizer, reset synchronizer, clock gate
       (sg13g2_slgcp_1)

The RTL of release 1.0 stays frozen, and release 1.1 is that RTL with one
patch. tof_registers holds AMPLITUDE_MIN, locked with the rest of the
configuration, and tof_result compares the amplitude with it in the cycle in
which the delay, the amplitude and the range flag enter the hold register.
The interface document lists what the change shows at the ports and
registers (section Changes from release 1.0).

Capture and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~

Internal cycles are numbered as at the pins: the s1 registers hold in cycle
n + 1 what the pins carried in cycle n. tof_capture applies the acceptance
rules of the interface document to ``strobe_s1`` and marks each s1 cycle
that carries a window row. Its outputs ``cap_valid``, ``cap_row``,
``cap_first`` and ``cap_final`` are registered, so they reach the banks in
the same cycle as the sample, which each bank takes into its own register
s2. For a row at the pins in cycle X - 1:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Bank
   * - X
     - s1 holds the row; capture decides
   * - X + 1
     - cap_* and s2 at the bank; command register loaded
   * - X + 2
     - SRAM port A reads the row (not on the first shot)
   * - X + 3
     - A_DOUT is taken into the read register beside the macro
   * - X + 4
     - Sum of the read register and s5 (sign-extended sample alone on the
       first shot) into the sum register
   * - X + 5
     - SRAM port B writes the sum; on the final shot the sum goes to the peak
       finder

A row is written again only 256 cycles later, so there is no read-after-write
hazard and no bypass. The sample stage registers s2 to s5 sit in each bank.
Processing reads use the same command register: a read presented at the
bank in cycle Y returns its data from the read register in cycle Y + 3.

tof_capture keeps one pending window start as a down counter loaded with
GATE, and the number of cycles since the last window start, saturated at
256. A measurement runs through the states idle, capture (shots being
accepted or windows being written), waiting (final window written, waiting
for processing) and processing (until the bank release). The first strobe's
acceptance is reported combinationally, so the register file refuses a
configuration write in that same cycle.

Peak finders
~~~~~~~~~~~~

On the final shot each bank hands its written sum to the peak finder of its
channel. The finder registers the four sums of a row (cycle X + 6), scales
them (X + 7), takes the largest of the four with the lowest index on ties
(X + 8), and replaces its running maximum only with a strictly larger value
(X + 9). Row 0 of the final shot restarts the maximum. ``peak_done`` is high
in cycle P + 10, where P is the pin cycle of row 255 of the final shot.

Processing schedule
~~~~~~~~~~~~~~~~~~~

tof_sequencer starts processing in cycle S when a captured measurement has
its peaks (``measurement_ready``), no processing is active and no result is
waiting in tof_result. Without waiting, S = P + 10. In cycle S it copies tp,
rp and A into processing registers, so a following single-shot measurement
can replace the peak finders' values at once. Every later step is a fixed
number of cycles after S.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Cycles
     - Notes
   * - Reference reads m = 0..15
     - S + 1 + m
     - Four averages T[4m..4m+3] each
   * - Template loaded
     - S + 22
     - Read-back latency 6
   * - Target prefetch of pass p
     - S + 15 + 33p
     - One idle cycle for the lanes per pass
   * - Target slot c of pass p
     - S + 16 + 33p + c
     - c = 0..31, p = 0..10
   * - Lane inputs for a slot
     - slot + 7
     - Window and template pair in the same cycle
   * - Bank release
     - S + 378
     - Cycle after the last read command leaves tof_readback
   * - Last accumulate complete
     - S + 388
     - Lane latency 4
   * - Correlation maximum known
     - S + 394
     - Serial search over the last pass's values
   * - Fraction known
     - S + 404
     - Ten-cycle division
   * - Delay composed, result held
     - S + 406
     -
   * - ``res_valid`` rises
     - S + 407
     - P + 417 without waiting

The processing time, from the cycle after P to the rise of ``res_valid``, is
417 cycles against the bound of 32 x ceil(33/LANES) + 72 = 424 at three
lanes. Each pass takes 33 cycles, 32 slots and a prefetch, so the time is
54 + 33 ceil(33/LANES) cycles, and it was 351 against 360 at four lanes.

Read-back. A read request names the first of four consecutive sample
indices, n. Each bank reads its own row, so any four consecutive samples come
back in one cycle: bank i reads row floor(m / 4) of the index m = n + ((i - n)
mod 4). The data are rotated by (n mod 4) into index order, scaled, and
zeroed where the index lies outside 0..1023. The reference path gives its
four averages in cycle Z + 6 for a request in cycle Z. The target path keeps
a window of LANES + 1 averages X[s..s + LANES] and delivers it from a
broadcast register in cycle Z + 7. A slot fetches the last four of these,
X[s + LANES - 3 .. s + LANES], and keeps the first LANES - 3 from the
previous fetch, which is why each pass begins with a prefetch.

Correlation. In slot c of pass p, lane j folds
T[2c] X[b + 2c + j] + T[2c + 1] X[b + 2c + j + 1] with b = tp - 48 + LANES p,
which gives C(L) for L = -16 + LANES p + j. The template rotates by two
samples per slot and returns to its start after 32 slots. Lanes whose lag
lies past +16 run idle and their values are discarded. Each lane registers
its operands (V + 1), forms the two products in two stages (V + 2, V + 3),
and adds them to its accumulator by a carry-save fold, a 40-bit
carry-propagate add and the clear select (V + 4). The first slot of a pass
clears the accumulator, so passes run back to back, and the finished value
is held for one cycle.

Division. The magnitude of 256 (a - c) is divided by the magnitude of
2 (a - 2b + c) by restoring division, one quotient bit per cycle for bits 7
to 0. Because the quotient is at most 128, eight steps suffice, and the sign
is applied last, which truncates toward zero.

Result. The delay is composed in two registered stages. The result then
waits in a hold register until the output register is empty or is being
read. Processing of the next measurement starts in the first cycle in which
the hold register is empty.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 7.30 ns
     - Everything but the cfg side of tof_cfg_port
   * - ``cfg_clk``
     - 20 ns
     - Register port, asynchronous to ``clk``
   * - both, mode shift
     - 40 ns
     - Scan shift from the tester

Setup uncertainty is 3% of each period (0.219 ns on clk, 0.6 ns on cfg_clk,
1.2 ns in shift), hold uncertainty 50 ps, and on-chip variation 5%.

The register port crosses with two levels. tof_cfg_port takes a request on
cfg_clk, holds the write flag, address and data, and raises a request level.
A two-flop synchronizer brings the level into clk. The compute side performs
the access in one cycle, holds the read data and raises an acknowledge
level, which a second synchronizer brings back. The cfg side then takes the
held read data, which has been stable since before the acknowledge (a
qualified crossing), and raises ``reg_ack``. The request level falls one
cfg_clk edge later. The port lowers ``reg_ack`` once ``reg_req`` and the
synchronized acknowledge are both low. The compute side lowers its
acknowledge when the request level falls.

Only the two levels, their synchronizers and the port's state are reset.
The held address, data and read data have no reset, so they stay stable
while the far side may still sample them. A third synchronizer, clocked by
cfg_clk, is set asynchronously by ``rst_n`` and released two cfg_clk edges
after it. While it is set, the cfg side does not accept the acknowledge, so
a request without ``reg_ack`` waits through a compute reset and is performed
again afterwards. The flag changes at any time, so ``reg_ack`` is the only
flop that reads it. The request level follows ``reg_ack`` one edge later,
and the read data are taken whenever the synchronized acknowledge is high
while the request waits, so a reset that meets an edge cannot leave these
flops disagreeing. The request level falls within one cfg_clk cycle after
``reg_ack`` rises, before a compute reset of the minimum length ends, so an
acknowledged request is never performed twice.

Each reset synchronizer asserts asynchronously and releases after two flops.
In test mode it passes its pin directly.

Clock tree
----------

``clk`` enters on the west edge and reaches 5,871 registers and 49 clock
gates across a die 2 mm wide. The tree builder gives the free-running
registers one tree and each gate's registers a tree of their own, and
balances the gated trees against the free-running one. Its own delay model
left gated trees up to 0.4 ns late, and the free-running tree was held back
by a chain of delay buffers to meet them. The tree is therefore balanced
again once it is built. Each gate, and the root of the free-running tree,
is hung higher up the tree when its registers arrive late and gets a buffer
in front when they arrive early, against the latest arrival that every
branch can reach. The estimate for this uses Metal4's wire values for clock
nets, which match the routed arrivals of the gated and free-running trees.

Each SRAM is clocked about 0.6 ns (slow corner) ahead of its registers,
from a branch of the free-running tree through a buffer of its own. Its
inputs need 0.37 ns of hold at the fast corner and have over 4 ns of setup
slack to give, and its read path, the tightest one, gains the lead. The
targets are a register skew of at most 5% of the period (0.365 ns) at the
slow corner and an insertion below 2 ns.

Floorplan
---------

The outline is a 3:2 rectangle set from synthesis at 56% utilization
(standard cells with scan flops and shared ties, and macros, over the core)
and fixed at RTL freeze. The floorplan stage sizes it from the netlist when
no outline is set, and lays the core out inside a die with a margin of about
10 um on each side, rounded to the rows and the placement grid. At three
lanes, 0.700 mm2 of cells with scan flops and 879 shared ties and 0.770 mm2
of macros (8 x 702.83 x 136.97 um) need a core of 1.470 / 0.56 = 2.625 mm2,
2.627 mm2 once rounded.

The RTL was first frozen at commit f6e51bf with four lanes, in a die of
2,055.84 x 1,372.14 um (2.821 mm2). The change to three lanes follows report
r01 and the review of runs r03 to r07, and freezes the RTL again at commit
f5c9926 with a die of 2,011.68 x 1,341.90 um (2,699,472 um2) and a core of
1,991.52 x 1,319.22 um (2,627,253 um2), set in the flow's settings. The
outline never grows: the four-lane die is the specification's ceiling on its
area. Later RTL changes need a reason from a report, a review or a failing
test.

Each SRAM has its pins on Metal2 along one long edge, and every macro faces
its pins to the logic. The macros stand in four rows of two, with a 60 um
street between the two columns:

.. list-table::
   :header-rows: 1
   :widths: 28 24 14 34

   * - Row, from north
     - Macros
     - Orientation
     - Pins face
   * - 1, north core edge
     - reference banks 0, 1
     - R0
     - south, into channel N
   * - 2
     - target banks 0, 1
     - R0
     - south, into the centre band
   * - 3
     - target banks 2, 3
     - MX
     - north, into the centre band
   * - 4, south core edge
     - reference banks 2, 3
     - MX
     - north, into channel S

Channels N and S hold the reference bank logic. The centre band between rows
2 and 3 holds the target bank logic, capture, peak finders, read-back,
template and lanes, which keeps the broadcast from the read-back to the
lanes short. A west strip of about 80 um holds the sample pins and input
registers. The east region, the remainder of the width, holds the register
port, registers, walk table, interpolator and result logic with the result
and register pins. Scan pins are on the south edge.

Power
-----

Metal1 rails feed the rows and join the TopMetal1 straps directly. Metal5
straps run over the macros only, where they meet each SRAM's VDD!,
VDDARRAY! and VSS! stripes on Metal4. TopMetal1 straps are the block's
supply pins, where the SoC grid lands. TopMetal2 belongs to the SoC and the block draws nothing on it.
Signals route on Metal2 to TopMetal1. The static drop is at most 3% on each
rail.

Timing plan
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Path
     - Slow-corner estimate
     - Handling
   * - SRAM A_DOUT to flop
     - 5.3 ns clock to output, 5.6 ns derated
     - Read register beside each macro, no logic
   * - SRAM inputs
     - Setup up to 1.0 ns, hold 0.3 to 1.05 ns
     - Driven from flops, with the SRAM clock ahead, hold repaired with
       delay cells (about 400)
   * - Accumulate loop
     - About 4 ns with scan and derate
     - One cycle, no exception
   * - 16 x 16 multiply
     - Two stages
     - Pipelined ahead of the loop
   * - Sample bus to banks
     - Up to 2.1 mm
     - Input register at the pins, s2 register at each bank
   * - Read-back, scaling, broadcast
     - Three stages
     - Registered at each step, operand copy in each lane
   * - Outputs
     - 3.65 ns budget
     - Output flops beside the east pins

Size
----

Synthesis at four lanes gives 47,582 cells and 0.66 mm2 before scan (run
r01), and the four lanes take 44% of them, 5,298 each. Three lanes give
42,280 cells and come nearest the planned size, so LANES is 3, and the
processing goal is the requirements' bound at three lanes, 424 cycles. The
planned size, first estimated at 32,000 placed cells, is about 50,000 at
three lanes. The design is neither padded nor cut to approach the estimate.

The RTL at three lanes gives 42,762 synthesized cells, of which 5,905 are
flops and 49 clock gates, and 0.608 mm2 of cells before scan. The final
layout holds 50,273 placed cells with the clock trees and repair buffers,
fill left out, at 60.0% utilization of the frozen core (run r10).

Test
----

Full scan with eight chains: seven on clk and one on cfg_clk, no chain
mixing domains. Every flop is a scan flop. In release 1.0 chains 0 to 5
hold 832 flops, chain 6 holds 830 and chain 7 holds 83. Release 1.1 adds
the sixteen AMPLITUDE_MIN flops to chain 4, the clk chain that passes the
register file, which then holds 848, so a full shift takes 848 clk cycles
in place of 832. ``scan_mode`` opens every clock
gate through its test enable, bypasses the three reset synchronizers and
holds the SRAM enables low. The SRAMs are not tested through scan and their BIST
inputs are tied off.

Release 1.1 as an ECO
---------------------

Release 1.1 is made on release 1.0's final database, which make rebuilds
with the frozen scripts, so that release 1.0 stays buildable byte for byte.
The netlist change is written by hand in flow/eco_amplitude.tcl and adds
cells only:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Part
     - Cells
     - Function
   * - AMPLITUDE_MIN
     - 36
     - Sixteen scan flops with their load multiplexers, bit 15 held
       inverted since it resets to 1, and the inverters of the sign copies
   * - Decode, write and refusal
     - 17
     - Address 0x09 and 0x00, the write while not busy, the refusal while
       busy, with buffers for the multiplexer selects and read terms
   * - Read terms
     - 34
     - One gate before the D pin of each held_rdata bit, which ORs in the
       floor at 0x09 and sets the ID's revision bits at 0x00
   * - Amplitude compare
     - 59
     - Less-than and equal per bit, a four-level tree, and the gate before
       hold_in_range's D pin
   * - Refusal flag
     - 1
     - The gate before refused_flag's D pin
   * - Taps
     - 44
     - One buffer beside the driver of each existing net that the patch
       reads, so that no existing wire grows longer
   * - Clock leaves
     - 2
     - One leaf buffer for eight new flops each, on the upper nets of the
       register tree nearest to them

That is 193 cells and, with their nets, at most 306 nets whose pins change.
The leaf nets near the register file that still have room clock the start
of its worst paths, which more load would move later, so the new flops get
leaf buffers of their own. Each new flop joins the nearest branch of the
compute reset and of the scan enable with room under the fanout limit of 8.
The new cells are placed with every existing cell locked.

The detailed router reroutes every net near a violation that it repairs,
so the ECO's nets are routed in a session of their own in which every
other wire is an obstruction, and the routes are spliced back into the
placed layout. A net whose Metal2 crosses a signal pin of a new cell would
block the via down to it, so such a net is routed again with the patch.
The synthesis of the patched RTL is the reference of the equivalence
check, and the ECO's sign-off configuration holds the layout to release
1.0's for ports, pins, outline, placement and the clock tree.

Release 1.2, the compact derivative
-----------------------------------

Release 1.2 implements release 1.1's function anew from synthesis in a die
a tenth smaller, for a cost-reduced SoC floorplan. The sources are release
1.1's (the frozen RTL with the patches of eco/), and the clocks, modes,
ports, pin sides, corners and limits are unchanged. Releases 1.0 and 1.1
keep their scripts and rebuild byte for byte from the same checkout. The
derivative runs release 1.0's stage scripts where the settings that they
already read are enough (placement, routing, the repair stage and the
final stage) and has its own scripts for the floorplan, the power grid
and the clock tree. It builds in its own folder (build/compact) with the
targets ``make compact`` and ``make signoff-compact``.

Outline
~~~~~~~

The die-area goal of the compact limits is 2,429,525 um2, 0.9 of release
1.0's die (2,699,473 um2). The floorplan script reads that goal and sets
the largest 3:2 die under it, with each side rounded down to the 0.01 um
grid so that the exact product stays under the bound:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0
     - Release 1.2
   * - Die
     - 2,011.68 x 1,341.90 um
     - 1,909.00 x 1,272.66 um
   * - Die area
     - 2,699,473 um2
     - 2,429,508 um2
   * - Core
     - 1,991.52 x 1,319.22 um
     - 1,888.80 x 1,247.40 um
   * - Core area
     - 2,627,253 um2
     - 2,356,089 um2
   * - Utilization at the floorplan
     - 56.0%
     - 62.5%

The core keeps release 1.0's margins of 21 sites and 3 rows, and its sides
are whole sites (3,935) and rows (330). Release 1.1's synthesis gives
0.702 mm2 of cells with scan flops and shared ties, and the macros take
0.770 mm2, a third of the core. Release 1.0's cells grew by 15% from the
floorplan to the final layout (hold delay cells, repair buffers and the
clock tree). The same growth gives about 67% at the final layout, which
placement and routing reach on Metal2 to TopMetal1 with the macros
blocking Metal1 to Metal4.

Regions
~~~~~~~

The data flow and the macro plan are release 1.0's: sample bus and strobe
on the west edge, result stream and register port on the east edge, scan
on the south edge, and the eight SRAMs in four rows of two with the same
orientation rule. Every dimension is derived from the outline by query,
and the floorplan stops with a message when a region would be too small
(east region or centre band under 150 um, a channel without four rows
between its halos). The width that the die loses comes out of the east
region and the height out of the centre band:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Region
     - Release 1.0
     - Release 1.2
   * - West strip
     - 80.16 um
     - 80.16 um
   * - Street between the macro columns
     - 60.37 um
     - 60.37 um
   * - East region
     - 445.33 um
     - 342.61 um
   * - Channels N and S
     - 70.93 um
     - 70.93 um
   * - Centre band
     - 626.59 um
     - 554.77 um
   * - Halo around each macro
     - 10 um
     - 10 um

The region settings were set again from the derivative's own placement and
congestion map (run r15). The street carries the wires that cross each
macro row on the layers above the macros and is already the narrowest
opening, and the channels hold the reference bank logic at about 53% cell
fill, so neither gives width or height back. Global routing of the
derivative with release 1.0's settings had no overflow, and the east
region's worst paths kept 0.39 ns at global route, so release 1.0's values
stand.

Power grid
~~~~~~~~~~

The grid is release 1.0's script on the compact core: Metal1 rails, and
TopMetal1 straps 3.6 um wide every 64 um (VSS at 26.08 um from the die
edge, VDD 32 um further), which are the block's supply pins. Over each
SRAM, Metal5 straps every 20.16 um cross the macro's VDD!, VDDARRAY! and
VSS! stripes on Metal4 and join TopMetal1. The VDD! stripes cover only the
periphery band (y 0 to 47 um in the macro's view) and the VDDARRAY!
stripes only the array band (y 53 to 137 um), so a strap that misses a
band leaves it unconnected. After the grid is built, each supply stripe
of each SRAM is taken in the macro's placed orientation and must carry a
Metal4 to Metal5 via of its net. The stage stops and names the band when
one has none, and reports every band in reports/3_pdn/sram_bands.rpt.

The block's static drop adds to that of the SoC's grid above the TopMetal1
pins, so the block keeps its own share at most 1% on each rail, a third of
the 3% budget. At the slow corner a 1% drop costs about 0.1 ns on a
full-period path, which the setup margin holds. The straps over the cell
rows keep release 1.0's 64 um pitch, on which the SoC's TopMetal2 grid
lands, and nothing is drawn on TopMetal2.

Clock tree
~~~~~~~~~~

Release 1.0's tree missed the skew aim because the tree builder hangs the
49 clock gates behind its own delay buffers, where every gated branch came
out 0.3 to 0.4 ns late, and its balancing could move a branch only to an
upper net that still had room under the fanout limit of 8. The walk
table's 32 gates used that room up. The derivative's tree keeps the
builder's free-running tree and gives the gates a feed of their own from
an entry buffer at the ``clk`` port, with a buffer every 400 um and at
most 8 loads on a net, so that every gated branch starts early. Each
branch is then padded with buffers of about 0.1 ns into the span of the
free-running tree, and only a branch that is still late is hung higher, on
a feed net that has room by construction. The arrivals are measured as
sign-off measures them, midway between early and late. The SRAM clocks
keep release 1.0's lead of about 0.75 ns.

The aims are those of release 1.0: a register skew of at most 0.365 ns and
a mean insertion below 2 ns at the slow corner, with no clock net over 8
loads.

Repair and test
~~~~~~~~~~~~~~~

A net that the router takes round a macro row can come out several times
longer than placement estimated, and repair_design judges a net by its
placed length. The derivative's repair stage therefore runs release 1.0's
repair and then puts a buffer beside the driver of each net that is still
over a slew or load limit on the extracted wires.

The SRAM's view carries no antenna values, and the gates behind its input
pins are small, so about 30 um of Metal2 and Metal3 on a pin reaches the
ratio of 200 once the driver's diffusion is not counted. The router's own
check credits that diffusion and passes such wires. The repair stage
therefore streams its layout, runs the kit's antenna deck made stricter in
that way (the deck of the project's antenna check), and gives each net of
a flagged gate a diode beside the pin before the final stage.

Scan is stitched again from the derivative's placement, so its chains are
its own: chains 0 to 6 hold 834 flops each and chain 7 holds 83, and a
full shift takes 834 clk cycles.

Release 1.3, the 150 MHz speed grade
------------------------------------

Release 1.3 runs release 1.1's function with ``clk`` at 6.667 ns at the
slow corner (1.08 V, 125 C), for an SoC bin whose converter delivers four
samples a clock at 600 MS/s. It keeps release 1.0's outline, pins, pin
sides, layers, corners and three lanes, ``cfg_clk`` at 20 ns and the scan
shift at 40 ns. Its sources are release 1.1's with the patches of
grade150/, which make applies to a copy in its build folder
(build/grade150/src), and it is implemented anew from synthesis with the
targets ``make grade150`` and ``make signoff-grade150``.

Clock and budgets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.3
   * - ``clk`` period at slow
     - 7.30 ns
     - 6.667 ns
   * - Setup uncertainty (3% of the period)
     - 0.219 ns
     - 0.200 ns
   * - Register port's crossing bounds (one and two periods)
     - 7.30 and 14.6 ns
     - 6.667 and 13.334 ns
   * - ``clk`` scan ports (a quarter period)
     - 1.825 ns
     - 1.667 ns
   * - Skew aim (5% of the period)
     - 0.365 ns
     - 0.333 ns
   * - Processing, 16 shots after the final window
     - 417 cycles
     - 418 cycles (bound 424)

The sample bus keeps 2.9 ns, the result stream 3.65 ns and the register
port 10 ns, because these are the converter's and the DMA's own delays.
The mean insertion stays below 2 ns and the block's own static drop at
most 1% on each rail.

Path classes and cuts
~~~~~~~~~~~~~~~~~~~~~

The trial (run r18) placed release 1.1 at 6.667 ns on release 1.0's
floorplan, and flow/path_classes.tcl sorted every endpoint under 0.35 ns
into classes by start and end register. Each class was cut by moving or
adding registers, never by a timing exception:

.. list-table::
   :header-rows: 1
   :widths: 26 16 38 20

   * - Class
     - Trial (ns)
     - Cut
     - Cycles
   * - Walk multiply (``u_walk.position`` to ``product``)
     - +0.037 placed
     - The product in two registered halves of five position bits each
     - none at the pins
   * - Peak scalers (SHOTS to ``scaled_data``)
     - +0.081 placed
     - A SHOTS copy beside each scaler (r19), then the shift and the
       rounding in two cycles (r20)
     - +1
   * - Register access to the walk table's gates
     - +0.009 after the tree
     - The address decoded on the cfg side into 41 held one-hot selects,
       so the access cycle only qualifies a select with the synchronized
       request and BUSY
     - none
   * - Result stream from ``res_ready``
     - +0.091 after the tree
     - none possible at the pin; the output flops stay beside the pins
     - 
   * - Lanes' partial products
     - +0.155 after the tree
     - none; placement repair to 0.45 ns holds them above 0.4 ns
     - 

The peak finders' compares and the result's delay sum, which were expected
to fail, kept more than 0.6 ns in the trial and were not cut. The
accumulate loop keeps one cycle. The SRAM read paths are held by the clock
schedule below.

Placement's repair works to a setup margin of 0.45 ns (release 1.0: 0.1 ns),
because at 0.1 ns it stopped at +0.08 ns with minimum-size gates left on
long wires, and detailed routing starts only with 0.35 ns in hand at
global route. After the second round, placement had +0.436 ns and global
route +0.350 ns after repair (run r20).

Latency
~~~~~~~

The walk's extra stage settles hundreds of cycles before the result needs
it, the SHOTS copies and the held selects keep their cycles, and the
scalers' rounding stage adds one cycle ahead of the processing start.
Processing therefore starts in P + 11, the banks are released in P + 388
and ``res_valid`` rises in P + 418, 6 cycles inside the bound. The passes
stay back to back. An ABORT still counts against the processing start S,
so it now ends a measurement up to P + 9. The register access, the
acknowledge bounds of 6 ``cfg_clk`` plus 4 ``clk`` cycles after each edge
of ``reg_req`` and the 3 ``clk`` cycles in which a request is still taken
after ``cfg_rst_n`` asserts are release 1.1's. ID reads 0x5446_0303.

Clock schedule and layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade runs release 1.0's floorplan, power grid, placement, routing and
final scripts and release 1.2's grid, tree and repair scripts, unchanged,
from a shadow root in its build folder whose constraints folder holds the
grade's SDC. Release 1.2's tree met the skew aim on release 1.0's
floorplan (register spread 0.166 ns at the tree stage, run r20) and hangs
each SRAM's clock 0.6 to 0.9 ns ahead of the registers that capture
A_DOUT, which leaves the read paths about 1 ns. flow/sram_clock_check.tcl
holds every SRAM's clock no later than its capture registers on the final
layout. The regions are release 1.0's, since global routing had no
overflow (Metal2 48%, Metal3 52%) and the remaining classes are not
congestion.

The configuration lock (BUSY and the first-strobe term, from the capture
unit's state to the walk table's clock gates 1 mm away) is the class that
binds after extraction. It cannot take a register without splitting the
access, so it is left to the repair stage, which closed it at +0.041 ns
in run r20.

Release 1.4, the grade's production revision
--------------------------------------------

Release 1.4 is the 150 MHz grade's production revision. It keeps release
1.3's function, event cycles, register port timing, pins, outline, clocks,
modes, corners and limits, and replaces release 1.3 in the grade's
configuration (``make grade150``, ``make signoff-grade150``, views/150mhz).
Its power on the workload must be at most 101.1 mW, release 1.1's figure at
137 MHz, and its base holds spare cells for a later fix in the metal layers
alone. ID reads 0x5446_0304 (revision 4). The locked bench, release 1.1's
patches and the grade's cases patch are unchanged. grade150/model.patch
changes in its ID line only, and grade150/rtl.patch carries the ID and the
clock gates below. Release 1.3 stays buildable from its release commit
8026f45.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run r23 split release 1.3's sign-off power (run r21, 111.6 mW at the
typical corner on the workload) by kind and by unit. The tables are
runs/r23_power_units.rst and runs/r23_power_phases.rst.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Kind
     - mW
     - Notes
   * - SRAM
     - 46.1
     - enables already qualified, nothing to recover
   * - Clock network
     - 25.2
     - 1,351 tree buffers, 49 gates, the clock pins' load
   * - Registers
     - 32.1
     - 6.1 uW a free-running flop with a still output, plus 9.8 uW per
       toggle per cycle
   * - Combinational
     - 8.2
     - 

A flop whose clock stops saves its own 6.1 uW and about 4.3 uW of leaf
buffer, about 10.4 uW in all, plus whatever its data and the logic behind
it stop toggling. Outside the SRAMs the banks (11.9 mW of registers), the
read-back (7.0 mW), the two peak finders (9.2 mW), the result, the
interpolator and the walk (3.2 mW together) draw the most. Capture takes
79.4% of the workload's 25,776 cycles, configuration 13.0%, processing
7.3% and waiting 0.2%, counted from the capture unit's state.

Measures
~~~~~~~~

Each stage below loads only on its own valid or load condition, never on a
window of a phase, behind the clock gate wrapper (``tof_clock_gate``,
sg13g2_slgcp_1 with ``scan_mode`` on its test enable). Every gate covers at
least eight flops. The banks' ``read_data`` stays free-running, because it
is also the capture add's addend and ends the SRAM read path.

.. list-table::
   :header-rows: 1
   :widths: 22 36 24 18

   * - Unit
     - Registers, in the order of their gates
     - Gate enables
     - Unit power (r21, r26)
   * - Peak finders
     - ``sum_row`` and ``sum_data``, the scalers' shift stage and
       ``shifted_row``, ``scaled_*``, ``best_*``, ``peak_*``
     - ``fin_valid`` (the final shot's rows), then each stage valid
     - 9.2 to 1.6 mW
   * - Read-back
     - ``ref_rd_row`` and ``ref_tag_1``, the target's pair, ``ref_sum``,
       ``tgt_sum``, ``ref_out``, ``fetch``
     - ``ref_req``, ``tgt_req``, ``ref_valid[2]`` and a new ``tgt_valid[2]``,
       ``ref_valid[3]`` and ``tgt_valid[3]``
     - 7.0 to 2.5 mW
   * - Interpolator
     - ``difference`` and ``divisor``, then ``remainder`` and
       ``quotient``, then ``fraction``
     - ``start``, steps running, the last step
     - 1.2 to 0.04 mW
   * - Walk
     - ``position`` and ``base``, ``next_entry``, ``slope``, the partial
       products, ``product``, ``walk``
     - ``start``, ``start_delayed``, then a reset stage-valid chain
     - 0.7 to 0.04 mW
   * - Result
     - ``coarse`` to ``delay``, then ``hold_*``, then ``res_*``
     - set by ``walk_start`` and cleared by ``composed``, then
       ``composed``, then ``hold_full`` with ``move`` kept as the load
     - 1.3 to 0.08 mW

The output registers' clock opens while the hold stage is full rather
than on ``move`` itself, because ``move`` depends on ``res_ready``, whose
3.65 ns input budget leaves no room for the gate's early clock.
``composed``, ``hold_full`` and ``res_valid`` stay ungated. The SHOTS copies
of the staged scalers stay on the free clock, so that they are current when
their stage opens. The measures add 28 gates to release 1.3's 49. Unit
power includes the unit's logic but not its share of the clock network.

The budget follows from the table. The SRAMs keep their 46.1 mW, which
leaves 55.0 mW for the rest against 65.5 mW in release 1.3. r23 expected
about 17 mW from the five gated units, and the clock network had to give
its share through the leaves that the gated stages take off the free
tree. Release 1.4 measured 88.7 mW at sign-off (run r26): registers 20.0
mW, clock network 17.5 mW and logic 5.0 mW, 12.4 mW inside the goal.

Three candidates were dropped. Gating the banks' sample, add and write
stages saves about 2.4 mW, since those stages are busy in 79% of cycles,
and their enables would sit on the capture valids beside the SRAM read
path. Sizing the leaf clock buffers down (about 5.8 mW in r23's estimate)
would touch release 1.3's tree schedule, the SRAM clock leads and the
walk table's feed, which the binding class depends on. Downsizing logic
cells with slack saves under 0.3 mW, because only 403 cells above the
smallest drive are off the clock and they draw 0.59 mW in all. The flow
still runs a power recovery stage, described below.

Held values
~~~~~~~~~~~

A held register must not hold a value that a later cycle reads as new.
These cases are each run by the locked bench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Bench sections
   * - The final shot's first row reaches the peak finders
     - ``workload``, ``corner_target_index_0``, ``corner_reference_index_0``
   * - The correlation's last passes (reads at steps 375 to 377 load the
       sums at 379 to 381)
     - ``corner_lag_plus_16``, ``corner_target_index_1023``, ``random``
   * - A result held under back-pressure while the next is composed
     - ``backpressure_three``, ``single_backpressure``
   * - A single-shot measurement
     - ``single_ready``, ``single_backpressure``
   * - ABORT in mid-window
     - ``registers_abort``, ``registers_abort_final_*``
   * - Reset in mid-window
     - ``reset_compute_traffic``, ``reset_minimum_*``

Two planted faults check the bench against the review's findings: the
reference sums loading a cycle after their valid (readback_hold_late,
caught by ``random``) and the output registers gated by the compose window
(result_gated_by_window, caught by ``backpressure``). The same fault on
the target sums is not caught, because the first target read of a
processing run is the prefetch of the first pass, whose samples no lane
uses with three lanes.

Spare cells
~~~~~~~~~~~

About 1% of the placed cells are spares, in islands on a square grid over
the standard-cell rows. flow/spare_cells.tcl finds the regions from the
SRAM boxes and the rows from the database, lays grid lines through the
middle of the west strip and of both channels at a pitch of 323.82 um,
and halves the pitch in the east region (register port, register file,
walk table, result), where a functional fix is most likely. That gives 47
islands, 27 of them in the east region. Each island holds two NAND2, two
NOR2, two inverters, one MUX2, one AOI21, one XOR2, one buffer (all of
drive 1) and one scan flop with reset (sg13g2_sdfrbpq_1). The gates' inputs
are tied low, at most eight loads a tie, their outputs are open, and they
carry dont_touch.

The spare flops are left free of dont_touch, since the tree builder stops
on a fixed flop. Each is clocked by ``clk``, with D tied low and RESET_B
tied high, takes the scan enable of its neighbours, and is spliced into the
nearest ``clk`` chain between two free-running flops, so full scan holds
with no exception and a later fix uses a flop that is already clocked and
scanned. A spare flop stays inside the box of the cells that ``clk``
drives directly, because flops beyond it moved the tree's branches and left
the SRAM clocks without their early leaves (0.13 to 0.17 ns ahead of their
capture registers in place of 0.6 to 0.9 ns). The script runs after the
released placement script in the grade's placement rule, moves no existing
cell, and writes reports/4_place/spares.rpt, from which ``make
grade150-integration-tables`` generates doc/spare_cells_150mhz.rst.
flow/spare_check.tcl holds the placed database to these rules in ``make
check-floorplan-grade150``.

Flow
~~~~

The grade's flow is release 1.3's with three scripts added. In the
placement rule, flow/grade150_pins.tcl and then flow/spare_cells.tcl follow
flow/4_place.tcl, and in the tree rule flow/power_recovery.tcl follows
flow/compact_cts.tcl. The pin placer sets each edge's pins by the
placement, which moved 239 of 245 pins in the first layout of release 1.4
(run r25), so grade150_pins.tcl puts every signal pin back on its release
1.3 shape from grade150/pins.txt, which flow/pin_positions.py writes from
the release 1.3 abstract. The cells stay where the placer put them, and
the tree stage buffers the ports at their final places. Power recovery downsizes
cells only where their paths keep 0.6 ns of setup slack at slow, since
extraction read long nets with weak drivers up to 0.37 ns slower than the
placement estimate in run r21, and then repairs hold as the tree stage
does. The tree keeps release 1.3's schedule, the walk table's feed and the
skew and insertion aims (0.333 and 2 ns). The stage hashes name only the
functional SDC, which is all that the stages read.
