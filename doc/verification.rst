Verification
============

The design is checked against a bit-exact reference model (model/tof_model.py)
by a self-checking testbench (tb/tof_ranging_tb.sv). The model implements
the arithmetic of the plan and the behaviour of the interface at the pins:
strobe acceptance, the exact event cycles of processing, back-pressure,
BUSY and refused writes, ABORT, the register file and both resets. The
generator tests/cases/gen_cases.py runs the model and writes each run's case
file: the shots with their echoes, the register accesses, the reset pulses,
the ``res_ready`` pattern and every expected result and read value. The
testbench builds the same sample streams as the model from the shot list
and compares ``res_valid``, the result fields and every read in each cycle.

Release 1.1 is verified on a copy of the sources that ``make eco-source``
builds in ``$(BUILD)/eco/src``. It holds the frozen RTL, testbench, model and
generator with the patches of eco/, and every case file written again by the
patched generator from the patched model. The release 1.1 design file points
the testbench's ``CASE_FOLDER`` define at the copy's cases. Release 1.0
keeps its own sources and cases in the checkout.

Release 1.3 is verified the same way on its own copy
(``$(BUILD)/grade150/src``, ``make grade150-source``): release 1.1's copy
with the patches of grade150/, the locked testbench unchanged, and every
case written again by the grade's generator from the grade's model. The
testbench runs at 6.667 ns through its ``period_ns`` plusarg, which sign-off
sets from the design file. Its time precision of 1 ps rounds the half period
to 3.334 ns, so ``clk`` runs at 6.668 ns in simulation, and the generator
works from that period: the sections of a sweep last a whole number of 5000
``clk`` cycles (1667 ``cfg_clk`` cycles), after which the two clocks meet
again exactly.

Where the outcome depends on the phase of the two clocks (an access against
a strobe, a reset inside a transfer), the case lists every outcome that the
specification allows, each with the range of cycles in which the access can
be performed, and the testbench fails when what it sees matches none. The
testbench drops outcomes whose cycles lie outside the span from the rise of
``reg_req`` to the rise of ``reg_ack``, and cover points in a case fail the
run when a swept cycle is never reached.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - workload
     - Back-to-back 16-shot measurements, strobes every 256 cycles at G = 0,
       ``res_ready`` high, across measurement boundaries with the dropped
       count checked (R1). Prints processing_cycles and capture_cycles and
       gives the activity for power.
   * - random
     - Random data and configurations, including small signals and rounding
       ties.
   * - backpressure
     - ``res_ready`` low for long stretches and random. With SHOTS = 2, three
       measurements finish while the output register is full (S1).
   * - registers
     - Reset values, every register, write-one-to-clear, undefined addresses,
       refused writes, ENABLE cleared after shot 5 of 16 (R2), ABORT after 3
       of 16 shots (S4), ABORT swept across the cycles after a final window
       followed at once by a single-shot measurement, and GATE and
       AMPLITUDE_MIN writes swept across the first strobe's acceptance cycle
       (S3).
   * - strobes
     - Stray strobes during the gate delay and inside a window at G = 0, 255,
       256 and 65,535, a strobe 255 cycles after an accepted one (R3, R6),
       and back-to-back shots at G = 0 including row 0 (R7).
   * - resets
     - Each reset alone in mid-traffic, an access and a strobe in the first
       cycle after each reset, both resets at their minimum length alone and
       together from a random start, each reset in each cycle of a read and
       of a write (R4), ``rst_n`` just after a write was performed (S5, V1),
       ``cfg_rst_n`` held for 4 cycles of each clock, and the reset bypass
       with ``scan_mode`` high.
   * - corners
     - Peaks at indices 0 and 1023, correlation peaks at lags -16 and +16,
       ties in both maxima, SHOTS = 0, delays exactly at RANGE_MIN and
       RANGE_MAX, and the walk at negative and largest amplitudes.
   * - single
     - SHOTS = 0 measurements back to back as fast as the bank release
       allows (S2).
   * - amplitude
     - AMPLITUDE_MIN: its reset value, the 16 bits kept and their sign
       extension, floors equal to the amplitude and one LSB above and below
       it for a positive and a negative amplitude, the lowest amplitude
       (-2048.0) at floors 0x8000 and 0x8001, the full-scale amplitude at
       0x7FFF and at its own value, each floor written between measurements,
       a write refused while busy, and each reset alone in mid-traffic.

The GATE and AMPLITUDE_MIN writes of the registers run form one sweep. Each
section raises its write at the same stamp and in the same clock phase, so
the write is performed in the same cycle in every section, and the first
strobe moves by one cycle from section to section. A stamp that moved
instead would follow the cfg_clk edges in steps of two or three cycles and
could miss the acceptance cycle, which happened to the earlier GATE sweep
once 0x09 joined the registers of registers_access. A floor write shows its
cycle only through the result and STATUS.REFUSED, so a lock one cycle late
would look like an earlier write. The GATE sections, whose two shots show on
which side of the acceptance their write fell, pin the cycle, and cover
points require the floor to be taken in the cycle before the acceptance and
refused in the acceptance cycle.

Every run checks that ``reg_rdata`` changes only at cfg_clk edges while a
request waits for its acknowledge, and that it holds from the rise of
``reg_ack`` until ``reg_req`` has been seen low. The nine runs take about
6 s of processor time on the RTL.

All nine runs pass on release 1.1 (``make check-function-eco``), and the
eight runs of release 1.0 still pass on release 1.0 from the same checkout
(``signoff run signoff/tof_ranging.toml --only lock,design,bench``). The
workload gives processing_cycles 417, the cycles from the one after P to the
rise of ``res_valid``, against the bound of 32 x ceil(33/3) + 72 = 424, and
capture_cycles 4096. Every result agrees with the model in value and cycle.

For design review item S1, the grade's registers run adds ENABLE and
SHOTS writes to the GATE sweep across a first strobe, with cover points
that require each write to be taken in the cycle before the acceptance and
ENABLE to be late for a strobe in its own cycle, and its strobes run sweeps
a DROPPED clear and a STATUS.DROPPED clear across a dropped strobe (cleared
before, with and after the drop). A write that lands a cycle after its
access (tests/cases/faults/register_write_late.patch, planted by the
grade's sign-off in its copy) fails the strobes run through the clear
sweeps and the registers run through the GATE, ENABLE and SHOTS sections;
release 1.1's sections alone catch it only through GATE. A late write of
OFFSET, RANGE_MIN, RANGE_MAX, AMPLITUDE_MIN or a WALK entry changes nothing
at the pins, since those are read only at processing, and no section can
show it. All nine runs pass on release 1.3 with processing_cycles 418
(``make check-function-grade150``), with 100% line and branch coverage and
the same two surviving mutants as release 1.1.

Release 1.4 replaces release 1.3 in the grade's copy, whose RTL now loads
the stages of the peak finders, the read-back, the interpolator, the walk
and the result only on their valids, behind clock gates. The testbench,
the generator and the model are release 1.3's but for the ID, 0x5446_0304,
and all nine runs pass with processing_cycles 418, 100% line and branch
coverage and the same two surviving mutants (28 of 30, 20 of 20, run r25).
The held-value cases of the plan, section Release 1.4, are each exercised
by a named section of these runs. Two planted faults in the grade's copy
show that the runs see a hold released a cycle late and a result gated by
a processing window: tests/grade150/readback_hold_late.patch fails the
random run, and tests/grade150/result_gated_by_window.patch fails the
backpressure run. They sit outside tests/cases, since release 1.1's copy
hashes every file there. The same fault on the target sums passes every
run, because the first target read of a processing run is the prefetch of
the first pass, which no lane uses with three lanes.

The 2^16-shot case (tests/long/) runs for about 16.8 million cycles and two
minutes, outside sign-off. It drives the sums to their largest value and
DROPPED to saturation, and it passes at three lanes.

Test-mode bench
---------------

Two rules of the specification are seen only inside the design: with
``scan_mode`` high the SRAM enables are held low, and outside test mode a
clock gate passes a pulse only in a cycle that its enable selects, so an
accumulator rests between its folds. The design's own bench judges the ports
alone, because gatesim runs it on netlists and sign-off does not let it
reach into the design. A second bench, tb/tof_ranging_test_mode_tb.sv
(``+test=test_mode``), binds two checkers to the kit cells, which keep their
pin names in the RTL and in the mutated netlist:

* at every SRAM (RM_IHPSG13_2P_256x32_c2_bm_bist), A_MEN and B_MEN are low
  at each clock edge with ``scan_mode`` high, and the run fails unless the
  banks requested some read or write (A_REN or B_WEN) in those cycles.
* at every clock gate (sg13g2_slgcp_1), GCLK does not rise after a low phase
  in which GATE was low and ``scan_mode`` was low.

The run processes a two-shot measurement with ``scan_mode`` low, then raises
``scan_mode`` from the final shot's capture into the processing reads, which
gives 1,828 clock edges at which an SRAM has a read or write requested in
test mode. It ends with both resets and a single-shot measurement. It checks no result values. Sign-off runs it as an
extra bench (``[[extra_bench]]``) in the coverage and mutant checks only, so
it counts neither at a release nor in gatesim.

Mutants
-------

On release 1.1, as on release 1.0, the design's own bench catches 27 of 30
mutants over all modules and 19 of 20 in control logic (``make
check-function-eco``, and ``signoff run signoff/tof_ranging.toml --only
coverage,mutants,faults`` for release 1.0). With the test-mode bench added
as an extra bench, the check catches 28 of 30 and 20 of 20. The draw on
release 1.1 holds the same mutants below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Outcome
   * - SRAM memory enable of port A stuck at 1 (reference bank 1)
     - Caught by the test-mode bench: A_MEN is high with ``scan_mode`` high.
   * - Test pin of a lane's accumulator clock gate stuck at 1 (lane 2)
     - Caught by the test-mode bench: the gated clock pulses in every cycle,
       with its enable low, from the start of the run.
   * - ``u_target_peak.sum_valid`` never reset
     - Survives. Proved equivalent, see below.
   * - ``command_first`` of target bank 1 never reset
     - Survives. Proved equivalent, see below.

The two survivors load a flop that the same reset clears (``fin_valid`` and
``cap_first``), and their only readers are held in reset. They differ from
the original only in a cycle with the reset asserted, so no test at the
ports can catch them, and sign-off keeps them as survivors.

Equivalence of the reset survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tb/equivalence/reset_mutants.tcl proves both mutants equivalent to the
original. It is run by hand from the project root with the kit in
``PDK_ROOT``, and takes about two minutes::

    yosys -c tb/equivalence/reset_mutants.tcl

The proof covers tb/equivalence/tof_capture_to_peak.v, which holds
tof_capture, a target bank and the target peak finder wired as in
tof_ranging. The mutant is made as the mutant check makes it, by taking the
asynchronous reset off the one flop. The SRAM is cut out of both copies, its
read data become one shared input, and its other pins become outputs that
must agree. Yosys matches every other signal by name and proves, from any
common start state, that every matched signal and every output agrees in
every cycle. A BMC of six cycles gives the base case, and equiv_induct gives
the induction step.

Each asynchronous reset is modelled at the clock edges (async2sync), so every
reset spans at least one clk edge. In functional mode the reset synchronizer
ensures this. In test mode the pin reaches the flops directly, and the
interface's minimum of 4 clk cycles for ``rst_n`` ensures it. A shorter reset
in test mode lies outside the specification and is not covered.

As a check of the proof, the same script with a lost reset on the capture
state (``yosys -p "tcl tb/equivalence/reset_mutants.tcl u_capture.state"``)
fails in the base case.

The proof does not run on release 1.4's copy. Its script reads a fixed list
of sources, and release 1.4's peak finder instantiates the clock gate
wrapper, which the list leaves out. A copy of the script with the wrapper
and the model of its cell added failed its base case, since the proof
matches every internal wire of both designs, the gates' latches and gated
clocks among them. For release 1.4 the two reset mutants therefore rest on
the bench alone, where they survive as before.

Planted faults
--------------

Sign-off's faults check plants four patches of tests/cases/faults/ in a copy of
the project, each undoing the fix of one serious finding of the design
review, and requires the bench run that tests that fix to fail. For release
1.1 the patches go into the frozen sources of the copy, and ``make
eco-source`` builds the release 1.1 copy from them. There the S3 fault
(``config_unlocked_at_port``) ties the register file's ``first_accept``
input low in place of editing its lock, whose lines release 1.1 changes. At
three lanes all four are caught on both releases:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Fault
     - Review item
     - Caught by
   * - ``start_over_pending_result``: processing starts while a result waits
     - S1
     - backpressure (section backpressure_three, wrong result)
   * - ``config_unlocked_at_accept``, on release 1.1
       ``config_unlocked_at_port``: BUSY and the configuration lock start one
       cycle late
     - S3
     - registers (section registers_gate_04, shot 1 with the new gate)
   * - ``abort_ignored``: CONTROL.ABORT has no effect
     - S4
     - registers (section registers_abort, BUSY still set)
   * - ``ack_during_compute_reset``: the compute-reset flag no longer holds
       the acknowledge
     - S5, V1
     - resets (section reset_compute_write_07, 28 errors)

The first form of the S3 fault removed only the ``first_accept`` term of the
configuration lock in tof_registers, and the bench still passed: BUSY, which
the lock also reads, already contains ``first_accept`` (tof_ranging), so that
term is redundant and the change was equivalent. The fault now removes the
term from both.

Coverage
--------

At three lanes the eight runs reach every line (517) and every branch (229)
of the RTL of release 1.0, and so do the nine runs with the test-mode bench.
The nine runs of release 1.1 reach every line (521) and every branch (232)
of its RTL.

Not covered by simulation
-------------------------

SHOTS = 16 combined with a large gate delay is too long to simulate. The
SRAM model runs with the kit's functional switch, without its timing checks.
The gate-level runs of sign-off (gatesim) and the scan shift simulation use
the final netlist, and were not run for the change to three lanes or for
release 1.1. The
test-mode bench runs on the RTL and on the mutants only.

The model takes STATUS.BUSY and STATUS.WAITING, and the refusal of a
configuration write, from its state before the events of the access's
counted cycle, where the design and the interface specification (section
Registers) take them from the state after those events. The two differ only
for an access counted in the cycle in which ``res_ready`` takes a result or
at whose end a result enters the output register. There the model reads
WAITING as ``res_valid`` in that cycle and, before the last result enters,
reads BUSY set and refuses a configuration write, while the design reads
WAITING as ``res_valid`` in the next cycle, reads BUSY clear and takes the
write. This was found by running the model on such accesses and reading the
RTL, not by the bench. The bench passes on every release, so no read that
it compares against a single expected value falls in such a cycle. The
cases were not searched for writes in such a cycle or for accesses whose
listed outcomes include one. The model is left as it is, since the source
copies of every release are built from it.
