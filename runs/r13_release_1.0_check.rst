r13: release 1.0 with the default build folder
==============================================

``make signoff THREADS=8 SIGNOFF_JOBS=6`` ran in a fresh checkout of commit
e1b46fe with BUILD at its default, ``build``, a link to an empty folder
under /var/cache, as the developers' guide sets it up. That commit holds
the check-antenna fix (absolute GDS and report paths for KLayout) and
changes no input of release 1.0's stages.

Every stage database from 1_synth.v to 8_final.odb, the GDS and the
views' checksum file equal r11's and views/tof_ranging.sha256 (``cmp``).
Sign-off's last line was ``SIGNOFF PASS tof_ranging: 32 passed; not
applicable: frozen, levels``, with record 17 of 17 against runs/signoff.csv,
rebuilt 8 of 8 and faults 4 of 4. The project's own checks ended with ``17
passed, 0 failed``; the antenna steps printed::

   antenna: 31 rules, 0 markers
   antenna: 31 rules, 14 markers                            (planted fault, caught)

Before the fix, the same steps on a linked BUILD stopped with ``antenna:
cannot read build/signoff/antenna/fault.lyrdb`` (seen once here on the
planted fault's layout).
