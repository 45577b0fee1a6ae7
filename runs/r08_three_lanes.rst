r08 to r10: three lanes, the clock tree and correlation
=======================================================

The RTL was frozen again at three lanes (commit f5c9926). Synthesis gives
42,762 cells (5,905 flops, 49 clock gates), and the floorplan stage, sizing
the outline at 56% utilization and 3:2, gives a die of 2,011.68 x 1,341.90 um
(2,699,472 um2, under the ceiling of 2,820,901) and a core of 1,991.52 x
1,319.22 um (2,627,253 um2). The west strip stays 80 um, the street 60 um and
the channels 70 um, which leaves an east region of 445 um and a centre band
of 627 um. At placement (r09_placement.png, r09_congestion.png) the centre
band holds the densest logic and the worst congestion, around the east end
of the target rows, and global routing overflows nowhere (Metal2 43%,
Metal3 47%). The east region's north-east and south-east corners and the
west strip beside the channels stay nearly empty, so neither the band nor the
region was resized.

Runs r08 to r10 are builds of the flow at 8 threads in scratch folders. Each
changed one thing found in the run before.

Clock tree
----------

In r07 (four lanes) the slow-corner insertion ran from 1.63 ns at the
template taps to 2.49 ns at the lane product registers, and hold repair
placed 942 delay cells. The tree's own reports and a trace of its paths
showed four causes.

* The builder gave the free-running registers and each gated tree their own
  trees and balanced them with its delay model. Routed, the gated trees came
  out up to 0.4 ns apart from the free-running one, and the free-running
  tree was held back by five delay buffers in a chain.
* ``clk`` enters on the west edge while the root of the gates' tree stood at
  x = 1,400 um, the centre of the gates, so the template gate at x = 880 um
  was reached over 1,500 um of wire and three buffers.
* A buffer that the builder left with 16 loads was cloned, and the clones
  stood out at their loads. The weak clock gate above then drove two long
  wires, which made the lane branches 0.2 ns late.
* The SRAM clock pins hung on register leaves. An SRAM needs 0.37 ns of hold
  on its inputs at the fast corner, so most of the delay cells sat on SRAM
  inputs (229 on B_DIN, 96 on the addresses).

The fix, in flow/5_cts.tcl: gates clustered in pairs within 50 um, buffers
every 400 um, clones beside their buffer, each SRAM clocked through a buffer
of its own from a free-running branch about 0.75 ns up the tree, and every
gated branch and the free-running root hung higher or lower on the built
tree until its mean arrival meets the latest arrival that all branches can
reach.

r08 estimated clock wires with the clock value of rc.tcl, fitted over all
clock nets. It reads long wires far too slow: the port net to the root of
the gates' tree came out at 0.62 ns estimated and 0.31 ns routed. The
balancing therefore held the template tree back where routing made it
0.38 ns early. With Metal4's layer values the estimated difference between
the template and the free-running registers is 0.351 ns against 0.383 ns
routed, and r09 and r10 estimate with those.

.. list-table:: clk at the slow corner, registers (SRAM clock pins apart), flow extraction
   :header-rows: 1

   * - Run
     - Insertion
     - Mean
     - Skew
     - SRAM clock pins
     - Delay cells
   * - r07 (four lanes)
     - 1.849 to 2.489 ns
     - 2.099 ns
     - 0.640 ns
     - on leaves
     - 942
   * - r08
     - 1.634 to 2.307 ns
     - 2.031 ns
     - 0.672 ns
     - 1.42 to 1.63 ns
     - 495
   * - r09
     - 1.644 to 2.002 ns
     - 1.805 ns
     - 0.358 ns
     - 1.09 to 1.33 ns
     - 413
   * - r10
     - 1.612 to 2.123 ns
     - 1.818 ns
     - 0.511 ns
     - 1.10 to 1.35 ns
     - 408 at the tree stage

r09's sign-off found two clock buffers over the fanout limit of 8
(``delaybuf_17_clk`` with 26 loads, ``clkbuf_2_3_0_clk`` with 11). The
balancing took each branch's candidate nets once a round, so branches moved
in the same round all counted the same free places. r10 takes them again
for each branch. The limit then holds, but the walk table's 32 gated
branches compete for the few upper nets with room, and some stay late: the
register skew at the slow corner rose from 0.358 ns to 0.511 ns, and
sign-off's clock_skew_ns from 0.363 ns to 0.559 ns, against the aim of
0.365 ns. That miss stands in signoff/pending. Sign-off's mean clock
arrival (clock_latency_ns) is 1.706 ns at slow, against 1.978 ns in r06.
Delay cells at the tree stage fell from 889 (r06) to 408, and the hold
slack at the fast corner is +0.040 ns against +0.047 ns.

Correlation before detailed routing
-----------------------------------

runs/rc_correlation.rst gives the cause and the fitted rc.tcl. Repair at
global route keeps 0.35 ns of setup in hand for the coupling that a value
per layer cannot see.

.. list-table:: slow setup slack, flow figures
   :header-rows: 1

   * - Run
     - Global route
     - Repaired at global route
     - Detailed route, extracted
     - ECO stage
     - Final
   * - r05 (four lanes)
     - -0.685 ns
     - +0.010 ns
     - -0.499 ns
     - 30 cells, 101 nets
     - +0.061 ns
   * - r08
     - -0.915 ns
     - +0.262 ns
     - +0.113 ns
     - none
     - +0.113 ns
   * - r09
     - -0.768 ns
     - +0.359 ns
     - -0.152 ns
     - 11 cells, 30 nets
     - +0.067 ns
   * - r10
     - -0.768 ns
     - +0.359 ns
     - -0.103 ns
     - 9 cells, 26 nets
     - +0.239 ns

After repair at global route the worst path still reads 0.46 ns (r10) to
0.51 ns (r09) better than its extraction, as in r05 (0.51 ns). What remains
is the coupling of single long nets, which a value per layer cannot carry
(runs/rc_correlation.rst), and the estimate over all endpoints is much
closer. The 0.35 ns margin brings the extracted slack from -0.499 ns (r05)
to -0.103 ns (r10) before the ECO stage, whose work falls from 30 cells and
101 nets to 9 cells and 26 nets. Its report counted 10 failing endpoint
paths over both corners and one slew violation; at slow two endpoints
failed (-0.110 ns in all), on paths from ``u_sequencer.proc_amplitude``
into the walk table.
Flow and sign-off now agree on the slack to the picosecond (+0.239 ns and
+0.040 ns in r10), since both time the cells with the same Liberty.

Liberty
-------

The kit on this machine carries revision 0.1.4 of the standard-cell Liberty
(dated 4 November 2025), and the flow platform a copy of revision 0.1.3
(13 June 2025). The flow and the views always read the kit's copy, while
sign-off read the platform's by default. signoff/tof_ranging.toml now names
the kit's files for the slow, typical and fast corners. On r07's layout the
later revision gives +0.061 ns of setup at slow in place of +0.201 ns, and
+0.036 ns of hold at fast in place of +0.047 ns (``signoff run --only
timing``); the flow had reported +0.061 ns all along.

Surviving mutants
-----------------

A second bench (tb/tof_ranging_test_mode_tb.sv, listed under
[[extra_bench]]) checks that scan_mode holds every SRAM's memory enables low
and that a gated clock pulses only for its enable. It catches "SRAM port A
memory enable stuck at 1" and "test pin of a lane's accumulator clock gate
stuck at 1". The two reset survivors (``u_target_peak.sum_valid`` and
``g_bank[1].u_target_bank.command_first`` never reset) are proved equivalent
to the design from any common start state by tb/equivalence (``make
check-reset-proof``, with a negative case that must fail). Sign-off, which
does not read that proof, still lists them, and counts 28 of 30 mutants
(93%) and 20 of 20 controls caught with both benches, 27 and 19 with the
design's own bench alone.

Sign-off of r10
---------------

``make signoff RECORD=1`` on the r10 build gave, passed items left out::

   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tof_ranging: 31 passed; not applicable: frozen, levels, record

The project's own checks of that run were cut short and are not counted
here: a stray ``make`` with another thread count rewrote the build's stage
hashes, and the checks' own make calls began rebuilding the flow. The
release run r11 runs them on a clean build.

r09's sign-off failed only electrical (the fanout above) and passed the
other 30 checks, drc among them, with setup +0.067 ns and hold +0.037 ns.
