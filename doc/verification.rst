Verification
============

The design is checked against a bit-exact reference model (model/tof_model.py)
by one self-checking testbench (tb/tof_ranging_tb.sv). The model implements
the arithmetic of the plan and the behaviour of the interface at the pins:
strobe acceptance, the exact event cycles of processing, back-pressure,
BUSY and refused writes, ABORT, the register file and both resets. The
generator tests/cases/gen_cases.py runs the model and writes each run's case
file: the shots with their echoes, the register accesses, the reset pulses,
the ``res_ready`` pattern and every expected result and read value. The
testbench builds the same sample streams as the model from the shot list
and compares ``res_valid``, the result fields and every read in each cycle.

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
       followed at once by a single-shot measurement, and a GATE write swept
       across the first strobe's acceptance cycle (S3).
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

Every run checks that ``reg_rdata`` changes only at cfg_clk edges while a
request waits for its acknowledge, and that it holds from the rise of
``reg_ack`` until ``reg_req`` has been seen low. The eight runs take about
7 s on the RTL.

The 2^16-shot case (tests/long/) runs for about 16.8 million cycles and two
minutes, outside sign-off. It drives the sums to their largest value and
DROPPED to saturation.

Mutants
-------

The sign-off mutant check catches 27 of 30 mutants over all modules and 19
of 20 in control logic. The survivors change nothing that the specification
lets one observe at the ports:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - ``u_target_peak.sum_valid`` never reset
     - It loads ``fin_valid``, which the same reset clears, at the first edge
       inside the reset, and its reader is held in reset until then.
   * - ``command_first`` of a target bank never reset
     - The same pattern with ``cap_first``.
   * - Test pin of a lane's accumulator clock gate stuck at 1
     - The accumulator then also adds held products between slots, but its
       value is taken only in the cycle of its final fold, and the first slot
       of every pass clears it.
   * - SRAM memory enable of port A stuck at 1
     - In functional mode the enable equals the read enable already. The
       difference appears only in test mode, where no port behaviour depends
       on SRAM reads.

Planted faults
--------------

Sign-off's faults check plants four patches of tests/cases/faults/ in a copy of
the project, each undoing the fix of one serious finding of the design
review, and requires the bench run that tests that fix to fail. With
``signoff run --only faults`` on the commit that added them, all four were
caught:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Fault
     - Review item
     - Caught by
   * - ``start_over_pending_result``: processing starts while a result waits
     - S1
     - backpressure (section backpressure_three, wrong result), and
       registers
   * - ``config_unlocked_at_accept``: BUSY and the configuration lock start
       one cycle late
     - S3
     - registers (section registers_gate_05, shot 1 with the new gate)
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

The eight runs reach every line (519) and every branch (229) of the RTL.

Not covered by simulation
-------------------------

SHOTS = 16 combined with a large gate delay is too long to simulate. The
SRAM model runs with the kit's functional switch, without its timing checks.
The gate-level runs of sign-off (gatesim) and the scan shift simulation use
the final netlist.
