r27: release run of releases 1.0 to 1.4
=======================================

Run r27 signed off the four configurations on the release commit 6fb66d2,
each in a clean clone with the default build folder (a link to an empty
folder under /var/cache), at 8 threads and one make at a time on each
build folder. The layouts were built before the release commit existed:
releases 1.0, 1.1 and 1.2 at a775ef2 (``make eco-layout`` and ``make
compact``, 71 and 80 minutes beside other runs), release 1.4 at 0a58c1d
(run r26). Each clone was then moved, clean, to 6fb66d2, where make redid
no stage, since no stage input had changed in content, and ran, from 05:04
to 06:49:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Clone and command
     - Verdict
     - Own checks
   * - ``make signoff RELEASE=1`` (release 1.0)
     - SIGNOFF PASS, 32 passed
     - 17 of 17
   * - ``make signoff-eco RELEASE=1`` (release 1.1)
     - SIGNOFF PASS, 33 passed
     - 18 of 18
   * - ``make signoff-compact RELEASE=1`` (release 1.2)
     - SIGNOFF PASS, 32 passed
     - 21 of 21
   * - ``make signoff-grade150 RELEASE=1`` (release 1.4)
     - SIGNOFF PASS, 32 passed
     - 19 of 21: check-reset-proof and its fault fail

``RELEASE=1`` runs ``signoff run --release``, so nothing was open. The
rebuilt check of each configuration compared its committed views, the GDS
checksum among them, with those just built, and passed: releases 1.0, 1.1
and 1.2 kept their released GDS, and release 1.4's is r26's (a2419d52).
The released views were written again with the changed flow/views.tcl and
came out unchanged. The record check compared each run with
runs/signoff.csv and passed, release 1.4's against r26's partial sign-off.

Release 1.4's own checks failed the reset proof and its planted fault::

    ERROR: Module `\tof_clock_gate' referenced in module `\tof_peak_finder'
    in cell `\u_peak_gate' is not part of the design.

The locked proof script reads a fixed list of sources, and release 1.4's
peak finder instantiates the clock gate wrapper, which the list does not
hold. After r27, a copy of the script that adds the wrapper and the
project's model of its cell was run on r26's copy of the sources, and its
base case failed, because the proof matches every internal wire of the
two designs, the gates' latches and gated clocks among them, and steps
``clk`` as a data input. The miss stands in signoff/pending as
reset_proof_150mhz. The scan flush (2,951 bits), x-propagation with ID
0x5446_0304, the strict antenna deck (0 markers), the loop report, clock
slew, the SDC, Liberty, scan description and power source checks and their
faults passed. runs/accumulate_loop_150mhz.rpt now holds r26's 20 worst
loop paths.

Release 1.4's figures equal r26's: power 88.72 mW, setup +0.184 ns at slow,
hold +0.027 ns at fast, clk skew 0.290 ns, mean insertion 1.932 ns, drop
0.371%, 52,383 placed cells, 0 DRC markers, LVS passed, 418 processing
cycles, 100% of lines and branches, and the faults 7 of 7. Under the
release bars the mutants count the design's own bench alone, 90% and 95%
(27 of 30 and 19 of 20), as in release 1.3.
