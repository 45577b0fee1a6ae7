Interface
=========

tof_ranging takes the two sample streams of the converter, averages the
echoes of a number of laser shots, and delivers one delay and one amplitude
per measurement on a valid/ready stream. It is configured through a
four-phase register port on its own clock. This document defines what is
seen at the ports and registers in release 1.1, which release 1.2 keeps
unchanged, and its closing sections give the differences of releases 1.0,
1.3 and 1.4. The arithmetic is defined in the plan (sections Data formats
and Processing), and every result must match the reference model bit for
bit.

Cycles in this document are cycles of ``clk`` at the pins: "cycle n" is the
clock period in which an input is sampled by the rising edge that ends it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Compute clock, 137 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - Compute reset, active low, asynchronous assertion
   * - ``smp_target``
     - in
     - 48
     - clk
     - Four target samples, sample i in bits 12i+11..12i, i = 0 oldest
   * - ``smp_reference``
     - in
     - 48
     - clk
     - Four reference samples, same packing
   * - ``smp_strobe``
     - in
     - 1
     - clk
     - Shot strobe, high for one cycle per laser shot
   * - ``res_valid``
     - out
     - 1
     - clk
     - A result is presented
   * - ``res_ready``
     - in
     - 1
     - clk
     - The sink takes the result in a cycle with both high
   * - ``res_delay``
     - out
     - 32
     - clk
     - Delay in samples, two's complement with 16 fractional bits
   * - ``res_amplitude``
     - out
     - 16
     - clk
     - Target peak average, two's complement with 4 fractional bits
   * - ``res_in_range``
     - out
     - 1
     - clk
     - The delay passed the range check, the correlation peak is interior and
       the amplitude is at least AMPLITUDE_MIN
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register clock, 50 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - Register port reset, active low, asynchronous assertion
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - Request, four-phase
   * - ``reg_write``
     - in
     - 1
     - cfg_clk
     - High for a write, low for a read
   * - ``reg_addr``
     - in
     - 8
     - cfg_clk
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - Acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_enable``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode: opens clock gates, bypasses reset synchronizers, disables the SRAMs
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs, chain 7 on ``cfg_clk``, chains 0 to 6 on ``clk``
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

``scan_mode`` and ``scan_enable`` must be low in functional operation.
``res_delay``, ``res_amplitude`` and ``res_in_range`` are stable while
``res_valid`` is high and ``res_ready`` is low.

Measurement
-----------

A measurement averages N = 2^SHOTS shots. For each accepted strobe, a window
of 1,024 samples per channel is captured: 256 cycles of four samples. The
window starts G = GATE cycles after the strobe. Row r of the window (r = 0 to
255) is the four samples at the pins in cycle s + G + r, where s is the
strobe's cycle, and sample 4r + i of the window is bit field i of that cycle.
The first shot of a measurement replaces the stored sums and each later shot
adds to them. After the final window, the measurement is processed and one
result is delivered.

Strobe acceptance
~~~~~~~~~~~~~~~~~

A strobe is handled in the cycle in which it is high at the pins, and the
rules below are applied in that order.

#. While ``rst_n`` is low, and in the first two cycles after the pin rises,
   strobes are ignored and not counted.
#. With no measurement in progress and ENABLE clear, a strobe is ignored and
   not counted.
#. With no measurement in progress and ENABLE set, the strobe is accepted as
   the first shot of a new measurement.
#. A measurement is in progress from the cycle of its first accepted strobe
   until processing has issued its last read of the sums (the bank release,
   see Timing). Within that time a strobe is accepted as the next shot when all
   of the following hold: fewer than N strobes have been accepted, no accepted
   window start is pending, and its window starts at least 256 cycles after
   the start of the last accepted window. ENABLE is not consulted.
#. Every other strobe within a measurement is dropped. A dropped strobe sets
   STATUS.DROPPED and increments DROPPED.

A window start is pending from the cycle of its strobe until the cycle before
the window's row 0. A strobe in the same cycle as a window's row 0 therefore
sees no pending start, and its own window (G + 0 cycles later at the
earliest) is measured against that start. With strobes every 256 cycles and
G at most 256, every strobe is accepted and the N shots take 256N capture
cycles. A larger G drops every strobe that arrives while a start is pending,
so shots are spaced out.

Clearing ENABLE does not stop a measurement in progress: its remaining shots
are still accepted. Writing CONTROL.ABORT ends a measurement that has not
started processing (see Abort).

Processing and results
~~~~~~~~~~~~~~~~~~~~~~

Processing starts once the final window has been written and the peaks of
both channels are known, and only when the result of the previous
measurement has entered the output register. The sums stay owned by the
measurement until processing has read them, so strobes in that time are
dropped and counted. Results are delivered in the order of their
measurements, and none is lost or overwritten.

The output register holds one result. ``res_valid`` stays high until a cycle
with ``res_ready`` high. A result that is ready while the output register is
full waits in the result logic and enters the output register at the end of
the cycle in which the register is read. A measurement that has finished
capture while a result waits does not start processing until that result is
in the output register.

Timing
~~~~~~

Let P be the cycle of the last sample of the final window (row 255 of shot
N). With the output register free, the following cycles are exact:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycle
   * - Processing starts: peaks and amplitude copied
     - P + 10
   * - Bank release: the first cycle in which a strobe can start the next
       measurement
     - P + 387
   * - ``res_valid`` rises
     - P + 417

The processing time, counted from the cycle after P to the cycle in which
``res_valid`` rises, is therefore 417 cycles, within the bound of
32 x ceil(33/3) + 72 = 424. If processing starts late because a result is
waiting, every later event moves by the same number of cycles: processing
then starts in the first cycle in which the waiting result is in the output
register, that is, in the cycle in which ``res_valid`` is high with that
result for the first time.

Busy and configuration writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

STATUS.BUSY is set from the cycle in which a first strobe is accepted and
clears in the cycle at whose end the measurement's result enters the output
register, so a write performed in that cycle is not refused. When
measurements overlap (one in processing, the next in capture), BUSY stays set
until both are done. While BUSY is set, a write to SHOTS, GATE, OFFSET,
RANGE_MIN, RANGE_MAX, AMPLITUDE_MIN or WALK0 to WALK31 is acknowledged, has
no effect, and sets STATUS.REFUSED. A write that is performed in the same
cycle as a first strobe's acceptance is refused, so every shot and the whole
processing of a measurement use one configuration.

Abort
~~~~~

Writing 1 to CONTROL.ABORT ends a measurement that is in capture or waiting
to start processing: a pending window start is cancelled, no further rows are
written, the sums are released and, unless an earlier measurement's result
has not yet entered the output register, BUSY falls in the next cycle. A
strobe in the cycle of the abort never starts a measurement. It is dropped
and counted, unless ENABLE is clear and no measurement is in progress, in
which case it is ignored. A measurement that has started processing is not
affected, and results already in processing or in the output register are
delivered. Processing starts in internal cycle S (P + 10 without waiting),
and an access performed there counts as cycle S - 1. An ABORT counted as
cycle S - 2 or earlier (P + 8 without waiting) therefore ends the
measurement, and one counted as S - 1 or later has no effect on it. ABORT
reads as 0.

Registers
---------

Addresses are word addresses on ``reg_addr``. Reads of undefined addresses
return 0 and writes to them, and to ID, are acknowledged and ignored. Fields not listed
read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 12 48

   * - Addr
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - ID
     - 31:0 ro
     - 0x5446_0302
     - 0x5446, lanes (3) in bits 15:8, revision 2 in bits 7:0
   * - 0x01
     - CONTROL
     - 0 ENABLE rw, 1 ABORT wo
     - 0
     - ENABLE allows a new measurement to start. Writing 1 to ABORT ends a
       measurement that has not started processing
   * - 0x02
     - STATUS
     - 0 BUSY ro, 1 WAITING ro, 2 DROPPED w1c, 3 REFUSED w1c
     - 0
     - WAITING is ``res_valid`` after the events of the read's cycle.
       DROPPED is set by a dropped strobe, REFUSED by a refused write.
       Writing 1 clears a sticky bit, and a set event in the same cycle wins
   * - 0x03
     - SHOTS
     - 4:0 rw
     - 4
     - log2 of the shot count N, 0 to 16. A write of a larger value is
       refused
   * - 0x04
     - GATE
     - 15:0 rw
     - 0
     - Cycles from strobe to window start
   * - 0x05
     - OFFSET
     - 31:0 rw
     - 0
     - Calibrated offset, samples with 16 fractional bits
   * - 0x06
     - RANGE_MIN
     - 31:0 rw
     - 0x8000_0000
     - Lowest delay in range, same format
   * - 0x07
     - RANGE_MAX
     - 31:0 rw
     - 0x7FFF_FFFF
     - Highest delay in range, same format
   * - 0x08
     - DROPPED
     - 15:0 ro, write clears
     - 0
     - Dropped strobes, saturating at 65,535. Any write clears it, and a drop
       in the same cycle counts after the clear
   * - 0x09
     - AMPLITUDE_MIN
     - 15:0 rw
     - 0x8000
     - Lowest amplitude in range, in the format of ``res_amplitude``. Reads
       return the value sign extended to 32 bits (0xFFFF_8000 after reset)
   * - 0x20 to 0x3F
     - WALK0 to WALK31
     - 15:0 rw
     - 0
     - Walk correction W[i] in 1/256 sample. Reads return the value sign
       extended to 32 bits

A write to SHOTS whose 32-bit data exceed 16 sets STATUS.REFUSED and leaves
SHOTS unchanged. Writes to GATE, AMPLITUDE_MIN and WALK0 to WALK31 store bits
15:0 of the data and ignore the rest, so a write of 0x0000_8000 to
AMPLITUDE_MIN reads back as 0xFFFF_8000. Writes to CONTROL, STATUS and
DROPPED are never refused.

The compute side performs an access in one internal cycle, and an access
performed there in cycle n + 1 is counted as pin cycle n, the cycle of the
strobe that it meets. A write performed in cycle A takes effect from cycle
A + 1, so a strobe in cycle A still sees the old ENABLE, GATE and SHOTS. A
read performed in cycle A returns BUSY and WAITING as they are after the
events of cycle A, and the sticky bits and DROPPED as they were before them.
BUSY then includes a first strobe accepted in A and is clear when the last
result enters the output register at the end of A, and WAITING is
``res_valid`` in cycle A + 1.

Register port
-------------

The port is a four-phase handshake on ``cfg_clk``. The requester drives
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and
holds them until ``reg_ack`` is high. It then lowers ``reg_req`` and may
change the other inputs. ``reg_ack`` falls after ``reg_req`` has fallen, and
the next request may be raised once ``reg_ack`` is low. For a read,
``reg_rdata`` is valid while ``reg_ack`` is high. ``reg_rdata`` changes only
at cfg_clk edges while a request waits for its acknowledge (``reg_ack`` low
before the edge), normally once, at the edge at which ``reg_ack`` rises. It
then holds until the next request is taken. After a write it holds the
written register's earlier value.

The access is performed once, in one ``clk`` cycle, in the compute domain. A
read returns the register's value in that cycle, and the section Registers
gives which events at the pins that value includes. Accesses are performed in
the order of their requests, and the port has one access outstanding, so two
accesses never meet in one cycle. An access meets strobes, processing and
results in the compute domain as described above: the outcome of each such
meeting is defined there by the cycle in which the access is performed.

With both resets released, ``reg_ack`` rises at most 6 cfg_clk cycles plus
4 clk cycles after ``reg_req`` rises, and falls at most 6 cfg_clk cycles plus
4 clk cycles after ``reg_req`` falls. ``reg_ack`` never rises while the
compute domain is in reset or within 2 cfg_clk cycles after ``rst_n`` is
released.

Resets
------

Both resets assert asynchronously and release synchronously to their own
clock, two cycles after the pin rises. Each must be held low for at least 4
cycles of its own clock, ``rst_n`` additionally for at least 2 cycles of
``cfg_clk`` when that clock runs, and ``cfg_rst_n`` additionally for at
least 4 cycles of ``clk``, which must run during it. The SRAM contents are not reset: the first
shot of every measurement overwrites them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - ``rst_n``
     - Every register returns to its reset value, ENABLE is clear, any
       measurement is abandoned, ``res_valid`` is low and any result is lost.
       Strobes are ignored. A register request that has no ``reg_ack`` when
       ``rst_n`` asserts, including one that was performed just before, waits
       and is performed again after the release, and only then acknowledged.
       A request whose ``reg_ack`` is already high completes normally.
   * - ``cfg_rst_n``
     - ``reg_ack`` falls and the port returns to idle. A request that the
       compute side has already taken is completed there exactly once with its
       own address and data. A request whose level was raised may still be
       taken and performed once up to 3 clk cycles after ``cfg_rst_n``
       asserts, and is not performed after that. The
       measurement is unaffected. After the release, a request is taken only
       once ``reg_req`` has been seen low at a cfg_clk edge, which may be the
       edge that ends the reset, so a request held high through the reset is
       not taken until it has been lowered.
   * - both
     - Both effects above. No access is performed.

In the first cycle after ``rst_n`` is released (two cycles after the pin
rises), the compute domain is in its reset state: a strobe in the first two
cycles after the pin rises is ignored, and one in the next cycle can start a
measurement if ENABLE has been written. A register request raised in the
first ``cfg_clk`` cycle after ``cfg_rst_n`` is released is taken at once,
because ``reg_req`` was low at the edge that ended the reset.

Test mode
---------

With ``scan_mode`` high, every clock gate is open, each of the three reset
synchronizers (``rst_n`` on each clock, ``cfg_rst_n``) passes its pin
directly, and the SRAM enables are held low. With
``scan_enable`` also high, the eight chains shift on ``clk`` (chains 0 to 6)
and ``cfg_clk`` (chain 7), both at 25 MHz from the tester. The SRAMs are not
tested through scan and their BIST inputs are tied off.

Changes from release 1.0
------------------------

Release 1.1 adds the amplitude floor AMPLITUDE_MIN to the range check.
``res_delay`` and ``res_amplitude`` are unchanged, and so are the cycles of
every event above. Seen from the ports and registers, release 1.1 differs
from release 1.0 only as follows:

* ID reads 0x5446_0302 in place of 0x5446_0301.
* Address 0x09 reads AMPLITUDE_MIN, 0xFFFF_8000 after reset, where it read 0.
* A write to 0x09 takes effect, where it was ignored.
* A write to 0x09 while BUSY is set, or in the cycle in which a first strobe
  is accepted, is refused and sets STATUS.REFUSED.
* ``res_in_range`` is also low when ``res_amplitude`` is below AMPLITUDE_MIN.
  No amplitude is below the reset value, so ``res_in_range`` is as in
  release 1.0 until the register is written.

Release 1.3, the 150 MHz speed grade
------------------------------------

Release 1.3 is release 1.1's function with ``clk`` at 150 MHz (6.667 ns),
for a converter of 600 MS/s. The pins, the register map and the register
port are release 1.1's, ``cfg_clk`` stays at 50 MHz, and both clocks shift
scan at 25 MHz. The sample bus keeps its 2.9 ns budget and the result
stream its 3.65 ns budget from the mean clock arrival, and the register
port its 10 ns, since these are the converter's and the DMA's own delays.

The peak finders take one cycle more, so every event after the final
window comes one cycle later than in release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Event
     - Release 1.1
     - Release 1.3
   * - Processing starts: peaks and amplitude copied
     - P + 10
     - P + 11
   * - Bank release
     - P + 387
     - P + 388
   * - ``res_valid`` rises
     - P + 417
     - P + 418
   * - Last cycle in which an ABORT ends the measurement (S - 2)
     - P + 8
     - P + 9

The processing time is 418 cycles (2.79 us), within the bound of 424
cycles. With a result waiting, the events move as described under Timing.
Capture, the window and its rows, the strobe rules, BUSY and the
refusal of configuration writes keep their cycles.

The register access still takes one ``clk`` cycle with all its effects:
the read, the refusal against BUSY, the STATUS, DROPPED and ABORT rules and
the write. ``reg_ack`` still rises at most 6 ``cfg_clk`` cycles plus 4
``clk`` cycles after ``reg_req`` rises and falls at most as long after
``reg_req`` falls, which is shorter in time at the faster clock, and a
request can still be taken up to 3 ``clk`` cycles after ``cfg_rst_n``
asserts. ID reads 0x5446_0303 (revision 3), so that software can tell the
grade from release 1.1.

Release 1.4, the grade's production revision
--------------------------------------------

Release 1.4 replaces release 1.3 as the 150 MHz grade. Its pins, clocks,
register map, register port timing, reset windows and the cycle of every
event are release 1.3's, including processing start in P + 11, bank
release in P + 388, ``res_valid`` in P + 418 and an ABORT that ends a
measurement up to P + 9. Seen from the ports and registers, it differs from
release 1.3 only in the ID:

* ID reads 0x5446_0304 (revision 4) in place of 0x5446_0303.

The revision draws less power on the same workload, because the stages of
the peak finders, the read-back, the interpolator, the walk and the result
load only on their own valids behind clock gates, and its base holds spare
cells for a later metal-only fix. The spare flops sit on the ``clk`` scan
chains, so those chains and the shift are longer than in release 1.3, and the
integration notes give their lengths. Nothing else at the pins changes.
