r23: where release 1.3's power goes
===================================

Run r23 splits the 111.63 mW that run r21's sign-off measured on the
workload at the typical corner by unit and by kind, measures each unit's
register activity in the workload's phases, and turns both into an
expected saving for each candidate of the plan, section Release 1.4. No
layout, synthesis or sign-off was run. The power is sign-off's own
instances.tsv of run r21, and the connectivity is run r21's final.v.

The tables are generated and committed next to this record:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Table
     - Command, from flow/
   * - r23_power_units.rst
     - ``python3 power_units.py --out ../runs/r23_power_units.rst``
   * - r23_power_phases.rst
     - ``python3 power_phases.py WORKLOAD_VCD --out ../runs/r23_power_phases.rst``
   * - r23_power_measures.rst
     - ``python3 power_measures.py WORKLOAD_VCD --out ../runs/r23_power_measures.rst``

The VCD comes from the grade's own sources (build/grade150/src) and the
sign-off bench's cell and macro models, built with ``verilator --binary
--timing --trace`` with flow/power_trace.sv bound into the bench, and run
with ``+test=workload +period_ns=6.668 +vcd=FILE``. The bench passed (5
results, 418 processing cycles) and the VCD was 195 MB in the scratch
folder.

Method
------

Kinds follow sign-off's grouping, so the sums equal its report (SRAM 46.11,
clock network 25.20, registers 32.07, combinational 8.24 mW). The clock
network is the 1,351 tree buffers and the 49 clock gates, each with its
internal power, its leakage and the switching of the net it drives, which
holds the wire and the clock pins of the registers. The clock pin's
internal power stays with the register. A combinational cell, repair and
hold buffers included, belongs to the unit with the most registers, macros,
clock gate enables or output ports in its fan-out cone. 1,751 cells with
0.35 mW have a mixed cone. A clock buffer or gate is split over units in
proportion to the clock sinks below it.

Phases come from u_capture.state (IDLE is configuration). On that
definition the workload's 25,776 cycles are 13.0% configuration, 79.4%
capture, 7.3% processing and 0.2% waiting. The capture share matches the
plan, the other three do not. The state returns to IDLE at bank_release,
about 378 cycles into a measurement's 418, so interpolation, walk and
result fall in configuration here. How the plan's split was counted is not
stated.

Where the power goes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Own (SRAM, registers, logic)
     - Clock share
     - With its clock share
   * - reference banks
     - 29.37 (SRAM 22.23)
     - 4.33
     - 33.70
   * - target banks
     - 30.92 (SRAM 23.88)
     - 4.14
     - 35.06
   * - read-back
     - 7.01
     - 3.79
     - 10.80
   * - reference and target peak finders
     - 9.21
     - 4.47
     - 13.68
   * - result, interpolator, walk
     - 3.21
     - 3.34
     - 6.55
   * - all other units, 0.06 mW unattributed included
     - 6.72
     - 5.13
     - 11.85

Registers dominate outside the SRAMs, and most of their power is the clock.
An ungated scan flop costs 6.10 uW with its Q still (fit over 3,428 flops,
6.68 uW measured on the 314 that never toggle) and 9.76 uW more per toggle
per cycle. Its leaf buffer costs 4.28 uW more, since all 1,021 leaves are
sg13g2_buf_16 driving 6.1 sinks on average. A flop whose clock stops
therefore saves about 10.4 uW plus its data power. The peak finders toggle
in about 30% of configuration cycles and the banks in 24%, on the bench's
free-running samples, while walk, result and register file toggle in less
than 0.3% of any phase.

Candidates
----------

Savings are the idle share times the flops' 10.38 uW, plus the data power
of the registers and logic that go quiet (r23_power_measures.rst) times the
share of their toggles outside the enable. Each row counts only what the
rows above it leave.

.. list-table::
   :header-rows: 1
   :widths: 26 50 10 14

   * - Measure
     - Arithmetic
     - mW
     - Verdict
   * - peak finders, row register held outside the final shot
     - 240 flops x 10.38 uW x 0.950, plus 4.91 mW of quiet registers and
       logic x 0.947
     - 7.0
     - keep
   * - read-back ref_sum and tgt_sum on their valid tags
     - 112 x 10.38 uW x 0.997 + 112 x 10.38 uW x 0.930, plus 2.54 mW x 0.930
     - 4.6
     - keep
   * - banks' sample, add and write stages and input registers
     - 865 x 10.38 uW x 0.206, plus 3.84 mW x 0.126 and 0.40 mW x 0.206
     - 2.4
     - drop, see below
   * - interpolator on its stage valids
     - 142 x 10.38 uW x 0.998, plus 0.28 mW
     - 1.75
     - keep
   * - walk multiply on its stage valids
     - 136 x 10.38 uW x 0.999, no data power
     - 1.4
     - keep
   * - result hold_*, res_* and coarse to delay on their loads
     - 222 x 10.38 uW x 0.998, plus 0.05 mW
     - 2.3
     - keep
   * - clock buffers sized to their load
     - leaves to sg13g2_buf_8 halve the 7.9 mW of leaf internal power left
       after the gates (3.9) and the 8.7 pF they present to the upper tree
       (1.9)
     - 5.8
     - drop, see below
   * - cell downsizing after closure
     - the 403 non-clock cells above the smallest drive draw 0.59 mW in all
     - under 0.3
     - drop

The gated rows (peak finders, read-back, interpolator, walk, result) add
to about 17 mW against the 10.5 mW needed, and the banks and the leaf
buffers would bring about 8 mW more. Gating the peak finders' and read-back's
downstream stages on their valids as well would add about 3.9 and 2.8 mW
(399 and 288 flops), which the plan does not list.

Decision
--------

The five gated measures were built first (grade150/rtl.patch, commit
5c0756e), and trial r24 measured 88.1 mW at sign-off, 23.5 mW below
release 1.3. The banks' gates were then dropped, because they would add
enables beside the SRAM read path for 2.4 mW that the goal does not need.
The leaf sizing was dropped too, because it would rebuild release 1.3's
tree, whose SRAM clock leads and walk table feed hold the binding class.
Cell downsizing stays as the flow's power recovery stage, which needs no
RTL and keeps a margin for extraction, and is expected to give little.

Not done
--------

No measure was built or timed, so the figures are expectations from release
1.3's activity. They assume that the tree builder gives each gated group
its own leaves, that a clock-gated flop loses all of its 6.10 uW, and that a
new gate with its branch costs a few uW, against the 2.4 uW that an
existing sg13g2_slgcp_1 draws on average. The leaf sizing was not tried
against the skew (0.333 ns) and insertion (2 ns) goals, and its 1.9 mW
assumes the upper tree's nets are mostly the leaves' input pins, which the
extracted wire capacitance was not split to confirm. The quiet sets use
sign-off's gate-level toggle rates (a register counts as still below
0.001 toggles per cycle) and the phase shares use the RTL, whose stimulus
is the bench's and not a sensor's. The fan-out rule puts the bank read
mux in the read-back, where it keeps toggling after the sums are held.
