r06: release build from a clean checkout, SIGNOFF PASS
======================================================

``make signoff BUILD=<empty folder> THREADS=4 SIGNOFF_JOBS=10 RECORD=1`` was
run in a fresh checkout of commit 721bf4b (the frozen RTL of f6e51bf, the
back end of b6cb652) with an empty build folder. It rebuilt every stage from
synthesis to the GDS and the hand-off views, ran the whole ``signoff run``
with ``--record``, and then the project's own checks. The whole flow took
about one hour on 4 threads (synthesis to 8_final 16:08 to 17:07), the views
ten minutes, and sign-off 25 minutes at 10 cores, of which drc took 24.

The database matched run r05's byte for byte from 1_synth.v to final.odb
(compared with ``cmp`` on 1_synth.v, 4_place.odb, 5_cts.odb, 6_route.odb
and final.odb). The GDS differs only in its header's date. At a fixed thread
count the flow repeats exactly, so r05's figures are this layout's.

Sign-off
--------

The tool's own lines, passed items left out:

::

   signoff 1.6d: tof_ranging (block, ihp-sg13g2)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_processing_cycles=351 bench_capture_cycles=4096 synth_cells=48140 die_area_um2=2.8209e+06 core_area_um2=2.7471e+06 cell_area_um2=8.9278e+05 wire_length_um=2.8964e+06 power_mw=102.23 period_ns=7.3 setup_slack_ns=0.20053 hold_slack_ns=0.047206 timed_endpoints=26650 exceptions=26 excepted_endpoints=3230 max_delays_ns=41.9
   SIGNOFF PASS tof_ranging: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, bench, coverage, structure, placement, antenna,
parasitics, crossings, electrical, corners, slack, equiv, grid, macros,
constrained, clocks, sdc, exceptions, gatesim, power, mutants, routing, rtl,
ir, lvs, drc and goals. signoff/pending was empty.

Figures from the run's report (report.json):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Limit or goal
   * - Setup slack, func, slow (1.08 V, 125 C)
     - +0.201 ns
     - at least 0
   * - Hold slack, func, fast (1.32 V, -40 C)
     - +0.047 ns
     - at least 0
   * - Hold slack, func, slow and typical
     - +0.145 ns, +0.080 ns
     - at least 0
   * - Setup and hold slack, shift, worst corner
     - +4.518 ns, +0.068 ns
     - at least 0
   * - Placed cells, cell area, utilization
     - 56,695, 892,779 um2, 60.5%
     -
   * - Die, core
     - 2,055.84 x 1,372.14 um, 2,035.68 x 1,349.46 um
     - frozen outline
   * - Clock latency of clk, skew, port skew (slow)
     - 1.978 ns, 0.613 ns, 0.188 ns
     -
   * - Clock-pin slew (typical)
     - 63 ps
     -
   * - Power on the workload (typical), of which SRAMs, clock
     - 102.2 mW, 41.9 mW, 25.1 mW
     -
   * - Static IR drop
     - 0.35% (4.2 mV)
     - at most 3%
   * - Wire length, vias
     - 2,896,355 um, 385,410
     -
   * - DRC markers, router markers
     - 0, 0
     - 0
   * - Coverage, lines and branches
     - 100%, 100%
     - 90%
   * - Mutants caught, all and control
     - 90%, 95%
     - 85%, 70%

The project's own checks
------------------------

``make signoff`` ended with ``7 passed, 0 failed``:

::

   SCAN PASS: 2850 bits checked
   XPROP PASS: 1 result, no unknown control output after reset
   TM2.bR: 0 violations, 0 lines wider than 5.0 um
   TM2.bR: 1 violations, 3 lines wider than 5.0 um        (the planted fault, caught)
   accumulate loop: worst slack 2.060 ns
   clock slew: the constraints set no clock-path limit

Scan: chains 0 to 6 hold 879, 879, 879, 879, 879, 879 and 873 flops on
``clk`` with 0, 18, 0, 0, 0, 6 and 30 lockup latches, chain 7 holds 83 flops
on ``cfg_clk``. accumulate_loop.rpt is this layout's, written by
flow/final_report.tcl.

The stricter antenna check (``make check-antenna``, the kit's deck with a net
counted as without diode unless a diode joins it, as 'signoff help closing'
gives it) was added after this run's commit, at 7d541d1, and was run on this
build's GDS from that commit with ``make -o final.gds check-antenna
check-antenna-fault``: ``antenna: 31 rules, 0 markers`` on the layout, and 14
markers on the planted fault (an inverter with 330 um2 of Metal1 on its
input, ratio 1,366 against 200), which the fault target requires.

What the run leaves out
-----------------------

The tool's notes, and what they leave to other checks or to nobody:

* drc: ``density was not checked``. The block carries no metal fill, so the
  density rules are left to chip integration after the SoC's fill.
* equiv and rtl compare with ``scan_enable`` at 0 and do not compare the
  ``scan_out`` ports. The scan path is simulated by the project's scan flush
  (``SCAN PASS`` above), which shifts a pattern through each chain and does
  not test capture. No ATPG pattern set was generated or simulated.
* crossings does not search mode ``shift``, and judges the structure of each
  crossing only; Gray coding and data stability are left to the bench.
* corners: the extraction rules are nominal only; max and min RC are their
  capacitance times 1.12 and 0.88.
* power: activity comes from a run without cell delays, so glitch power is
  left out. ir is static, with the assumed feed points of signoff's
  configuration (one on each TopMetal1 strap at mid-height).
* ``rst_n`` and ``cfg_rst_n`` are timed by set_max_delay alone.
* record was written, not compared: the next whole run compares with
  runs/signoff.csv.
* faults: the configuration listed no [[fault]] of the project's own (four
  were added for run r07).
* Four mutants survive (3, 8, 28 and 92), argued unobservable in the
  document Verification, section Mutants; the argument is reasoning, not a
  proof.
