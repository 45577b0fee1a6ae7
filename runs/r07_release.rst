r07: release after the flow clean-up, with planted faults
========================================================

Two changes followed run r06, neither meant to change the layout:

* The OpenROAD stages from placement on share their opening, extraction,
  corner summary, path reports and the list of accumulator registers as
  procedures in flow/stage.tcl (commit 8ebcb68), in place of copies in each
  script.
* signoff/tof_ranging.toml lists four [[fault]] entries, RTL patches in
  tests/cases/faults/ that undo the design review's fixes S1, S3, S4 and
  S5/V1 (commits 80d68fc and 455a383).

``make signoff BUILD=<empty folder> THREADS=4 SIGNOFF_JOBS=10`` ran in a fresh
checkout of 8ebcb68, moved to 455a383 before the sign-off step (the commits
between touch no flow script). The flow took 16:08 to 17:07 in r06 and
17:45 to 18:37 here, to 8_final; the views took two minutes and
sign-off about 23, most of it in drc.

Compared with r06's build by ``cmp``: 1_synth.v, every stage database from
2_floorplan.odb to final.odb, final.v, final.def, the LEF, the netlist view
and the three Liberty views are identical. The SPEF files differ only in
their ``*DATE`` line and the GDS files in their header's date. The stage
summaries of 5_cts, 6_route and 7_eco are identical; that of 8_final now has
the same form as the others (a title line, then one line a corner).

Sign-off
--------

The tool's own lines, passed items left out:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       4 of 4 items passed, 20 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tof_ranging: 31 passed; not applicable: frozen, rebuilt, levels

faults and record, not applicable in r06, now pass: each planted fault fails
its bench run, and the figures lie within 2% of runs/signoff.csv (they are
r06's). The figures are those of r06 (runs/r06_release.rst): setup +0.201 ns
at slow, hold +0.047 ns at fast, 56,695 placed cells, 102.2 mW, IR drop
0.35%, 0 DRC markers. The notes that r06_release.rst lists under "What the
run leaves out" were printed again, with the same text, and stay open in the
same way.

The project's own checks
------------------------

``make signoff`` ended with ``9 passed, 0 failed``, now with the stricter
antenna check and its planted fault among its steps:

::

   SCAN PASS: 2850 bits checked
   XPROP PASS: 1 result, no unknown control output after reset
   TM2.bR: 0 violations, 0 lines wider than 5.0 um
   TM2.bR: 1 violations, 3 lines wider than 5.0 um        (the planted fault, caught)
   antenna: 31 rules, 0 markers
   antenna: 31 rules, 14 markers                          (the planted fault, caught)
   accumulate loop: worst slack 2.060 ns
   clock slew: the constraints set no clock-path limit

accumulate_loop.rpt, written again, equals r06's.

Release bars
------------

``signoff run --release`` on the same build, at commit 99cc0d3, gave
``SIGNOFF PASS tof_ranging: 31 passed; not applicable: frozen, rebuilt,
levels``, with nothing open. It printed one note beyond the whole run's:
``the kit's extra rules were not run: this is a release of over 10,000
cells``. The whole run r07, without ``--release``, ran 862 KLayout rules
(the extra ones included) and the release run 590; both passed with no
marker.

CI (``.ci/run``) passed on commit 99cc0d3 in a fresh clone with an empty
HOME: ``5 passed, 0 failed`` in 5 minutes 29 seconds.
