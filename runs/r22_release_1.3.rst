r22: release run of releases 1.0 to 1.3
=======================================

Run r22 rebuilt all four releases in three clean clones of the repository,
each with the default BUILD, a link to an empty folder, at 8 threads, and
one make at a time on each build folder:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Clone
     - Layout build
     - Sign-off on the release commit 8026f45
   * - a
     - ``make eco-layout`` (release 1.0 to its final stage, then release
       1.1's ECO), 49 min, from commit 338d05f
     - ``make signoff RELEASE=1``, then ``make signoff-eco RELEASE=1``
   * - b
     - ``make compact``, 54 min, from commit 338d05f
     - ``make signoff-compact RELEASE=1``
   * - c
     - ``make grade150``, 50 min, from commit d337ebe
     - ``make signoff-grade150 RELEASE=1``

The layouts were built before the release commit existed, to fit the four
sign-offs into the session. Each clone was then moved to the release
commit with its working tree clean, and make redid no stage, since no
stage's input changed content between those commits (the later commits
add the grade's views, records, documents, its shift constraints and the
reset proof's source folder, none of which a stage reads). Each sign-off
runs ``signoff run --release`` on the release commit. Clone a had also run
``make signoff RELEASE=1`` once at 338d05f as an early check, which passed.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Release
     - signoff run --release
     - Own checks
     - GDS checksum
   * - 1.0
     - SIGNOFF PASS, 32 passed
     - 17 of 17
     - 2e7d8eb5..., the released one
   * - 1.1
     - SIGNOFF PASS, 33 passed
     - 18 of 18
     - b2a39407..., the released one
   * - 1.2
     - SIGNOFF PASS, 32 passed
     - 21 of 21
     - 06bf6cde..., the released one
   * - 1.3
     - SIGNOFF PASS, 32 passed
     - 21 of 21
     - ac2e85f1..., equal to run r21

Sign-off's rebuilt check compares every committed view, the checksums of
GDS, netlist and SPEF among them, with the build, and its record check
holds each run's figures within 2% of runs/signoff.csv. Sign-off took 29
to 40 minutes a release with three running side by side.

Release 1.1's sign-off ran after release 1.0's in clone a and took 41
minutes; the run ended 70 minutes after the first sign-off started. The
release commit is 8026f45; the commit after it adds only this record and
the lines of the README and run table that name it.
