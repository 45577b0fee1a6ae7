#!/usr/bin/env python3
"""Bit-exact reference model of tof_ranging, at its pins.

Cycles are clk cycles at the pins, numbered from the first cycle in which
rst_n is high.
"""

import bisect
import math
import sys

MASK32 = 0xFFFFFFFF

# correlator lanes, as the RTL's LANES. A pass of 33 cycles serves LANES lags,
# so ceil(33 / LANES) passes cover the 33 lags.
LANES = 3
PASSES = (33 + LANES - 1) // LANES

# event cycles after P, the pin cycle of row 255 of the final window
PROCESS_START = 10
BANK_RELEASE = 24 + 33 * PASSES
RESULT_VALID = 54 + 33 * PASSES

# an ABORT ends a measurement only when counted at least this many cycles before
# the cycle S in which its processing starts (P + 8 without waiting)
ABORT_CUTOFF = 2

# cycles after the rst_n pin rises before the compute side leaves reset
RESET_RELEASE = 2

ROWS = 256
WINDOW = 1024
TEMPLATE = 64
LAG_MIN = -16
LAG_MAX = 16
MAX_SHOTS_LOG2 = 16

ID_VALUE = 0x54460001 | (LANES << 8)

ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_STATUS = 0x02
ADDR_SHOTS = 0x03
ADDR_GATE = 0x04
ADDR_OFFSET = 0x05
ADDR_RANGE_MIN = 0x06
ADDR_RANGE_MAX = 0x07
ADDR_DROPPED = 0x08
ADDR_WALK = 0x20
WALK_ENTRIES = 32

# written only while not busy
CONFIG_ADDRESSES = frozenset(
    [ADDR_SHOTS, ADDR_GATE, ADDR_OFFSET, ADDR_RANGE_MIN, ADDR_RANGE_MAX]
    + list(range(ADDR_WALK, ADDR_WALK + WALK_ENTRIES)))

RESET_VALUES = {
    ADDR_ID: ID_VALUE,
    ADDR_CONTROL: 0,
    ADDR_STATUS: 0,
    ADDR_SHOTS: 4,
    ADDR_GATE: 0,
    ADDR_OFFSET: 0,
    ADDR_RANGE_MIN: 0x80000000,
    ADDR_RANGE_MAX: 0x7FFFFFFF,
    ADDR_DROPPED: 0,
}


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# stimulus

PULSE_STEP = 8
PULSE_REACH = 96
PULSE_SIGMA = 2.5
SHAPE_GAUSS = 0
SHAPE_DELTA = 1
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
NOISE_OFF = 12


def pulse_table():
    table = []
    for j in range(-PULSE_REACH, PULSE_REACH + 1):
        x = j / PULSE_STEP
        table.append(int(math.floor(4096 * math.exp(-x * x / (2 * PULSE_SIGMA ** 2)) + 0.5)))
    return table


PULSE_TABLE = pulse_table()


def mix32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def noise(seed, shift, n):
    if shift >= NOISE_OFF:
        return 0
    h = mix32(n * 0x9E3779B1 + seed)
    return signed(h >> 20, 12) >> shift


def ready_random(t, threshold):
    return (mix32(t * 0x9E3779B1 + 0x3C6EF372) >> 24) < threshold


class Stimulus:
    """Sample streams of both channels, synthesized from echo pulses and noise.

    Channel 0 is the target, channel 1 the reference. Sample n of a channel
    is bit field n mod 4 of cycle n div 4. A pulse sits at an absolute
    position in 1/8 sample.
    """

    def __init__(self):
        self.seed = [0, 0]
        self.shift = [NOISE_OFF, NOISE_OFF]
        self.dc = [0, 0]
        self.pulses = [[], []]
        self.keys = [[], []]
        self.cache = {}

    def set_noise(self, channel, seed, shift, dc):
        self.seed[channel] = seed & MASK32
        self.shift[channel] = shift
        self.dc[channel] = dc
        self.cache.clear()

    def add_pulse(self, channel, position, amplitude, shape):
        entry = (position, amplitude, shape)
        index = bisect.bisect_right(self.keys[channel], position)
        self.keys[channel].insert(index, position)
        self.pulses[channel].insert(index, entry)
        self.cache.clear()

    def samples(self, channel, first, count):
        low = 8 * first - PULSE_REACH
        high = 8 * (first + count - 1) + PULSE_REACH
        lo = bisect.bisect_left(self.keys[channel], low)
        hi = bisect.bisect_right(self.keys[channel], high)
        near = self.pulses[channel][lo:hi]
        seed = self.seed[channel]
        shift = self.shift[channel]
        dc = self.dc[channel]
        values = []
        for n in range(first, first + count):
            v = dc + noise(seed, shift, n)
            for position, amplitude, shape in near:
                d = 8 * n - position
                if shape == SHAPE_GAUSS:
                    if -PULSE_REACH <= d <= PULSE_REACH:
                        v += (amplitude * PULSE_TABLE[d + PULSE_REACH] + 2048) >> 12
                elif d == 0:
                    v += amplitude
            values.append(min(max(v, SAMPLE_MIN), SAMPLE_MAX))
        return values

    def window_key(self, channel, start):
        # without noise a window depends only on the pulses relative to it
        if self.shift[channel] < NOISE_OFF:
            return (channel, start)
        low = 32 * start - PULSE_REACH
        high = 32 * start + 8 * (WINDOW - 1) + PULSE_REACH
        lo = bisect.bisect_left(self.keys[channel], low)
        hi = bisect.bisect_right(self.keys[channel], high)
        return (channel, tuple((p - 32 * start, a, k) for p, a, k in self.pulses[channel][lo:hi]))

    def window(self, channel, start):
        key = self.window_key(channel, start)
        if key not in self.cache:
            self.cache[key] = self.samples(channel, 4 * start, WINDOW)
        return self.cache[key]

    def cycle_word(self, channel, cycle):
        word = 0
        for i, v in enumerate(self.samples(channel, 4 * cycle, 4)):
            word |= (v & 0xFFF) << (12 * i)
        return word


# arithmetic

def scale(total, shots_log2):
    if shots_log2 > 4:
        return (total + (1 << (shots_log2 - 5))) >> (shots_log2 - 4)
    return total << (4 - shots_log2)


def find_peak(values):
    index = 0
    for i in range(1, len(values)):
        if values[i] > values[index]:
            index = i
    return index, values[index]


def correlate(target, reference, tp, rp):
    def at(values, i):
        return values[i] if 0 <= i < WINDOW else 0
    template = [at(reference, rp - 32 + k) for k in range(TEMPLATE)]
    correlation = {}
    for lag in range(LAG_MIN, LAG_MAX + 1):
        base = tp - 32 + lag
        correlation[lag] = sum(template[k] * at(target, base + k) for k in range(TEMPLATE))
    return template, correlation


def peak_lag(correlation):
    best = LAG_MIN
    for lag in range(LAG_MIN + 1, LAG_MAX + 1):
        if correlation[lag] > correlation[best]:
            best = lag
    return best


def fraction(correlation, lag):
    if lag in (LAG_MIN, LAG_MAX):
        return 0
    a = correlation[lag - 1]
    b = correlation[lag]
    c = correlation[lag + 1]
    numerator = 256 * (a - c)
    denominator = 2 * (a - 2 * b + c)
    assert denominator < 0
    q = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        q = -q
    assert -128 <= q <= 128
    return q


def walk_correction(amplitude, walk):
    if amplitude < 0:
        return walk[0]
    i = (amplitude >> 10) & 31
    f = amplitude & 1023
    low = walk[i]
    high = walk[i + 1] if i < WALK_ENTRIES - 1 else walk[WALK_ENTRIES - 1]
    return low + (((high - low) * f + 512) >> 10)


class Result:
    def __init__(self, **fields):
        self.__dict__.update(fields)

    def outputs(self):
        return (self.delay & MASK32, self.amplitude & 0xFFFF, int(self.in_range))


def process(target_sums, reference_sums, shots_log2, offset, range_min, range_max, walk):
    """One measurement from its sums; offset, limits and walk are signed."""
    target = [scale(s, shots_log2) for s in target_sums]
    reference = [scale(s, shots_log2) for s in reference_sums]
    for v in target + reference:
        assert -32768 <= v <= 32767
    tp, amplitude = find_peak(target)
    rp, _ = find_peak(reference)
    template, correlation = correlate(target, reference, tp, rp)
    for v in correlation.values():
        assert -(1 << 39) <= v < (1 << 39)
    lag = peak_lag(correlation)
    interior = LAG_MIN < lag < LAG_MAX
    q = fraction(correlation, lag)
    w = walk_correction(amplitude, walk)
    delay = 65536 * (tp + lag - rp) + 256 * q - 256 * w - offset
    assert -(1 << 33) <= delay < (1 << 33)
    in_range = interior and range_min <= delay <= range_max
    return Result(delay=delay, amplitude=amplitude, in_range=in_range, tp=tp, rp=rp,
                  lag=lag, q=q, w=w, interior=interior, correlation=correlation,
                  target=target, reference=reference, template=template)


def accumulate(stimulus, windows):
    """Sums of both channels over the window starts of one measurement."""
    sums = []
    for channel in (0, 1):
        counts = {}
        for start in windows:
            key = stimulus.window_key(channel, start)
            if key not in counts:
                counts[key] = [start, 0]
            counts[key][1] += 1
        total = [0] * WINDOW
        for start, count in counts.values():
            for k, v in enumerate(stimulus.window(channel, start)):
                total[k] += count * v
        for v in total:
            assert -(1 << 31) <= v < (1 << 31)
        sums.append(total)
    return sums


# device at the pins

class Registers:
    def __init__(self):
        self.enable = RESET_VALUES[ADDR_CONTROL]
        self.shots = RESET_VALUES[ADDR_SHOTS]
        self.gate = RESET_VALUES[ADDR_GATE]
        self.offset = RESET_VALUES[ADDR_OFFSET]
        self.range_min = RESET_VALUES[ADDR_RANGE_MIN]
        self.range_max = RESET_VALUES[ADDR_RANGE_MAX]
        self.dropped = RESET_VALUES[ADDR_DROPPED]
        self.status_dropped = 0
        self.status_refused = 0
        self.walk = [0] * WALK_ENTRIES

    def config(self):
        return (self.shots, self.gate, self.offset, self.range_min, self.range_max,
                tuple(self.walk))


class Measurement:
    def __init__(self, first, shots_log2, gate):
        self.first = first
        self.shots_log2 = shots_log2
        self.count = 1 << shots_log2
        self.gate = gate
        self.strobes = []
        self.windows = []
        self.final = None
        self.start = None
        self.result = None
        self.config = None
        self.enter = None

    def accept(self, cycle):
        self.strobes.append(cycle)
        self.windows.append(cycle + self.gate)
        if len(self.windows) == self.count:
            self.final = self.windows[-1] + ROWS - 1

    def pending(self, cycle):
        # a shot is accepted only with no start pending, so only the last can be
        return self.strobes[-1] <= cycle < self.windows[-1]


class Access:
    """One register request as the compute side performs it.

    performed lists the cycles in which it is performed (none, once, or once
    more after a compute reset), counted as the pin cycle of the strobe that
    it meets. answer selects the performance whose read data reach the
    requester, None when the requester gets no reg_ack. A write returns the
    written register's earlier value.
    """

    def __init__(self, write, addr, data=0, performed=(), answer=-1, acked=1):
        self.write = write
        self.addr = addr
        self.data = data & MASK32
        self.performed = list(performed)
        self.answer = answer
        self.acked = acked


class Interval:
    def __init__(self, enter, result, measurement):
        self.enter = enter
        self.leave = None
        self.result = result
        self.measurement = measurement


class Device:
    """Cycle-level behaviour of tof_ranging at its pins."""

    def __init__(self, stimulus, strobes=(), ready=(), rst_low=(), accesses=(), probes=None):
        self.stimulus = stimulus
        self.strobes = set(strobes)
        self.ready_changes = sorted(ready)
        self.rst_low = sorted(rst_low)
        self.accesses = list(accesses)
        self.performances = {}
        for index, access in enumerate(self.accesses):
            for cycle in access.performed:
                assert cycle not in self.performances, "two accesses meet in cycle %d" % cycle
                self.performances[cycle] = index
        self.read_values = [[] for _ in self.accesses]
        self.probes = probes or {}
        self.probe_values = {}
        self.intervals = []
        self.measurements = []
        self.log = []
        self.reset_state()

    def reset_state(self):
        self.registers = Registers()
        self.current = None
        self.flight = []
        self.hold = None
        self.out = None
        self.hold_was_empty = True
        self.abort_due = None

    def pin_low(self, t):
        for a, b in self.rst_low:
            if a <= t < b:
                return True
        return False

    def active(self, t):
        return all(t - k >= 0 and not self.pin_low(t - k) for k in range(RESET_RELEASE + 1))

    def ready(self, t):
        mode, threshold = 1, 0
        for cycle, m, p in self.ready_changes:
            if cycle > t:
                break
            mode, threshold = m, p
        if mode == 2:
            return ready_random(t, threshold)
        return bool(mode)

    def busy(self, first_accept):
        return first_accept or self.current is not None or bool(self.flight)

    def read_register(self, addr, busy):
        r = self.registers
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_CONTROL:
            return r.enable
        if addr == ADDR_STATUS:
            return (int(busy) | (int(self.out is not None) << 1)
                    | (r.status_dropped << 2) | (r.status_refused << 3))
        if addr == ADDR_SHOTS:
            return r.shots
        if addr == ADDR_GATE:
            return r.gate
        if addr == ADDR_OFFSET:
            return r.offset
        if addr == ADDR_RANGE_MIN:
            return r.range_min
        if addr == ADDR_RANGE_MAX:
            return r.range_max
        if addr == ADDR_DROPPED:
            return r.dropped
        if ADDR_WALK <= addr < ADDR_WALK + WALK_ENTRIES:
            return r.walk[addr - ADDR_WALK] & MASK32
        return 0

    def write_register(self, addr, data, busy):
        """Returns True when the write is refused."""
        r = self.registers
        if addr in CONFIG_ADDRESSES and busy:
            return True
        if addr == ADDR_CONTROL:
            r.enable = data & 1
        elif addr == ADDR_STATUS:
            if data & 4:
                r.status_dropped = 0
            if data & 8:
                r.status_refused = 0
        elif addr == ADDR_SHOTS:
            # the whole write data is compared, so 32 is refused rather than taken as 0
            if data > MAX_SHOTS_LOG2:
                return True
            r.shots = data & 0x1F
        elif addr == ADDR_GATE:
            r.gate = data & 0xFFFF
        elif addr == ADDR_OFFSET:
            r.offset = data
        elif addr == ADDR_RANGE_MIN:
            r.range_min = data
        elif addr == ADDR_RANGE_MAX:
            r.range_max = data
        elif addr == ADDR_DROPPED:
            r.dropped = 0
        elif ADDR_WALK <= addr < ADDR_WALK + WALK_ENTRIES:
            r.walk[addr - ADDR_WALK] = signed(data, 16)
        return False

    def start_processing(self, m, t):
        m.start = t
        r = self.registers
        m.config = r.config()
        target_sums, reference_sums = accumulate(self.stimulus, m.windows)
        m.result = process(target_sums, reference_sums, m.shots_log2, signed(r.offset, 32),
                           signed(r.range_min, 32), signed(r.range_max, 32), r.walk)
        self.log.append((t, "processing starts, P = %d" % m.final))

    def run(self, end):
        events = set(self.strobes) | set(self.performances) | set(self.probes)
        for a, b in self.rst_low:
            events.update((a, b + RESET_RELEASE))
        events = sorted(events)
        t = 0
        while t < end:
            self.step(t)
            t += 1
            if self.out is None and self.hold is None and self.hold_was_empty:
                t = min(self.next_event(t, events), end)
        if self.out is not None:
            self.out.leave = end - 1
        return self

    def next_event(self, t, events):
        # skips cycles in which no state can change
        candidates = []
        i = bisect.bisect_left(events, t)
        if i < len(events):
            candidates.append(events[i])
        if self.abort_due is not None:
            candidates.append(self.abort_due)
        for m in self.flight + ([self.current] if self.current else []):
            if m.start is None:
                if m.final is not None:
                    candidates.append(max(t, m.final + PROCESS_START))
            else:
                candidates.append(m.start + BANK_RELEASE - PROCESS_START)
                candidates.append(m.start + RESULT_VALID - PROCESS_START - 2)
        candidates = [c for c in candidates if c >= t]
        return min(candidates) if candidates else 1 << 62

    def take_abort(self, t):
        # an abort ends the measurement only if processing has not started by its due cycle
        if self.abort_due == t:
            self.abort_due = None
            if self.current is not None and self.current.start is None:
                self.log.append((t, "measurement aborted"))
                self.current = None

    def step(self, t):
        if not self.active(t):
            if self.out is not None:
                self.out.leave = t - 1
            self.reset_state()
            assert t not in self.performances, "access performed in reset, cycle %d" % t
            return

        release = BANK_RELEASE - PROCESS_START
        hold_time = RESULT_VALID - PROCESS_START - 1

        # bank release and processing start
        m = self.current
        if m is not None and m.start is not None and t == m.start + release:
            self.flight.append(m)
            self.current = None
        m = self.current
        if (m is not None and m.final is not None and m.start is None
                and t >= m.final + PROCESS_START and self.hold is None
                and not any(f.start <= t < f.start + hold_time for f in self.flight)):
            self.start_processing(m, t)

        self.take_abort(t)

        # access and abort
        access = None
        index = self.performances.get(t)
        if index is not None:
            access = self.accesses[index]
        abort = (access is not None and access.write and access.addr == ADDR_CONTROL
                 and access.data & 2)

        # strobe acceptance
        r = self.registers
        first_accept = False
        dropped = False
        if t in self.strobes:
            m = self.current
            if m is None:
                if r.enable:
                    if abort:
                        dropped = True
                    else:
                        m = Measurement(t, r.shots, r.gate)
                        m.accept(t)
                        self.current = m
                        first_accept = True
            elif (not abort and m.final is None and not m.pending(t)
                  and t + m.gate >= m.windows[-1] + ROWS):
                m.accept(t)
            else:
                dropped = True

        busy = self.busy(first_accept)
        if abort:
            self.abort_due = t + ABORT_CUTOFF - 1
            self.take_abort(t)

        # reads without effect, to find where a read is safe
        for key, addr in self.probes.get(t, ()):
            self.probe_values.setdefault(key, set()).add(self.read_register(addr, busy))

        # register access, a write returning the register's earlier value
        refused = False
        if access is not None:
            self.read_values[index].append(self.read_register(access.addr, busy))
            if access.write:
                refused = self.write_register(access.addr, access.data, busy)
        if refused:
            r.status_refused = 1
        if dropped:
            r.status_dropped = 1
            r.dropped = min(r.dropped + 1, 0xFFFF)

        # result hold and output register
        hold_at_start = self.hold
        if self.out is not None and self.ready(t):
            self.out.leave = t
            self.out = None
        if self.hold is not None and self.out is None:
            f = self.hold
            self.hold = None
            f.enter = t + 1
            self.flight.remove(f)
            assert f.config == self.registers.config()
            self.out = Interval(t + 1, f.result, f)
            self.intervals.append(self.out)
        self.hold_was_empty = hold_at_start is None
        for f in self.flight + ([self.current] if self.current else []):
            if f.start is not None and t == f.start + hold_time - 1:
                assert self.hold is None
                self.hold = f
                self.measurements.append(f)

    def trace(self):
        reads = []
        for access, values in zip(self.accesses, self.read_values):
            if access.answer is None or not values:
                reads.append(None)
            else:
                reads.append(values[access.answer])
        results = []
        for interval in self.intervals:
            results.append((interval.enter, interval.leave) + interval.result.outputs())
        marks = [(m.windows[0], m.final) for m in self.measurements]
        return {"reads": reads, "acks": [a.acked for a in self.accesses],
                "results": results, "marks": marks}


# self-test

def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def self_test():
    # scaling
    expect(scale(2047 * 65536, 16) == 32752, "scale full positive")
    expect(scale(-2048 * 65536, 16) == -32768, "scale full negative")
    expect(scale(-2048, 0) == -32768 and scale(2047, 0) == 32752, "scale one shot")
    expect(scale(5, 4) == 5, "scale sixteen shots")
    expect(scale(3, 5) == 2 and scale(-3, 5) == -1 and scale(1, 5) == 1, "scale round half up")
    expect(scale(-1, 5) == 0, "scale -0.5 rounds up")
    expect(scale(7, 2) == 28, "scale left")

    # peaks and lags, lowest index on ties
    expect(find_peak([1, 5, 5, 2]) == (1, 5), "peak tie")
    expect(find_peak([-3, -3]) == (0, -3), "peak negative tie")
    flat = {lag: 7 for lag in range(LAG_MIN, LAG_MAX + 1)}
    expect(peak_lag(flat) == LAG_MIN, "lag tie lowest")

    # division truncates toward zero
    c = {-1: 10, 0: 20, 1: 5}
    expect(fraction(c, 0) == int(256 * 5 / (2 * (10 - 40 + 5))), "fraction sign")
    expect(fraction({-1: 5, 0: 20, 1: 10}, 0) == 25, "fraction truncation")
    expect(fraction({-1: 5, 0: 20, 1: 20}, 0) == 128, "fraction right tie")
    expect(fraction({-1: 19, 0: 20, 1: -100}, 0) == -125, "fraction near bound")
    expect(fraction(flat, LAG_MIN) == 0, "fraction at border")

    # walk
    table = [100 * i for i in range(WALK_ENTRIES)]
    expect(walk_correction(-1, table) == 0, "walk negative")
    expect(walk_correction(1024 * 3 + 512, table) == 350, "walk half")
    expect(walk_correction(32752, table) == 3100, "walk top entry")
    down = [-10 * i for i in range(WALK_ENTRIES)]
    expect(walk_correction(511, down) == -5, "walk rounds half up")
    expect(walk_correction(513, down) == -5, "walk floor")

    # delay composition on a synthetic pair of pulses
    stimulus = Stimulus()
    stimulus.add_pulse(0, 8 * 400 + 3, 1000, SHAPE_GAUSS)
    stimulus.add_pulse(1, 8 * 100, 1500, SHAPE_GAUSS)
    sums = accumulate(stimulus, [0])
    result = process(sums[0], sums[1], 0, 0, -(1 << 31), (1 << 31) - 1, [0] * WALK_ENTRIES)
    expect(result.tp == 400 and result.rp == 100, "coarse peaks")
    expect(result.interior and abs(result.delay - 300 * 65536 - 3 * 8192) < 8192,
           "delay near 300.375 samples: %d" % result.delay)

    # timing: sixteen shots every 256 cycles at G = 0
    stimulus = Stimulus()
    strobes = [100 + 256 * k for k in range(18)]
    for s in strobes:
        stimulus.add_pulse(0, 32 * s + 8 * 500, 1200, SHAPE_GAUSS)
        stimulus.add_pulse(1, 32 * s + 8 * 50, 1500, SHAPE_GAUSS)
    accesses = [Access(1, ADDR_CONTROL, 1, [20])]
    device = Device(stimulus, strobes, accesses=accesses).run(100 + 256 * 18 + 400)
    trace = device.trace()
    final = 100 + 256 * 15 + 255
    expect(trace["marks"] == [(100, final)], "one measurement")
    expect(trace["results"][0][0] == final + RESULT_VALID, "result at P + %d" % RESULT_VALID)
    expect(device.registers.dropped == 2, "two strobes dropped before the bank release")

    # the strobe in the bank release cycle starts the next measurement
    stimulus = Stimulus()
    first = 50
    final = first + 255
    strobes = [first, final + BANK_RELEASE - 1, final + BANK_RELEASE]
    accesses = [Access(1, ADDR_SHOTS, 0, [10]), Access(1, ADDR_CONTROL, 1, [20])]
    device = Device(stimulus, strobes, accesses=accesses).run(final + BANK_RELEASE + 700)
    expect([m[1] for m in device.trace()["marks"]] == [final, final + BANK_RELEASE + 255],
           "back to back single shots")
    expect(device.registers.dropped == 1, "one drop before the release")

    # spacing rule at G = 255: a strobe in the row 0 cycle is too early
    stimulus = Stimulus()
    strobes = [100, 110, 355, 356]
    accesses = [Access(1, ADDR_GATE, 255, [10]), Access(1, ADDR_SHOTS, 1, [14]),
                Access(1, ADDR_CONTROL, 1, [20])]
    device = Device(stimulus, strobes, accesses=accesses).run(2000)
    expect(device.trace()["marks"] == [(355, 356 + 255 + 255)], "spacing at G = 255")
    expect(device.registers.dropped == 2, "pending and early strobes dropped")

    # a waiting result delays the next processing start
    stimulus = Stimulus()
    strobes = [100 + 256 * k for k in range(12)]
    accesses = [Access(1, ADDR_SHOTS, 0, [10]), Access(1, ADDR_CONTROL, 1, [20])]
    ready = [(0, 0, 0), (3000, 1, 0)]
    device = Device(stimulus, strobes, ready=ready, accesses=accesses).run(4000)
    results = device.trace()["results"]
    marks = device.trace()["marks"]
    expect(results[0][0] == marks[0][1] + RESULT_VALID, "first result on time")
    expect(results[0][1] == 3000 and results[1][0] == 3001, "waiting result follows the read")
    expect(device.measurements[2].start == 3001, "third processing once the waiting result is out")
    expect(results[2][0] == 3001 + RESULT_VALID - PROCESS_START, "third result")

    # busy refuses configuration writes, including in the acceptance cycle
    stimulus = Stimulus()
    accesses = [Access(1, ADDR_CONTROL, 1, [10]), Access(1, ADDR_GATE, 9, [100]),
                Access(0, ADDR_GATE, 0, [500]), Access(0, ADDR_STATUS, 0, [510])]
    device = Device(stimulus, [100], accesses=accesses).run(600)
    expect(device.trace()["reads"][2:] == [0, 0b1001], "refused in the acceptance cycle")
    expect(device.trace()["reads"][:2] == [0, 0], "writes return the earlier values")

    # abort, then the same write is performed
    accesses = [Access(1, ADDR_CONTROL, 1, [10]), Access(1, ADDR_CONTROL, 3, [150]),
                Access(1, ADDR_GATE, 9, [152]), Access(0, ADDR_GATE, 0, [160]),
                Access(0, ADDR_STATUS, 0, [170])]
    device = Device(stimulus, [100, 150], accesses=accesses).run(600)
    expect(device.trace()["reads"][3:] == [9, 0b0100], "abort frees the configuration")
    expect(device.trace()["reads"][1:3] == [1, 0], "abort write returns ENABLE")

    # abort up to P + 8, and the next single shot from the cycle after it
    strobes = [100] + list(range(356, 380))
    final = 355
    for offset, aborted in ((1, True), (8, True), (9, False), (10, False)):
        cycle = final + offset
        accesses = [Access(1, ADDR_SHOTS, 0, [10]), Access(1, ADDR_CONTROL, 1, [20]),
                    Access(1, ADDR_CONTROL, 3, [cycle])]
        trace = Device(stimulus, strobes, accesses=accesses).run(1500).trace()
        wanted = [(cycle + 1, cycle + 256)] if aborted else [(100, final)]
        expect(trace["marks"] == wanted, "abort in cycle P + %d" % offset)
        if not aborted:
            expect(trace["results"][0][0] == final + RESULT_VALID,
                   "result on time after an abort in cycle P + %d" % offset)

    # abort of a measurement whose processing waits for the output register
    strobes = [100 + 256 * k for k in range(12)]
    accesses = [Access(1, ADDR_SHOTS, 0, [10]), Access(1, ADDR_CONTROL, 1, [20])]
    ready = [(0, 0, 0), (3000, 1, 0)]
    for cycle, aborted in ((2999, True), (3000, False)):
        abort = Access(1, ADDR_CONTROL, 3, [cycle])
        device = Device(stimulus, strobes, ready=ready, accesses=accesses + [abort]).run(4000)
        expect(len(device.trace()["results"]) == (2 if aborted else 3),
               "abort in cycle S - %d" % (3001 - cycle))
        if not aborted:
            expect(device.measurements[2].start == 3001, "processing start with a late abort")

    # busy after an abort until the earlier result has entered the output register
    strobes = [100, 100 + 256 + BANK_RELEASE, 100 + 2 * (256 + BANK_RELEASE)]
    accesses = [Access(1, ADDR_SHOTS, 0, [10]), Access(1, ADDR_CONTROL, 1, [20]),
                Access(1, ADDR_CONTROL, 3, [strobes[2] + 300]),
                Access(0, ADDR_STATUS, 0, [strobes[2] + 310]),
                Access(0, ADDR_STATUS, 0, [strobes[2] + 500])]
    device = Device(stimulus, strobes, ready=[(0, 0, 0), (strobes[2] + 400, 1, 0)],
                    accesses=accesses).run(3000)
    expect(device.trace()["reads"][3:] == [0b11, 0], "busy after abort: %s"
           % device.trace()["reads"])

    # reset
    accesses = [Access(1, ADDR_CONTROL, 1, [10]), Access(0, ADDR_CONTROL, 0, [40])]
    device = Device(stimulus, [12, 31, 32, 33], rst_low=[(20, 30)], accesses=accesses).run(2000)
    expect(device.trace()["marks"] == [] and device.trace()["reads"][1] == 0,
           "reset clears enable and the measurement")

    print("tof_model self-test passed")


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] not in ("--self-test",):
        print("usage: tof_model.py [--self-test]")
        sys.exit(2)
    self_test()
