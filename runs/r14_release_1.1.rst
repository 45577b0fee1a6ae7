r14: release 1.1 from a clean checkout
======================================

``make signoff-eco THREADS=8 SIGNOFF_JOBS=6 RECORD=1`` ran in a fresh
checkout of commit 7eb2f0f, with BUILD at its default, a link to an empty
folder under /var/cache. ``make signoff THREADS=8 SIGNOFF_JOBS=6`` ran from
the same checkout and build once release 1.0's final stage was done.

The flow rebuilt release 1.0 from 08:07 to 08:45. Its stage databases and
GDS equal r11's (``cmp``). The ECO ran from 08:46 to 08:51 (4.5 minutes: the
patch and its placement 1.3, the held wires 0.2, the routing of the ECO's
nets 2.0, the splice, fill and extraction 1.0), its views until 08:57, and
sign-off and the project's own checks until 09:47. The ECO's databases and
DEFs equal those of development run r12f, from which views/1.1/ was
committed.

Frozen figures
--------------

Sign-off's frozen check against release 1.0's final database, with the
targets derived in runs/r12_eco.rst before this run:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Measured
     - Target
   * - cells_added
     - 193
     - at most 208
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 0
     -
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 414
     - at most 457

Ports, pins, pin order, outline and placement have 0 changes, and the clock
tree has 18, all under the configuration's exceptions: the 16 new flops and
the 2 leaf buffers ``clkbuf_eco_0`` and ``clkbuf_eco_1``. The 193 cells are
the patch's list, with no repair or hold buffer and no antenna diode. Of the
417 nets that the ECO routed, 296 are the patch's own and 121 crossed a new
cell's pin on Metal2. 414 of them changed or are new. The abstract differs
from release 1.0's only in the order of the VDD and VSS pins, since the
ECO's database is read from its DEF.

Slack before and after
----------------------

Sign-off timing, functional mode, 5% derate:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Setup 1.0 (ns)
     - Setup 1.1 (ns)
     - Hold 1.0 (ns)
     - Hold 1.1 (ns)
   * - slow
     - +0.239
     - +0.039
     - +0.196
     - +0.202
   * - typical
     - +1.625
     - +1.602
     - +0.116
     - +0.116
   * - fast
     - +2.273
     - +2.260
     - +0.040
     - +0.040

The worst path at slow runs from ``u_cfg_port.ack_level_reg`` to
``u_registers.dropped_count[4]_reg``, as in release 1.0. The new flops'
clock insertion is 1.837 to 1.843 ns at slow against a mean of 1.818 ns
over all clk registers, and 0.690 to 0.695 ns at fast against 0.681 ns
(flow extraction). Sign-off's clk skew reads 0.573 ns, against 0.559 ns in
release 1.0 (signoff/pending).

Sign-off
--------

The tool's lines of ``make signoff-eco``, passed items left out::

   PASS  frozen       7 of 7 items passed, 202 s
           note: clock_tree: frozen.except allows 18 changes
   PASS  equiv        6 of 6 items passed, 93 s
           note: compared only with scan_enable = 0
   PASS  drc          3 of 3 items passed, 1455 s
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 59 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tof_ranging-eco: 32 passed; not applicable: levels, record

The lock check passed 1 of 1 items: it compares the locked files, and binds
the locked limits to a configuration of the limits file's own name only.
The configuration includes that file. ``make signoff`` from the same
checkout gave ``SIGNOFF PASS tof_ranging: 32 passed; not applicable:
frozen, levels`` for release 1.0, with record 17 of 17, and its own checks
ended with ``17 passed, 0 failed``.

The project's own checks on the ECO layout
------------------------------------------

``make signoff-eco`` ended with ``18 passed, 0 failed``::

   SCAN PASS: 2911 bits checked
   XPROP PASS: 1 result, no unknown control output after reset
   TM2.bR: 0 violations, 0 lines wider than 5.0 um
   TM2.bR: 1 violations, 3 lines wider than 5.0 um          (planted fault, caught)
   antenna: 31 rules, 0 markers
   antenna: 31 rules, 14 markers                            (planted fault, caught)
   accumulate loop: worst slack 2.669 ns
   clock slew: the constraints set no clock-path limit
   sdc func slow_1p08V_125C: setup 0.0386 ns (flow 0.0386), hold 0.2019 ns (flow 0.2019)
   liberty slow_1p08V_125C_early: 299 setup_rising, 296 hold_rising, 182 rising_edge arcs compared, largest difference 0.10 ps
     res_valid rising_edge clk cell_rise: 1.1247 ns in the layout, 1.1197 ns in the view    (planted fault, caught)
     res_valid rising_edge clk cell_fall: 1.0467 ns in the layout, 1.0497 ns in the view    (planted early fault, caught)
   scan: 8 chains, 5921 flops described, 5921 traced, 0 errors
   scan: chain 6: 829 flops described, 830 traced           (planted fault, caught)
   ERROR: Called with -verify and proof did fail!           (reset proof's negative case, caught)

The SDC check agreed at all three corners in both modes, and the Liberty
check on all six views, the largest difference 0.10 ps. The scan
description and the flush read the ECO's chain report, in which chain 4
holds 848 flops. check-xprop expected ID 0x5446_0302. The reset proof ran on
the units that the patch leaves unchanged. runs/accumulate_loop_1.1.rpt
was written from this build.

Not run here
------------

No ATPG or capture test was run, and density was not checked, as in
release 1.0. Gate-level simulation and equivalence held scan_enable at 0.

Release run
-----------

``signoff run --release`` ran on r14's build after its checkout moved to the
release commit 9c30173, which adds records, documents, the integration
tables of release 1.1 and two make fixes that change no built file. Release
1.1 gave ``SIGNOFF PASS tof_ranging-eco: 33 passed; not applicable:
levels``, with rebuilt 11 of 11, faults 4 of 4, goals 7 of 7 and record 17
of 17 against the rows that r14 wrote to runs/signoff.csv. Since a release
counts the design's own bench alone, it printed four mutant survivors, the
same four as release 1.0's release run: the two reset survivors that the
reset proof covers, and the accumulator clock gate's test pin and an SRAM
memory enable stuck at 1, which the test-mode bench catches. Release 1.0
gave ``SIGNOFF PASS tof_ranging: 32 passed; not applicable: frozen,
levels`` on the same build, with record 17 of 17.

``.ci/run`` passed in a fresh clone of 9c30173 with an empty HOME: ``6
passed, 0 failed`` in 10 minutes 16 seconds, with the function checks of
both releases.
