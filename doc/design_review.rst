Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who worked concrete cases through it. A second review of the plan
added five cases (S1 to S5). The plan as changed by both was reviewed again
(V1 to V9). Each row gives the failing case, its severity, the change to the
plan, and the bench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - N = 16, G = 0, strobes every 256 cycles: strobe 17 opened the next
       measurement's first shot while the template and correlation still read
       the sums, so passes 4 to 8 used the new shot.
     - serious
     - A measurement owns the sums from its first accepted strobe until the
       bank release. Strobes in between are dropped and counted.
     - workload
   * - R2
     - ENABLE cleared after shot 5 of 16 dropped shots 6 to 16, so processing
       never started and BUSY stayed set until rst_n.
     - serious
     - ENABLE gates only the first shot of a measurement.
     - registers
   * - R3
     - G = 65,535 with strobes every 256 cycles queued 256 window starts, and
       a stray strobe 10 cycles after another at G = 20 gave two windows
       competing for port A.
     - serious
     - One pending window start, and a new window at least 256 cycles after
       the last start.
     - strobes
   * - R4
     - rst_n during a read cleared the held read data under a rising
       ``reg_ack``, and cfg_rst_n during a write to WALK5 cleared the held
       address, so the write could land on CONTROL.
     - serious
     - Only the request and acknowledge levels, their synchronizers and the
       port state are reset. Held address, data and read data are not.
     - resets
   * - R5
     - Every flop has RESET_B and every SRAM has 254 tied inputs. One tie cell
       per load added about 6,000 cells, 37,000 placed at four lanes.
     - serious
     - Ties are shared up to their fanout limit, and cell counts are reported
       with and without ties before LANES and the outline are set.
     - first synthesis and placement (runs/)
   * - R6
     - Two strobes 255 cycles apart opened a window in the last cycle of the
       previous one.
     - minor
     - The 256-cycle rule of R3.
     - strobes
   * - R7
     - At G = 0 the registered strobe came too late to read row 0 before its
       samples reached the adder, so row 0 added stale data.
     - minor
     - Row 0 is defined at the pins G cycles after the strobe. Each bank
       carries the sample through four registers, so the read of a row is
       issued two cycles before its samples reach the adder.
     - strobes, workload
   * - R8
     - The drawn floorplan was 30 um wider than the 56% outline.
     - minor
     - The west strip, macro columns and street are fixed, and the east region
       takes the remainder.
     - floorplan stage and floorplan check
   * - R9
     - Hold repair on the SRAM inputs was counted for 256 pins, but B_DIN,
       both addresses and the enables need 0.3 to 1.05 ns at the slow corner
       on 52 pins a macro.
     - minor
     - About 800 delay cells are planned.
     - hold after the clock tree
   * - R10
     - The processing table left out the peak decision and part of the
       template load.
     - minor
     - The schedule is exact in the plan: 351 cycles against the bound of 360
       at four lanes, and 417 against 424 at three.
     - workload (processing_cycles)
   * - R11
     - The sample bus runs up to 2.1 mm and the SRAM read path keeps about
       1.15 ns before skew.
     - minor
     - Both fit. Input register at the pins and s2 register at each bank, read
       register beside each macro.
     - placed timing at the slow corner
   * - S1
     - res_ready held low with SHOTS = 2: a third measurement finished while
       the second result waited, and the third would overwrite it.
     - serious
     - Processing starts only after the previous result has entered the
       output register, and the sums stay owned meanwhile.
     - backpressure
   * - S2
     - SHOTS = 0: a shot accepted right after the bank release replaced tp, rp
       and A while the previous result still needed them.
     - serious
     - tp, rp and A are copied into processing registers when processing
       starts.
     - single
   * - S3
     - A GATE write in the cycle of the first strobe's acceptance gave shot 1
       the old gate and later shots the new one. OFFSET, RANGE and WALK could
       change between the bank release and the result.
     - serious
     - BUSY runs from the first acceptance cycle, in which such a write is
       already refused, and clears in the cycle at whose end the result
       enters the output register.
     - registers
   * - S4
     - The laser stopped after 3 of 16 shots: the measurement could not be
       ended, every configuration write was refused, and later shots mixed
       with the old ones.
     - serious
     - CONTROL.ABORT ends a measurement that has not started processing.
     - registers
   * - S5
     - rst_n one clk cycle after a write was performed cleared the
       acknowledge level, so the write was either repeated after reset or
       acknowledged with its effect lost.
     - serious
     - A compute-reset flag in the cfg domain blocks the acknowledge until the
       compute domain is out of reset, so the request is performed again.
       The request level falls as ``reg_ack`` rises, so an acknowledged
       request is never repeated.
     - resets
   * - V1
     - ``rst_n`` falls just before the cfg_clk edge at which the port takes the
       acknowledge. The compute-reset flag rises asynchronously, so
       ``reg_ack``, the request level and ``reg_rdata`` could each see it
       differently: a lost write with a hung port, or an acknowledged write
       performed twice.
     - serious
     - ``reg_ack`` is the only flop that reads the flag. The request level
       falls one edge after ``reg_ack`` rises, and the read data are taken
       while the synchronized acknowledge is high, whatever the flag.
     - resets
   * - V2
     - Three lanes were rejected against a bound of 360 cycles, while the
       requirements' formula gives 424 at three lanes.
     - serious
     - The plan stated the reason that held then: the specification's goal
       was 360 cycles, which only four or more lanes meet. The goal is now the
       formula's bound at three lanes, 424 cycles, and LANES is 3.
     - r01
   * - V3
     - The interface counted a register access against the strobe's pin cycle
       and the plan against its internal cycle, one apart.
     - minor
     - An access performed in internal cycle n + 1 counts as pin cycle n.
     - registers
   * - V4
     - The plan's processing note said 9 cycles above the estimate of 338,
       where 351 is 13 above it.
     - minor
     - Corrected text.
     - workload
   * - V5
     - After ABORT, BUSY fell at once by one section and stayed set for a
       waiting result by another.
     - minor
     - After ABORT, BUSY stays set while an earlier result has not entered
       the output register, and clears in the cycle at whose end the last
       one enters it.
     - registers
   * - V6
     - ``cfg_rst_n`` of 4 cfg_clk cycles with ``clk`` stopped left a stale
       acknowledge that completed the next request unperformed.
     - minor
     - ``cfg_rst_n`` must also last 4 ``clk`` cycles with ``clk`` running.
     - resets
   * - V7
     - A request raised 1 ns before ``cfg_rst_n`` could still be performed
       after the assertion, against the text.
     - minor
     - Such a request may be performed once, up to 3 clk cycles after the
       assertion.
     - resets
   * - V8
     - Strobes after ``rst_n`` were ignored for 2 cycles after the release by
       one rule and for 2 cycles after the pin rises by another.
     - minor
     - One statement, counted from the pin.
     - resets
   * - V9
     - The correlation width, the DROPPED access and writes to ID were
       misstated or left open.
     - minor
     - Corrected text.
     - registers

Release 1.1
-----------

The plan of release 1.1, a minimum-amplitude qualifier made as a functional
ECO on release 1.0's routed database, was reviewed before the ECO was
written (E1 to E5). The bench runs named here are those of the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Copying the changed registers' fan-in cones from a resynthesis would
       replace the read multiplexer over the walk table and both range
       comparators, about 1,000 cells each way, and fail the frozen
       placement, which counts a removed cell.
     - serious
     - A hand-written additive patch: the sixteen new flops with their own
       cones, one gate in front of the D pin of each changed register, and
       equivalence against the synthesis of the patched RTL.
     - sign-off's frozen, equiv and goals checks of release 1.1 (runs r12
       and r14)
   * - E2
     - The released scan description step compares each traced chain with
       the placement stage's chain report, so it stops on a chain 16 flops
       longer, and the views and scan checks read the release's chains.
     - serious
     - The ECO stage writes its own chain report, release 1.1 has its own
       views and configuration, and the plan gives the longer chain and shift.
     - scan flush, scan description check and its planted fault on the ECO
       layout (run r14)
   * - E3
     - One new leaf buffer cannot carry sixteen flops, and the new flops also
       load the compute reset, scan enable and data nets, each already
       buffered to 8, while the released ECO stage repairs only slew and
       capacitance.
     - serious
     - Two new leaf buffers on upper nets of the register tree, taps beside
       the drivers of existing nets, fanout repair on every touched net, and
       the new clock buffers listed under the frozen clock tree's exceptions.
     - sign-off's electrical and frozen checks, and the new sinks' insertion
       against the mean at slow and fast (run r14)
   * - E4
     - The plan said that after reset the block behaves as release 1.0 except
       the ID. A read of 0x09 returned 0 in 1.0 and returns 0xFFFF_8000 in
       1.1, a write to 0x09 now sets the floor, and one while BUSY now sets
       REFUSED. The released register cases write and read 0x09.
     - serious
     - The plan and the interface list these differences, and the patch
       regenerates the affected cases.
     - registers, amplitude
   * - E5
     - A write of 0x0000_8000, meant as +2048, stores -2048.0, since only
       bits 15:0 are kept, and then passes every result.
     - minor
     - The specification states that bits 31:16 are ignored, as for WALK.
     - amplitude

Release 1.2
-----------

The plan of release 1.2, the compact derivative of release 1.1's function in
a die a tenth smaller, was reviewed once, by reading, against the budgets
and at mode changes (C1 to C5).

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A wider Metal5 pitch can leave an SRAM supply band unconnected. The
       VDD! stripes on Metal4 cover only y 0 to 47.05 um of the macro and
       the VDDARRAY! stripes only y 53.41 to 136.97 um, so straps every
       120 um from y = 60 miss the array band of a mirrored row-3 macro.
     - serious
     - Over each macro the straps cross every supply band in the macro's
       own orientation, and the grid stage stops and names a band whose
       stripes carry no Metal4 to Metal5 via of their net.
     - the band report of the compact grid (every band joined),
       check-sram-bands-fault, and sign-off's grid and ir checks of the
       compact layout (run r17)
   * - C2
     - The block's drop adds to the SoC's. A block at 2.7% and 0.5% in the
       SoC's grid above the TopMetal1 pins give 3.2%, and each 1% of supply
       slows a cell by about 1.7% at the slow corner, more than the
       coupling margin.
     - serious
     - The block keeps its own drop at most 1% on each rail, the setup
       margin holds the 0.1 ns that 1% costs, and the integration notes
       state the figure.
     - sign-off's IR figure of the compact layout, 0.36% on VDD and 0.34%
       on VSS against 1%, beside release 1.0's 0.32% (run r17)
   * - C3
     - Release 1.1's ECO checks and release 1.0's floorplan targets would
       be applied to a layout placed anew, and the scan checks would read
       the ECO's chain report.
     - serious
     - The compact configuration has no frozen table and no ECO goals, and
       the own checks read the derivative's chain report, outline,
       utilization and region settings.
     - check-floorplan-compact and its faults (utilization among them) in
       CI, and the compact sign-off (run r17)
   * - C4
     - Editing release 1.0's scripts under defaults would move release
       1.0's layout, and release 1.1's frozen comparison would still pass
       because both releases moved together.
     - serious
     - The released scripts stay byte for byte. The derivative has its own
       floorplan, grid and tree scripts and uses the others only through
       the settings that they already read.
     - make signoff and make signoff-eco in the release run of 1.2 (r17),
       which compare the rebuilt GDS, netlist and SPEF with the released
       checksums
   * - C5
     - "About 1,909 x 1,273 um" is 2,430,157 um2, 632 um2 over the bound.
     - minor
     - The die is derived from the bound with each side rounded down to
       the 0.01 um grid, 1,909.00 x 1,272.66 um (2,429,508 um2).
     - sign-off's die-area goal (run r17)

Release 1.3
-----------

The plan of release 1.3, the 150 MHz speed grade of release 1.1's function
in release 1.0's outline, was reviewed once, by reading, against the
register port's pin timing, the placement-to-sign-off losses of the
earlier releases and the existing pipeline (S1 to S3).

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Registering the decoded write enables splits an access over two
       cycles. ENABLE written in cycle A and a strobe in A + 1 starts no
       measurement, a GATE write decided against BUSY in A lands after a
       first strobe in A + 1, and a DROPPED clear in A loses a drop counted
       in A. Registering the whole access instead adds a ``clk`` cycle to
       the acknowledge and to the window after ``cfg_rst_n``.
     - serious
     - The access keeps one cycle and its pin timing. The address is
       decoded on the cfg side into held one-hot selects, and the access
       cycle only qualifies a select with the synchronized request and
       BUSY.
     - the locked bench's register, strobe and reset runs at 6.667 ns, with
       the grade's sweeps of ENABLE and SHOTS writes across a first strobe
       and of DROPPED and STATUS clears across a dropped strobe, and the
       planted fault register_write_late, which the strobe run catches
   * - S2
     - A trial that stops at -0.33 ns placed cannot reach detailed routing,
       since repair at global route recovers about the placed slack and no
       more.
     - serious
     - Classes are cut until placed slack at slow is at least +0.35 ns, and
       detailed routing starts only with +0.35 ns at global route.
     - the class tables of runs r18 to r20 (+0.037, +0.435 and +0.436 ns
       placed; +0.350 ns at global route in r20)
   * - S3
     - The peak finder's parallel compares and the result's coarse delay
       sum already exist, so the planned cuts there remove nothing from a
       failing path while spending the latency budget.
     - minor
     - The trial decides the cuts. Neither class failed there (more than
       0.6 ns in hand), and the one added cycle went to the peak scalers,
       which did.
     - the model's event cycles and the bench's processing figure of 418
       cycles against the bound of 424

Release 1.4
-----------

The plan of release 1.4, the grade's production revision with its power
recovered and spare cells in its base, was reviewed once, by reading,
across ordinary operation, mode changes and the budgets (P1 to P5).

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Spare flops placed after global placement are in the database that
       the floorplan and scan check reads. A plain flop breaks full scan,
       and a scan flop on no chain breaks the chain coverage.
     - serious
     - The spare flops are scan flops clocked by ``clk``, with D tied low,
       each spliced into the nearest ``clk`` chain between two
       free-running flops, and the scan description lists them.
     - flow/spare_check.tcl in ``make check-floorplan-grade150`` with its
       seven planted faults, the scan flush through every chain
       (``check-scan``), and sign-off's constraint and equivalence checks
       on the final layout
   * - P2
     - A gate enable timed at placement with ideal clocks misses the gate's
       own lead of 0.6 to 0.74 ns, and a pad moved behind the walk table's
       gates would take the binding class below zero.
     - serious
     - Every new enable is timed at placement with the gate clock pins
       0.74 ns early and after the tree with propagated clocks, and needs
       +0.35 ns. The walk table's branches keep release 1.3's feed.
     - flow/gate_enables.tcl (``make grade150-gate-enables``) in r24 to
       r26, and sign-off setup at slow
   * - P3
     - Holding the banks' ``read_data`` would hold the capture add's
       addend, and an enable from the PROCESSING state would miss the
       read-back's last loads after processing ends.
     - serious
     - ``read_data`` stays free-running. The sums load on their own valid
       tags, and every enable is a load condition or a stage valid.
     - the locked bench's workload and random runs, and the planted fault
       readback_hold_late, which ``random`` catches
   * - P4
     - The result registers wait on back-pressure for any number of
       cycles, so a gate opened for the processing window shuts before
       ``res_ready`` rises.
     - serious
     - ``hold_*`` load on ``composed``, the delay stages from the walk
       start to ``composed``, and the output registers' clock opens while
       the hold stage is full, with ``move`` kept as their load.
       ``composed``, ``hold_full`` and ``res_valid`` stay ungated.
     - the locked bench's backpressure run, and the planted fault
       result_gated_by_window, which it catches
   * - P5
     - The SRAMs offer nothing, since their enables are already qualified,
       and the workload's split of cycles was wrong.
     - minor
     - The SRAM row is dropped and the banks' stages were added as a
       candidate. The power is measured by unit and kind first.
     - r23 (by unit, kind and phase) and sign-off's power figure on r24
       to r27
