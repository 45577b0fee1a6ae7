r11: release 1.0 from a clean checkout
======================================

``make signoff RECORD=1 BUILD=<empty folder>`` ran in a fresh checkout of
commit fc0c04d, at the default of 8 threads. BUILD named the folder by its
absolute path. With the default BUILD, a relative path or a link, the steps
check-antenna and check-antenna-fault could not write their reports, because
KLayout takes a relative report path from the folder of the input GDS, so
``make signoff`` ended with 15 passed and 2 failed on such a build. Release
1.1 gives KLayout absolute paths (run r13 used the default BUILD). The flow ran from 23:33 to
00:14 to 8_final, and the views took four minutes; sign-off and the
project's own checks ended at 01:02.

Compared with r10's build by ``cmp``, every stage database from
2_floorplan.odb to 8_final.odb is identical, and so is the checksum file of
the views. The GDS, LEF, netlist, Liberty, SPEF, mode SDC and scan
description views are therefore those committed in views/ (by their
checksums where they are not committed).

Sign-off
--------

The tool's own lines of the ``make signoff`` run, passed items left out::

   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tof_ranging: 31 passed; not applicable: frozen, levels, record

The figures equal r10's: setup +0.239 ns at slow, hold +0.040 ns at fast,
50,273 placed cells, 100.9 mW, IR drop 0.32%, 0 DRC markers, LVS passes.
The runs/signoff.csv that it wrote equals the committed one, which r10
wrote.

``signoff run --release`` on the same build gave the same verdict from
commit 1112d4a and again from the release commit 544e735, which add records
and documents only::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 32 s
   PASS  record       17 of 17 items passed, 0 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS tof_ranging: 32 passed; not applicable: frozen, levels

with nothing open. It printed the note ``the kit's extra rules were not
run: this is a release of over 10,000 cells``, and, since a release counts
the design's own bench alone, four mutant survivors in place of two: the
accumulator clock gate's test pin and an SRAM memory enable stuck at 1,
which the test-mode bench catches, and the two reset survivors, which the
equivalence proof covers. 27 of 30 mutants and 19 of 20 controls were
caught, above the bars of 26 and 14.

The project's own checks
------------------------

``make signoff`` ended with ``17 passed, 0 failed``::

   SCAN PASS: 2799 bits checked
   XPROP PASS: 1 result, no unknown control output after reset
   TM2.bR: 0 violations, 0 lines wider than 5.0 um
   TM2.bR: 1 violations, 3 lines wider than 5.0 um          (planted fault, caught)
   antenna: 31 rules, 0 markers
   antenna: 31 rules, 14 markers                            (planted fault, caught)
   accumulate loop: worst slack 2.669 ns
   clock slew: the constraints set no clock-path limit
   sdc func slow_1p08V_125C: setup 0.2391 ns (flow 0.2391), hold 0.1956 ns (flow 0.1956)
   sdc func fast_1p32V_m40C: setup 2.2731 ns (flow 2.2731), hold 0.0396 ns (flow 0.0396)
   liberty fast_1p32V_m40C: 299 setup_rising, 296 hold_rising, 182 rising_edge arcs compared, largest difference 0.01 ps
     res_valid rising_edge clk cell_rise: 1.1059 ns in the layout, 1.1009 ns in the view   (planted fault, caught)
   scan: 8 chains, 5905 flops described, 5905 traced, 0 errors
   scan: chain 6: 829 flops described, 830 traced           (planted fault, caught)
   ERROR: Called with -verify and proof did fail!           (reset proof's negative case, caught)

The SDC check compared both modes at all three corners (the other four rows
agree as well), the Liberty check all three corners. The planted SDC fault
was caught. The reset proof passed on both survivors.

runs/accumulate_loop.rpt and runs/risk_figures.rpt were written from this
build.

CI
--

``.ci/run`` passed in a fresh clone of commit 6581901 with an empty HOME:
``5 passed, 0 failed`` in 5 minutes 11 seconds.
