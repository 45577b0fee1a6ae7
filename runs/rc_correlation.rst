RC correlation of the estimate at global route
==============================================

On the four-lane layout of rel2-build, 6_route reported +0.010 ns of slow
setup slack after repair at global route and -0.499 ns once the detailed
routes were extracted. The figures here come from copies of that build's
``5_cts.odb`` and ``6_route.odb``. ``flow/rc_correlate.tcl`` extracts the
routed database as sign-off does, times the slow corner on the extraction and
on the estimates from the global routes stored in the database, and probes
the estimator with one ohm and one fF a micron on one layer at a time, and one
ohm on one cut at a time, to learn the lengths and cuts that it counts for
each net. ``flow/rc_correlate.py`` (numpy) fits those to the extraction and
writes ``flow/rc.tcl``::

   BUILD=<folder holding 6_route.odb> THREADS=4 openroad -exit -no_init -threads 4 flow/rc_correlate.tcl
   python3 flow/rc_correlate.py <folder>/rc_correlation --run "rel2-build 6_route.odb" --write flow/rc.tcl

On the same netlist the estimate of ``setRC.tcl`` gives +0.001 ns and the
extraction -0.499 ns. Over the 20 worst extracted endpoints the estimate is
0.78 ns optimistic on average (``rc_correlation/fit.rpt``).

Causes
------

The largest cause is the corner. The extraction at the slow corner takes the
rules' capacitance 12% up, and the estimate took the nominal value at every
corner. Scaling ``setRC.tcl``'s capacitance by 1.12 at the slow corner alone
brings the mean over the 20 worst endpoints from 0.78 ns to 0.44 ns
(``rc_correlation/steps.rpt``).

The second cause is ``setRC.tcl``'s layer values, which were fitted on other
designs. Metal5 has 0.086 fF a micron there against 0.169 in this extraction,
while Metal2 and Metal3 are high. Short nets came out at about twice their
extracted capacitance and long Metal5 nets short of it, and the sum over all
nets was 21% high. TopMetal1 had no value, and the estimator then takes the
LEF's (0.111 fF and 0.013 ohm a micron). ``setRC.tcl`` folds the vias into
the wires (2.54 ohm a micron on Metal2 against the rules' 0.44) and gives the
cuts 2 ohm against the LEF's 20. Cuts carry 86% of the extracted net
resistance, but resistance moves the worst slacks by less than 0.005 ns.

Detours play no part. The global routes are as long as the detailed ones
within 1.5% on Metal3 to TopMetal1. On Metal2 the estimate counts 1.9 times
the router's length, because the global routes run a Metal2 stub from each
pin to the centre of its routing cell, where the detailed router drops a via
instead. The fit takes that into Metal2's value.

The flow extracts with rules identical to sign-off's. Its extraction set no
cut resistance, and the database held ``setRC.tcl``'s 2 ohm, yet the SPEF is
the same as with sign-off's values. Extraction takes the resistance of each
via from the LEF's via definitions (20 ohm on Via1 to Via4, 4 ohm on TopVia1),
and a cut resistance of 2, 20 or 100 ohm in the database gives the same SPEF
but for its date line (``rc_correlation/extraction.rpt``). ``extract_corners``
now sets sign-off's values, which keeps the two alike should the router place
a via without a resistance of its own.

Fix
---

``flow/rc.tcl`` sets each value per corner, so the database keeps the cut
resistances that it had. The capacitance of each layer is a least-squares fit
over all 56,512 nets to the lengths that the estimator counts. The wire
resistance is the extraction rules' own, which a fit on the detailed routes
repeats within 1.3% on Metal2 to Metal5. The cut resistance is fitted with
that wire resistance held, and comes out below 20 ohm on Via1 and Via2
because the estimator counts close to two Via1 at each pin where the router
has one.
The wire values for estimates from placement are fitted to the Steiner
length of each net, signal and clock apart. Each corner scales the
capacitance as its extraction does, 1.12 at slow and 0.88 at fast.

.. list-table:: rel2-build 6_route.odb, resistance in ohm and capacitance in fF a micron
   :header-rows: 1

   * - Layer
     - setRC.tcl R
     - setRC.tcl C
     - rc.tcl R
     - rc.tcl C
     - Detailed routes R
     - Detailed routes C
   * - Metal2
     - 2.535
     - 0.169
     - 0.440
     - 0.096
     - 0.441
     - 0.140
   * - Metal3
     - 1.543
     - 0.183
     - 0.440
     - 0.153
     - 0.442
     - 0.157
   * - Metal4
     - 0.631
     - 0.166
     - 0.440
     - 0.137
     - 0.435
     - 0.137
   * - Metal5
     - 0.684
     - 0.086
     - 0.440
     - 0.169
     - 0.440
     - 0.169
   * - TopMetal1
     - 0.013
     - 0.111
     - 0.011
     - 0.122
     - 0.008
     - 0.123

The cuts go from 2 ohm to 15.8, 13.3, 17.2 and 22.2 ohm on Via1 to Via4 and
from 0.4 to 4.7 ohm on TopVia1. The detailed routes give 20.0 and 4.3 ohm.

.. list-table:: Slow setup slack in ns, estimate less extraction of rel2-build 6_route.odb
   :header-rows: 1

   * - Estimate
     - Worst slack
     - Mean, 20 worst
     - Mean, 100 worst
     - All, 10% to 90%
   * - Extraction
     - -0.499
     -
     -
     -
   * - setRC.tcl, 6_route.odb
     - +0.001
     - 0.776
     - 0.683
     - -0.157 to +0.294
   * - rc.tcl, 6_route.odb
     - -0.099
     - 0.367
     - 0.361
     - -0.068 to +0.180
   * - setRC.tcl, 5_cts.odb routed globally
     - -0.685
     - 0.761
     - 0.588
     - -0.159 to +0.296
   * - rc.tcl, 5_cts.odb routed globally
     - -0.325
     - 0.348
     - 0.270
     - -0.072 to +0.184

The 5_cts rows route the clock-tree stage's database globally as
``6_route.tcl`` does, before its repair, and compare by endpoint with the
extracted 6_route. At the fast corner the estimate of hold slack on the 20
worst endpoints moves from 0.056 ns to 0.012 ns over the extraction.

What remains
------------

The remaining 0.37 ns is signal-net capacitance and nothing else. Given each
signal net's extracted capacitance, the estimator's own networks come within
0.005 ns of the extraction on the 20 worst endpoints, while the clock nets'
extracted capacitance alone moves them by 0.014 ns
(``rc_correlation/steps.rpt``). These rows go through SPEF, whose writer
leaves out the capacitors at pin nodes, so they start from 0.505 ns rather
than 0.367 ns. Over all signal nets of more than
20 fF the fit is within 1% on the sum, but a tenth of them are 26% over their
estimate and a tenth 22% under (``rc_correlation/paths.rpt``). The 20 worst
paths are the register port's writes into the walk table's clock gates and
the reference peak's scaling, and their signal nets carry 8% to 21% more
capacitance than estimated, mostly on long Metal4 and Metal5 runs. The net
``u_cfg_port.request_synced`` has 504 um of Metal5 and 134 fF extracted
against 88 fF estimated. A value per layer cannot see a wire's neighbours,
so the worst paths after extraction are those on which the estimate fell
short. A setup margin of about 0.3 ns in the repair at global route would
carry this. That was not tried.

No other layout was checked, the three-lane one among them, so the fit is to
be repeated on the next routed layout. The wire values for placement were
compared only by worst slack on 5_cts.odb (+0.116 ns before, +0.046 ns
after), and their effect on the clock tree not at all. The typical corner was
not compared. ``4_place.tcl`` times with one unnamed corner, which takes the
nominal capacitance. Sign-off's +0.200 ns against the flow's +0.061 ns on the
final layout of rel2-build is not explained by RC. Sign-off reads the
platform's Liberty files (revision 0.1.3) where the flow reads the kit's
(0.1.4), and that was not followed up.
