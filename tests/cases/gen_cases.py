#!/usr/bin/env python3
"""Writes the testbench case files from the reference model."""

import functools
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tof_model as tm  # noqa: E402

CLK_NS = 7.3
CFG_NS = 20.0

# the compute side performs an access within this many cycles of its stamp
ACCESS_WINDOW = 26
ACCESS_SPACING = 60

RST_MIN_CLK = math.ceil(max(4 * CLK_NS, 2 * CFG_NS) / CLK_NS)
CFG_RST_MIN = 4

# latest rise of reg_ack after reg_req with both resets released
ACK_BOUND_NS = 6 * CFG_NS + 4 * CLK_NS

MAX_OUTCOMES = 64

# cycles with both resets asserted ahead of each section in the testbench
PRE_RESET_CYCLES = 16

RESET_NONE = 0
RESET_COMPUTE = 1
RESET_CFG = 2
RESET_BOTH = 3

SUB = 8


def in_phase(end):
    """The smallest section end from `end` at which both clocks are back in phase.

    With the 16 reset cycles, a section of 200 clk cycles (73 cfg_clk cycles) leaves
    the next section with the same phase between the clocks.
    """
    period = 200
    assert period * CLK_NS == 73 * CFG_NS
    return -(-(end + PRE_RESET_CYCLES) // period) * period - PRE_RESET_CYCLES


def window_offset(gate, index, fraction=0):
    """Pulse offset from its strobe, in 1/8 sample, for a window index."""
    return 32 * gate + SUB * index + fraction


class ModelError(Exception):
    pass


class Section:
    def __init__(self, name, seed=1):
        self.name = name
        self.rng = random.Random(seed)
        self.stimulus = tm.Stimulus()
        self.noise_settings = [(0, 0, tm.NOISE_OFF, 0), (1, 0, tm.NOISE_OFF, 0)]
        self.strobes = []
        self.trains = []
        self.ready_changes = [(0, 1, 0)]
        self.scans = []
        self.resets = []
        self.rst_low = []
        self.accesses = []
        self.cursor = 16
        self.end = None
        self.model_strobes = []
        self.cover = None
        self.goals = []
        self.sweep = None

    # stimulus

    def noise(self, channel, seed, shift, dc=0):
        self.noise_settings[channel] = (channel, seed & tm.MASK32, shift, dc)
        self.stimulus.set_noise(channel, seed, shift, dc)

    def strobe(self, cycle, target=(), reference=()):
        assert cycle not in self.model_strobes, "two strobes in cycle %d" % cycle
        self.strobes.append((cycle, list(target), list(reference)))
        self.model_strobes.append(cycle)
        self.add_echo(cycle, target, reference)

    def train(self, start, count, interval, target=(), reference=()):
        self.trains.append((start, count, interval, list(target), list(reference)))
        for k in range(count):
            self.model_strobes.append(start + k * interval)
            self.add_echo(start + k * interval, target, reference)

    def add_echo(self, cycle, target, reference):
        for channel, pulses in ((0, target), (1, reference)):
            for offset, amplitude, shape in pulses:
                assert offset >= 0
                self.stimulus.add_pulse(channel, 32 * cycle + offset, amplitude, shape)

    def ready(self, cycle, mode, threshold=0):
        assert cycle > self.ready_changes[-1][0]
        self.ready_changes.append((cycle, mode, threshold))

    def scan(self, first, last):
        """scan_mode high in cycles first to last - 1; the model does not see it."""
        self.scans.append((first, last))

    def reset(self, cycle, kind, clk_len=RST_MIN_CLK, cfg_len=CFG_RST_MIN):
        """Reset pins asserted in clk cycle `cycle`; returns the cycle in which rst_n rises."""
        self.resets.append((cycle, kind, cfg_len, clk_len))
        if kind & RESET_COMPUTE:
            return self.compute_reset(cycle, clk_len)
        return None

    def compute_reset(self, cycle, clk_len):
        length = max(clk_len, RST_MIN_CLK)
        self.rst_low.append((cycle, cycle + length))
        return cycle + length

    # register accesses

    def access(self, write, addr, data=0, at=None, race=False, plans=None, inline=None,
               window=None, after_reset=None, optional=False):
        stamp = self.cursor if at is None else at
        if self.accesses and after_reset is None:
            assert stamp >= self.accesses[-1]["stamp"] + ACCESS_SPACING, \
                "%s: accesses at %d and %d too close" % (self.name, self.accesses[-1]["stamp"], stamp)
        if window is None:
            low = stamp
            for a, b in self.rst_low:
                if a <= low < b + tm.RESET_RELEASE:
                    low = b + tm.RESET_RELEASE
            window = (low, low + ACCESS_WINDOW)
        self.accesses.append(dict(stamp=stamp, write=write, addr=addr, data=data & tm.MASK32,
                                  race=race, plans=plans, inline=inline, window=window,
                                  after_reset=after_reset, optional=optional))
        self.cursor = max(self.cursor, stamp + ACCESS_SPACING)
        return stamp

    def write(self, addr, data, **kw):
        return self.access(1, addr, data, **kw)

    def read(self, addr, **kw):
        return self.access(0, addr, 0, **kw)

    def read_after_cfg_reset(self, addr, reset_cycle, edges=2, cfg_len=CFG_RST_MIN):
        """A read raised `edges` cfg_clk edges after a cfg_rst_n asserted in clk cycle reset_cycle."""
        low = reset_cycle + int((cfg_len + edges - 1) * CFG_NS / CLK_NS)
        high = reset_cycle + math.ceil(((cfg_len + edges + 1) * CFG_NS + 1) / CLK_NS)
        stamp = self.access(0, addr, 0, at=low, window=(low, high + ACCESS_WINDOW),
                            after_reset=(reset_cycle, edges))
        self.cursor = high + ACCESS_SPACING
        return stamp

    def wait_until(self, cycle):
        self.cursor = max(self.cursor, cycle)

    def configure(self, shots=None, gate=None, offset=None, range_min=None, range_max=None,
                  walk=None, enable=True):
        if shots is not None:
            self.write(tm.ADDR_SHOTS, shots)
        if gate is not None:
            self.write(tm.ADDR_GATE, gate)
        if offset is not None:
            self.write(tm.ADDR_OFFSET, offset)
        if range_min is not None:
            self.write(tm.ADDR_RANGE_MIN, range_min)
        if range_max is not None:
            self.write(tm.ADDR_RANGE_MAX, range_max)
        if walk is not None:
            for i, w in enumerate(walk):
                self.write(tm.ADDR_WALK + i, w)
        if enable:
            self.write(tm.ADDR_CONTROL, 1)

    # model runs

    def model_accesses(self, plan_index, plan, delays):
        accesses = []
        for i, a in enumerate(self.accesses):
            if i == plan_index:
                accesses.append(tm.Access(a["write"], a["addr"], a["data"], plan["performed"],
                                          plan["answer"], plan["acked"]))
            else:
                low, high = a["window"]
                accesses.append(tm.Access(a["write"], a["addr"], a["data"],
                                          [low + min(delays[i], high - low)]))
        return accesses

    def device(self, plan_index, plan, delays, probes=None):
        device = tm.Device(self.stimulus, self.model_strobes, self.ready_changes,
                           self.rst_low, self.model_accesses(plan_index, plan, delays), probes)
        return device.run(self.end)

    def prune(self):
        """Drops optional reads whose value depends on the cycle in which they are performed."""
        optional = [i for i, a in enumerate(self.accesses) if a["optional"]]
        if not optional:
            return
        probes = {}
        for i in optional:
            low, high = self.accesses[i]["window"]
            for c in range(low, high + 1):
                probes.setdefault(c, []).append((i, self.accesses[i]["addr"]))
        kept = [a for a in self.accesses if not a["optional"]]
        saved = self.accesses
        self.accesses = kept
        try:
            device = self.device(None, None, [0] * len(kept), probes)
        except AssertionError as error:
            raise ModelError("%s: model check failed: %s" % (self.name, error))
        self.accesses = [a for i, a in enumerate(saved)
                         if not a["optional"] or len(device.probe_values.get(i, ())) == 1]

    def outcomes(self):
        """Allowed outcomes, with the cycles of the racing access that give each."""
        racing = [i for i, a in enumerate(self.accesses) if a["race"] or a["plans"]]
        if len(racing) > 1:
            raise ModelError("%s: more than one racing access" % self.name)
        plan_index = racing[0] if racing else None
        plans = [None]
        sweep = False
        if plan_index is not None:
            a = self.accesses[plan_index]
            if a["plans"]:
                plans = a["plans"]
            else:
                low, high = a["window"]
                plans = [dict(performed=[c], answer=-1, acked=1) for c in range(low, high + 1)]
                sweep = True
        n = len(self.accesses)
        vectors = [[0] * n, [ACCESS_WINDOW] * n, [ACCESS_WINDOW // 2] * n]
        for _ in range(3 if plan_index is None else 1):
            vectors.append([self.rng.randrange(ACCESS_WINDOW + 1) for _ in range(n)])
        outcomes = []
        for plan in plans:
            reference = None
            for vector in vectors:
                try:
                    trace = self.device(plan_index, plan, vector).trace()
                except AssertionError as error:
                    raise ModelError("%s: model check failed: %s" % (self.name, error))
                if reference is None:
                    reference = trace
                elif trace != reference:
                    raise ModelError("%s: outcome depends on the cycle of an access\n%s\n%s"
                                     % (self.name, describe(reference), describe(trace)))
            # a swept access keeps the cycles of each outcome, so the testbench can hold
            # them against the times of its request and acknowledge
            if sweep:
                cycle = plan["performed"][0]
                covers = tuple(self.cover(cycle, reference)) if self.cover else ()
                last = outcomes[-1] if outcomes else None
                if (last and last["trace"] == reference and last["last"] == cycle - 1
                        and last["covers"] == covers):
                    last["last"] = cycle
                else:
                    outcomes.append(dict(trace=reference, first=cycle, last=cycle, covers=covers))
            elif not any(o["trace"] == reference for o in outcomes):
                outcomes.append(dict(trace=reference, first=-1, last=-1, covers=()))
        if len(outcomes) > MAX_OUTCOMES:
            raise ModelError("%s: %d outcomes" % (self.name, len(outcomes)))
        return outcomes, plan_index

    def finish(self, end):
        self.end = end
        assert not (self.scans and self.model_strobes), "%s: strobes in test mode" % self.name
        for a in self.accesses:
            assert a["window"][1] + 40 < end, "%s: access at %d too late" % (self.name, a["stamp"])
            if a["plans"] or a["after_reset"]:
                continue
            for cycle, kind, cfg_len, clk_len in self.resets:
                # a request may be raised while rst_n alone is low, and then waits
                waits = kind == RESET_COMPUTE and cycle < a["stamp"] < cycle + clk_len
                assert waits or not a["stamp"] - 4 <= cycle <= a["window"][1] + 30, \
                    "%s: access at %d meets a reset" % (self.name, a["stamp"])
        return self

    # output

    def lines(self):
        self.prune()
        outcomes, plan_index = self.outcomes()
        traces = [o["trace"] for o in outcomes]
        out = ["section %s %d %d" % (self.name, self.end, len(traces))]
        for channel, seed, shift, dc in self.noise_settings:
            out.append("noise %d %d %d %d" % (channel, seed, shift, dc))
        for cycle, mode, threshold in self.ready_changes:
            out.append("ready %d %d %d" % (cycle, mode, threshold))
        for cycle, target, reference in sorted(self.strobes, key=lambda x: x[0]):
            out.append("strobe %d" % cycle)
            out.extend(pulse_lines(target, reference))
        for start, count, interval, target, reference in self.trains:
            out.append("train %d %d %d" % (start, count, interval))
            out.extend(pulse_lines(target, reference))
        for first, last in self.scans:
            out.append("scan %d %d" % (first, last))
        for cycle, kind, cfg_len, clk_len in sorted(self.resets):
            out.append("reset %d %d %d %d" % (cycle, kind, cfg_len, clk_len))
        for i, a in enumerate(self.accesses):
            kind, offset, cfg_len, clk_len = a["inline"] or (RESET_NONE, 0, 0, 0)
            stamp = a["stamp"]
            if a["after_reset"] is not None:
                stamp = -(16 * a["after_reset"][0] + a["after_reset"][1])
            fields = ["access", stamp, a["write"], a["addr"], "%08x" % a["data"], kind, offset,
                      cfg_len, clk_len]
            for o in outcomes:
                value = o["trace"]["reads"][i]
                first, last = (o["first"], o["last"]) if i == plan_index else (-1, -1)
                fields += [0 if value is None else 1, "%08x" % (value or 0), o["trace"]["acks"][i],
                           first, last]
            out.append(" ".join(str(f) for f in fields))
        for k, o in enumerate(outcomes):
            for enter, leave, delay, amplitude, in_range in o["trace"]["results"]:
                out.append("result %d %d %d %08x %04x %d" % (k, enter, leave, delay, amplitude,
                                                              in_range))
            for first, final in o["trace"]["marks"]:
                out.append("mark %d %d %d" % (k, first, final))
            for name in o["covers"]:
                out.append("cover %d %s" % (k, name))
        if self.sweep:
            out.append("sweep %s" % self.sweep)
        for name in self.goals:
            out.append("goal %s" % name)
        out.append("end")
        return out, traces


def pulse_lines(target, reference):
    out = []
    for channel, pulses in ((0, target), (1, reference)):
        for offset, amplitude, shape in pulses:
            out.append("pulse %d %d %d %d" % (channel, offset, amplitude, shape))
    return out


def describe(trace):
    text = ["reads %s" % [None if v is None else "%08x" % v for v in trace["reads"]],
            "acks %s" % trace["acks"]]
    for r in trace["results"]:
        text.append("result enter %d leave %d delay %08x amplitude %04x in_range %d" % r)
    return "\n".join(text)


def write_case(path, sections):
    lines = ["# written by tests/cases/gen_cases.py from model/tof_model.py"]
    summary = []
    for section in sections:
        body, traces = section.lines()
        lines.extend(body)
        summary.append((section.name, section.end, len(traces),
                        max(len(t["results"]) for t in traces)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    cycles = sum(s[1] for s in summary)
    results = sum(s[3] for s in summary)
    print("%-26s %4d sections %8d cycles %4d results %8d bytes"
          % (os.path.relpath(path, ROOT), len(summary), cycles, results, os.path.getsize(path)))
    return summary


def write_pulse_table(path):
    with open(path, "w") as handle:
        for value in tm.PULSE_TABLE:
            handle.write("%04x\n" % value)


# echoes and tables

def gauss(offset, amplitude):
    return (offset, amplitude, tm.SHAPE_GAUSS)


def delta(offset, amplitude):
    return (offset, amplitude, tm.SHAPE_DELTA)


def shot_echo(rng, gate, target_index, reference_index, target_amplitude, reference_amplitude,
              jitter=2):
    target = [gauss(window_offset(gate, target_index, rng.randint(-jitter, jitter) + SUB),
                    target_amplitude)]
    reference = [gauss(window_offset(gate, reference_index, rng.randint(-jitter, jitter) + SUB),
                       reference_amplitude)]
    return target, reference


def walk_table():
    # a walk that shrinks with amplitude, in 1/256 sample
    return [int(round(420 * math.exp(-i / 7.0))) - 60 for i in range(tm.WALK_ENTRIES)]


def random_walk(rng):
    mode = rng.randrange(3)
    if mode == 0:
        return [rng.randrange(-32768, 32768) for _ in range(tm.WALK_ENTRIES)]
    if mode == 1:
        base = rng.randrange(-2000, 2000)
        return [base + rng.randrange(-300, 300) for _ in range(tm.WALK_ENTRIES)]
    return [rng.choice([-32768, 32767, 0]) for _ in range(tm.WALK_ENTRIES)]


def status_reads(s, cycles):
    for c in cycles:
        s.wait_until(c)
        s.read(tm.ADDR_STATUS, optional=True)
        s.read(tm.ADDR_DROPPED, optional=True)


def single_result(s):
    """Delay of the first measurement of a section, from a model run."""
    s.end = s.end or 100000
    device = s.device(None, None, [0] * len(s.accesses))
    return device.measurements[0].result


# workload

def workload():
    s = Section("workload", seed=11)
    s.noise(0, 0x1234567, 6)
    s.noise(1, 0x7654321, 7)
    s.configure(shots=4, gate=0, offset=0x00018000, range_min=150 << 16, range_max=600 << 16,
                walk=walk_table())
    first = s.cursor + 40
    positions = [233, 331, 448, 517, 702]
    amplitudes = [260, 1900, 720, 1350, 470]
    cycle = first
    for m in range(len(positions)):
        final = cycle + 16 * 256 - 1
        for k in range(18):
            # the last two of each 18 fall before the bank release and are dropped
            target, reference = shot_echo(s.rng, 0, positions[m], 121, amplitudes[m], 1500)
            s.strobe(cycle, target, reference)
            # the count after each drop, once while busy and once after the result
            if k == 16:
                s.wait_until(cycle + 100)
            if k == 17:
                s.wait_until(final + tm.RESULT_VALID + 1 - ACCESS_SPACING)
            if k >= 16:
                s.read(tm.ADDR_DROPPED)
                s.read(tm.ADDR_STATUS)
            cycle += 256
    s.write(tm.ADDR_DROPPED, 0, at=cycle)
    s.read(tm.ADDR_DROPPED)
    return [s.finish(cycle + 400)]


# random data and configurations

def random_sections():
    sections = []
    for n in range(7):
        s = Section("random_%d" % n, seed=100 + n)
        rng = s.rng
        s.noise(0, rng.getrandbits(32), rng.choice([0, 3, 5, 6, 8, 12]), rng.randrange(-300, 300))
        s.noise(1, rng.getrandbits(32), rng.choice([0, 4, 6, 8, 12]), rng.randrange(-300, 300))
        shots = rng.choice([0, 1, 1, 2, 2, 3, 5])
        gate = rng.choice([0, rng.randrange(1, 40), rng.randrange(200, 300),
                           rng.randrange(300, 700)])
        choice = rng.randrange(4)
        if choice == 0:
            offset = rng.getrandbits(32)
        else:
            offset = rng.randrange(-(1 << 22), 1 << 22) & tm.MASK32
        if choice == 1:
            range_min, range_max = 0x80000000, 0x7FFFFFFF
        else:
            centre = rng.randrange(-(400 << 16), 400 << 16)
            range_min = (centre - rng.randrange(1 << 22)) & tm.MASK32
            range_max = (centre + rng.randrange(1 << 22)) & tm.MASK32
        s.configure(shots=shots, gate=gate, offset=offset, range_min=range_min,
                    range_max=range_max, walk=random_walk(rng))
        s.ready(s.cursor, 2, rng.choice([40, 128, 200, 256]))
        cycle = s.cursor + rng.randrange(50)
        count = min(3 * (1 << shots) + 6, 40)
        target_index = rng.randrange(1024)
        reference_index = rng.randrange(1024)
        target_amplitude = rng.randrange(-400, 2047)
        reference_amplitude = rng.randrange(200, 2047)
        for k in range(count):
            if rng.random() < 0.2:
                target_index = rng.randrange(1024)
                target_amplitude = rng.randrange(-400, 2047)
            target, reference = shot_echo(rng, gate, target_index, reference_index,
                                          target_amplitude, reference_amplitude, jitter=8)
            if rng.random() < 0.3:
                target.append(gauss(window_offset(gate, rng.randrange(1024), rng.randrange(8)),
                                    rng.randrange(-2047, 2047)))
            s.strobe(cycle, target, reference)
            cycle += rng.choice([1, 17, 255, 256, 256, 257, 300, gate + 1, rng.randrange(600)])
            if rng.random() < 0.15:
                cycle += 700
        status_reads(s, range(s.cursor + 200, cycle, 450))
        sections.append(s.finish(cycle + gate + 256 + 1200))

    # small averages, whose correlation sums cross zero with carries from the low bits
    for n in range(2):
        s = Section("random_small_%d" % n, seed=320 + n)
        rng = s.rng
        s.noise(0, rng.getrandbits(32), 9)
        s.noise(1, rng.getrandbits(32), 9)
        s.configure(shots=2, gate=0, offset=rng.getrandbits(16))
        s.train(s.cursor + 20, 10 * 6, 256)
        sections.append(s.finish(s.cursor + 20 + 10 * 6 * 256 + 400))

    # full-scale random samples, which drive the correlation sums through zero
    for n in range(10):
        s = Section("random_data_%d" % n, seed=300 + n)
        rng = s.rng
        s.noise(0, rng.getrandbits(32), 0)
        s.noise(1, rng.getrandbits(32), rng.choice([0, 1, 3]))
        s.configure(shots=rng.choice([0, 0, 1, 2]), gate=0, offset=rng.getrandbits(20))
        cycle = s.cursor + 20
        for k in range(12):
            target = [gauss(window_offset(0, rng.randrange(1024), rng.randrange(8)),
                            rng.randrange(-3000, 3000)) for _ in range(rng.randrange(3))]
            s.strobe(cycle, target, [])
            cycle += 256 if rng.random() < 0.8 else 600
        sections.append(s.finish(cycle + 700))
    return sections


# result back-pressure

def backpressure():
    sections = []

    # three measurements complete while res_ready is low
    s = Section("backpressure_three", seed=21)
    s.noise(0, 0x1111, 6)
    s.noise(1, 0x2222, 6)
    s.configure(shots=2, gate=0, offset=0x8000, walk=walk_table())
    s.ready(s.cursor, 0)
    first = s.cursor + 30
    period = 6 * 256
    finals = [first + m * period + 1023 for m in range(3)]
    release = finals[2] + 700
    for k in range(40):
        m = k // 6
        target, reference = shot_echo(s.rng, 0, 200 + 90 * m, 150, 600 + 200 * m, 1500)
        s.strobe(first + 256 * k, target, reference)
    s.ready(release, 1)
    s.ready(release + 2300, 2, 90)
    status_reads(s, range(first + 900, first + 40 * 256, 256))
    sections.append(s.finish(first + 40 * 256 + 800))

    # single shots against a mostly low res_ready
    s = Section("backpressure_random", seed=22)
    s.noise(0, 0x3333, 5)
    s.noise(1, 0x4444, 7)
    s.configure(shots=0, gate=3, offset=0x12345, walk=random_walk(s.rng))
    s.ready(s.cursor, 2, 12)
    cycle = s.cursor + 20
    for k in range(30):
        target, reference = shot_echo(s.rng, 3, s.rng.randrange(80, 900), 300,
                                      s.rng.randrange(100, 2000), 1800)
        s.strobe(cycle, target, reference)
        cycle += s.rng.choice([256, 290, 320, 340, 576, 600])
    status_reads(s, range(400, cycle, 333))
    s.ready(cycle + 200, 1)
    sections.append(s.finish(cycle + 1000))
    return sections


# registers

WALK_ADDRESSES = list(range(tm.ADDR_WALK, tm.ADDR_WALK + tm.WALK_ENTRIES))

ABORT_SWEEP = 18
ABORT_LEAD = 8
ABORT_TRAIN = 30

# last cycle after P in which an ABORT still ends a measurement that does not wait
ABORT_LAST = tm.PROCESS_START - tm.ABORT_CUTOFF


def abort_cover(name, first, final, cycle, trace):
    """Cover points of an ABORT in cycle, checked against the model's outcome."""
    offset = cycle - final
    if 0 < offset <= ABORT_LAST:
        if (first, final) in trace["marks"] or (cycle + 1, cycle + tm.ROWS) not in trace["marks"]:
            raise ModelError("%s: abort in cycle P + %d does not end the measurement"
                             % (name, offset))
        return ["abort_final_%d" % offset]
    if offset == ABORT_LAST + 1:
        on_time = [r for r in trace["results"] if r[0] == final + tm.RESULT_VALID]
        if (first, final) not in trace["marks"] or not on_time:
            raise ModelError("%s: abort in cycle P + %d ends the measurement" % (name, offset))
        return ["abort_ignored_%d" % offset]
    return []


def registers():
    sections = []

    # reset values and every address
    s = Section("registers_reset", seed=31)
    for addr in range(256):
        s.read(addr)
    sections.append(s.finish(s.cursor + 60))

    # read and write every register
    s = Section("registers_access", seed=32)
    patterns = [0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A, 0x80000001]
    for addr in [tm.ADDR_GATE, tm.ADDR_OFFSET, tm.ADDR_RANGE_MIN, tm.ADDR_RANGE_MAX,
                 tm.ADDR_WALK, tm.ADDR_WALK + 17, tm.ADDR_WALK + 31]:
        for value in patterns:
            s.write(addr, value)
            s.read(addr)
    for value in [16, 17, 31, 0, 0x20, 0xFFFFFFE3, 0x15]:
        s.write(tm.ADDR_SHOTS, value)
        s.read(tm.ADDR_SHOTS)
        s.read(tm.ADDR_STATUS)
        s.write(tm.ADDR_STATUS, 0x8)
    for i, addr in enumerate(WALK_ADDRESSES):
        s.write(addr, (0x1357 * (i + 3)) ^ (0x8000 if i % 3 == 0 else 0))
    for addr in WALK_ADDRESSES:
        s.read(addr)
    for value in [0xFFFFFFFF, 0x00000002, 0x00000001, 0xFFFFFFFC]:
        s.write(tm.ADDR_CONTROL, value)
        s.read(tm.ADDR_CONTROL)
    s.write(tm.ADDR_STATUS, 0xFFFFFFFF)
    s.read(tm.ADDR_STATUS)
    s.write(tm.ADDR_DROPPED, 0xFFFF)
    s.read(tm.ADDR_DROPPED)
    s.write(tm.ADDR_ID, 0)
    for addr in [0x09, 0x0A, 0x10, 0x1F, 0x40, 0x41, 0x80, 0xFF]:
        s.write(addr, 0xFFFFFFFF)
    for addr in [tm.ADDR_ID, tm.ADDR_CONTROL, tm.ADDR_STATUS, tm.ADDR_SHOTS, tm.ADDR_GATE,
                 tm.ADDR_OFFSET, tm.ADDR_RANGE_MIN, tm.ADDR_RANGE_MAX, tm.ADDR_DROPPED,
                 0x09, 0x1F, 0x40, 0xFF, tm.ADDR_WALK, tm.ADDR_WALK + 31]:
        s.read(addr)
    sections.append(s.finish(s.cursor + 60))

    # writes refused while busy
    s = Section("registers_busy", seed=33)
    s.noise(0, 0x55, 6)
    s.noise(1, 0x66, 6)
    s.configure(shots=3, gate=10, offset=0x40000, range_min=0, range_max=0x7FFFFFFF,
                walk=[100] * 32)
    first = s.cursor + 20
    for k in range(8):
        target, reference = shot_echo(s.rng, 10, 500, 100, 900, 1500)
        s.strobe(first + 256 * k, target, reference)
    s.wait_until(first + 40)
    s.read(tm.ADDR_STATUS)
    for addr, value in [(tm.ADDR_SHOTS, 1), (tm.ADDR_GATE, 77), (tm.ADDR_OFFSET, 5),
                        (tm.ADDR_RANGE_MIN, 0x80000000), (tm.ADDR_RANGE_MAX, 7),
                        (tm.ADDR_WALK, 9), (tm.ADDR_WALK + 31, 9)]:
        s.write(addr, value)
        s.read(addr)
        s.read(tm.ADDR_STATUS)
        s.write(tm.ADDR_STATUS, 0x8)
    s.write(tm.ADDR_SHOTS, 17)
    s.read(tm.ADDR_STATUS)
    s.write(tm.ADDR_DROPPED, 0)
    s.write(tm.ADDR_CONTROL, 1)
    s.read(tm.ADDR_CONTROL)
    final = first + 7 * 256 + 10 + 255
    # the result enters the output register while res_ready is low, so BUSY falls
    s.ready(final + 100, 0)
    s.wait_until(final + tm.RESULT_VALID + 50)
    s.read(tm.ADDR_STATUS)
    s.write(tm.ADDR_OFFSET, 0x20000)
    s.write(tm.ADDR_GATE, 0)
    s.write(tm.ADDR_SHOTS, 1)
    s.read(tm.ADDR_OFFSET)
    s.read(tm.ADDR_STATUS)
    s.ready(s.cursor, 1)
    second = s.cursor + 40
    for k in range(2):
        target, reference = shot_echo(s.rng, 0, 500, 100, 900, 1500)
        s.strobe(second + 256 * k, target, reference)
    s.wait_until(second + 10)
    s.read(tm.ADDR_STATUS)
    sections.append(s.finish(second + 512 + 500))

    # clearing ENABLE after shot 5 of 16
    s = Section("registers_enable", seed=34)
    s.noise(0, 0x77, 6)
    s.noise(1, 0x88, 6)
    s.configure(shots=4, gate=0, offset=0)
    first = s.cursor + 20
    for k in range(30):
        target, reference = shot_echo(s.rng, 0, 640, 90, 1100, 1500)
        s.strobe(first + 256 * k, target, reference)
    s.write(tm.ADDR_CONTROL, 0, at=first + 4 * 256 + 100)
    s.read(tm.ADDR_CONTROL)
    s.wait_until(first + 16 * 256 + 100)
    s.read(tm.ADDR_STATUS)
    s.read(tm.ADDR_DROPPED)
    s.wait_until(first + 27 * 256 + 100)
    s.read(tm.ADDR_STATUS)
    s.read(tm.ADDR_DROPPED)
    sections.append(s.finish(first + 30 * 256 + 200))

    # abort after shot 3 of 16, then a new configuration
    s = Section("registers_abort", seed=35)
    s.noise(0, 0x99, 6)
    s.noise(1, 0xAA, 6)
    s.configure(shots=4, gate=20, offset=0x1000)
    first = s.cursor + 20
    for k in range(14):
        target, reference = shot_echo(s.rng, 20, 333, 111, 1000, 1500)
        s.strobe(first + 256 * k, target, reference)
    s.write(tm.ADDR_CONTROL, 2, at=first + 2 * 256 + 128)
    s.read(tm.ADDR_STATUS)
    s.write(tm.ADDR_SHOTS, 1)
    s.write(tm.ADDR_GATE, 7)
    s.write(tm.ADDR_OFFSET, 0xFFFF0000)
    s.read(tm.ADDR_GATE)
    s.read(tm.ADDR_STATUS)
    s.write(tm.ADDR_CONTROL, 1, at=first + 6 * 256 + 128)
    s.wait_until(first + 14 * 256)
    s.read(tm.ADDR_STATUS)
    s.read(tm.ADDR_DROPPED)
    sections.append(s.finish(first + 14 * 256 + 400))

    # abort of a measurement waiting for processing, and one ignored during processing
    s = Section("registers_abort_waiting", seed=36)
    s.noise(0, 0xBB, 6)
    s.noise(1, 0xCC, 6)
    s.configure(shots=0, gate=0, offset=0)
    s.ready(s.cursor, 0)
    first = s.cursor + 20
    cycle = first
    for k in range(3):
        target, reference = shot_echo(s.rng, 0, 300 + 100 * k, 100, 1000 + 300 * k, 1500)
        s.strobe(cycle, target, reference)
        cycle += 576
    # the third waits behind two results and is aborted
    s.write(tm.ADDR_CONTROL, 3, at=cycle + 100)
    s.read(tm.ADDR_STATUS)
    s.ready(cycle + 300, 1)
    cycle += 400
    target, reference = shot_echo(s.rng, 0, 800, 100, 1400, 1500)
    s.strobe(cycle, target, reference)
    s.write(tm.ADDR_CONTROL, 3, at=cycle + 255 + 100)
    s.wait_until(cycle + 700)
    s.read(tm.ADDR_STATUS)
    s.read(tm.ADDR_DROPPED)
    sections.append(s.finish(cycle + 900))

    # ABORT swept across the cycles from the final window to the processing start, with
    # a strobe in every cycle after the window, so the next single shot starts in the
    # cycle after the abort. The stamp stays and the window moves, because the cycle of
    # an access follows the cfg_clk edges, which in_phase makes the same in each section.
    # An ignored ABORT in P + 9 looks the same as one in any later cycle, so its cover point
    # relies on the cycle that the sections ending their measurement pin down.
    for k in range(ABORT_SWEEP):
        s = Section("registers_abort_final_%02d" % k, seed=240 + k)
        s.noise(0, 0x300 + k, 7)
        s.noise(1, 0x400 + k, 7)
        s.configure(shots=0, gate=0, offset=0x1800)
        stamp = s.cursor + 20 + tm.ROWS - 1 + ABORT_LEAD
        first = stamp - ABORT_LEAD - tm.ROWS + 1 + k
        s.strobe(first, *shot_echo(s.rng, 0, 620, 140, 1300, 1500))
        final = first + tm.ROWS - 1
        s.write(tm.ADDR_CONTROL, 3, at=stamp, race=True)
        s.strobe(final + 1, *shot_echo(s.rng, 0, 380, 170, 900, 1700))
        s.train(final + 2, ABORT_TRAIN - 1, 1)
        s.cover = functools.partial(abort_cover, s.name, first, final)
        s.sweep = "abort_final"
        s.goals = ["abort_final_%d" % n for n in range(1, ABORT_LAST + 1)]
        s.goals.append("abort_ignored_%d" % (ABORT_LAST + 1))
        s.wait_until(final + ABORT_TRAIN + tm.ROWS + tm.RESULT_VALID + 60)
        s.read(tm.ADDR_DROPPED)
        s.read(tm.ADDR_STATUS)
        sections.append(s.finish(in_phase(s.cursor + 40)))

    # a GATE write swept across the acceptance of the first strobe
    for k in range(ACCESS_WINDOW + 2):
        s = Section("registers_gate_%02d" % k, seed=40 + k)
        s.noise(0, 0x100 + k, 7)
        s.noise(1, 0x200 + k, 7)
        s.configure(shots=1, gate=3, offset=0)
        first = s.cursor + ACCESS_WINDOW + 2
        for shot in range(2):
            target = [gauss(window_offset(0, 4 * 60 + 3), 900),
                      gauss(window_offset(0, 4 * 270 + 5), 1500)]
            reference = [gauss(window_offset(0, 4 * 45), 1500)]
            s.strobe(first + 256 * shot, target, reference)
        s.write(tm.ADDR_GATE, 40, at=first - k + 1, race=True)
        s.wait_until(first + 256 + 40 + 256 + 400)
        s.read(tm.ADDR_GATE)
        s.read(tm.ADDR_STATUS)
        sections.append(s.finish(s.cursor + 40))
    return sections


# strobe acceptance

def strobes():
    sections = []

    def section(name, shots, gate, seed):
        s = Section(name, seed=seed)
        s.noise(0, seed * 17, 7)
        s.noise(1, seed * 19, 7)
        s.configure(shots=shots, gate=gate, offset=0)
        return s

    def echo(s, gate, target_index=400, reference_index=150):
        return shot_echo(s.rng, gate, target_index, reference_index, 1200, 1500)

    # G = 0: strays inside windows, one 255 cycles after an accepted strobe
    s = section("strobes_gate_0", 2, 0, 51)
    base = s.cursor + 20
    for offset in [0, 100, 255, 256, 300, 511, 512, 768, 900, 1024, 1100]:
        s.strobe(base + offset, *echo(s, 0))
    release = base + 1023 + tm.BANK_RELEASE
    for offset in [-1, 0, 1, 256, 512, 768]:
        s.strobe(release + offset, *echo(s, 0))
    s.wait_until(release + 1400)
    s.read(tm.ADDR_DROPPED)
    s.read(tm.ADDR_STATUS)
    sections.append(s.finish(release + 1700))

    # G = 255: a strobe in the row 0 cycle is one cycle too early
    s = section("strobes_gate_255", 1, 255, 52)
    base = s.cursor + 20
    for offset in [0, 1, 254, 255, 256, 300, 510, 611, 766, 767]:
        s.strobe(base + offset, *echo(s, 255))
    s.wait_until(base + 256 + 255 + 256 + 400)
    s.read(tm.ADDR_DROPPED)
    sections.append(s.finish(s.cursor + 100))

    # G = 256: strobes at every row 0 are accepted
    s = section("strobes_gate_256", 1, 256, 53)
    base = s.cursor + 20
    for offset in [0, 128, 255, 256, 300, 511, 512, 600, 767, 768]:
        s.strobe(base + offset, *echo(s, 256))
    s.wait_until(base + 768 + 400)
    s.read(tm.ADDR_DROPPED)
    sections.append(s.finish(s.cursor + 100))

    # G = 65535 with a strobe in every cycle of the delay: DROPPED saturates
    s = section("strobes_gate_65535", 0, 65535, 54)
    base = s.cursor + 20
    s.strobe(base, *echo(s, 65535, 512, 256))
    s.train(base + 1, 65535 + 300, 1)
    # a drop in the cycle of the clearing write wins
    s.write(tm.ADDR_STATUS, 0x4, at=base + 1000)
    s.read(tm.ADDR_STATUS)
    s.wait_until(base + 65535 + 255 + 400)
    s.read(tm.ADDR_DROPPED)
    s.write(tm.ADDR_DROPPED, 0)
    s.read(tm.ADDR_DROPPED)
    s.read(tm.ADDR_STATUS)
    sections.append(s.finish(s.cursor + 60))

    # back-to-back shots at G = 0 with echoes in rows 0 and 255
    s = section("strobes_back_to_back", 3, 0, 55)
    s.configure(offset=0x10000, enable=False)
    base = s.cursor + 20
    for k in range(8 + 2):
        target = [delta(window_offset(0, 0), 700 + k), gauss(window_offset(0, 2, 3), 1500),
                  delta(window_offset(0, 1023), -900)]
        reference = [gauss(window_offset(0, 1, 5), 1300), delta(window_offset(0, 3), 2047),
                     delta(window_offset(0, 1022), 999), delta(window_offset(0, 1023), -2048)]
        s.strobe(base + 256 * k, target, reference)
    s.wait_until(base + 256 * 8 + 420)
    s.read(tm.ADDR_DROPPED)
    sections.append(s.finish(base + 256 * 8 + 800))
    return sections


# resets

READ_BACK = [tm.ADDR_GATE, tm.ADDR_OFFSET, tm.ADDR_SHOTS, tm.ADDR_CONTROL, tm.ADDR_STATUS,
             tm.ADDR_DROPPED]


def resets():
    sections = []

    # test mode, in which both reset synchronizers pass their pins: a request
    # raised in a long rst_n is not acknowledged before the pin rises
    s = Section("reset_scan_mode", seed=60)
    s.write(tm.ADDR_OFFSET, 0x13579BDF)
    s.write(tm.ADDR_GATE, 0x0000C3A5)
    s.read(tm.ADDR_OFFSET)
    low = s.cursor
    rise = s.reset(low, RESET_COMPUTE, clk_len=60)
    s.write(tm.ADDR_GATE, 0x00002468, at=low + 8)
    s.wait_until(rise + ACCESS_SPACING)
    for addr in [tm.ADDR_GATE, tm.ADDR_OFFSET, tm.ADDR_ID]:
        s.read(addr)
    low = s.cursor
    s.reset(low, RESET_CFG)
    s.read_after_cfg_reset(tm.ADDR_GATE, low)
    s.write(tm.ADDR_OFFSET, 0x0000FFFF)
    low = s.cursor
    s.reset(low, RESET_BOTH)
    s.read_after_cfg_reset(tm.ADDR_OFFSET, low)
    s.read(tm.ADDR_GATE)
    s.scan(-16, s.cursor + 40)
    sections.append(s.finish(s.cursor + 40))

    # rst_n alone in mid-traffic, with a result waiting
    s = Section("reset_compute_traffic", seed=61)
    s.noise(0, 0x61, 6)
    s.noise(1, 0x62, 6)
    s.configure(shots=1, gate=5, offset=0x3000, walk=[50] * 32)
    s.ready(s.cursor, 0)
    first = s.cursor + 20
    for k in range(6):
        s.strobe(first + 256 * k, *shot_echo(s.rng, 5, 400, 200, 1200, 1500))
    # first measurement ends at first + 516, second at first + 516 + 3 * 256 + 256 * 0
    low = first + 4 * 256 + 100
    rise = s.reset(low, RESET_COMPUTE)
    for offset in [-1, 0, 1, 2, 3]:
        s.strobe(rise + offset, *shot_echo(s.rng, 5, 400, 200, 1200, 1500))
    s.read(tm.ADDR_SHOTS, at=low + 1)
    for addr in READ_BACK:
        s.read(addr)
    s.ready(s.cursor, 1)
    s.configure(shots=1, gate=5, offset=0x3000, walk=[50] * 32)
    second = s.cursor + 20
    for k in range(2):
        s.strobe(second + 256 * k, *shot_echo(s.rng, 5, 600, 200, 1200, 1500))
    sections.append(s.finish(second + 256 + 5 + 255 + 500))

    # cfg_rst_n alone in mid-traffic
    s = Section("reset_cfg_traffic", seed=62)
    s.noise(0, 0x63, 6)
    s.noise(1, 0x64, 6)
    s.configure(shots=2, gate=9, offset=0x3000, walk=[70] * 32)
    first = s.cursor + 20
    for k in range(8):
        s.strobe(first + 256 * k, *shot_echo(s.rng, 9, 700, 300, 1000, 1500))
    low = first + 256 + 100
    s.reset(low, RESET_CFG)
    s.wait_until(low - ACCESS_SPACING)
    s.read_after_cfg_reset(tm.ADDR_GATE, low)
    for addr in READ_BACK:
        s.read(addr)
    sections.append(s.finish(first + 8 * 256 + 600))

    # both resets together in mid-traffic
    s = Section("reset_both_traffic", seed=63)
    s.noise(0, 0x65, 6)
    s.noise(1, 0x66, 6)
    s.configure(shots=1, gate=0, offset=0x3000)
    first = s.cursor + 20
    for k in range(6):
        s.strobe(first + 256 * k, *shot_echo(s.rng, 0, 300, 200, 1000, 1500))
    low = first + 512 + 200
    rise = s.reset(low, RESET_BOTH)
    for offset in [-1, 0, 1, 2, 3]:
        s.strobe(rise + offset)
    s.wait_until(low - ACCESS_SPACING)
    s.read_after_cfg_reset(tm.ADDR_SHOTS, low)
    for addr in READ_BACK:
        s.read(addr)
    sections.append(s.finish(first + 6 * 256 + 400))

    # minimum-length resets from a random state
    for n in range(6):
        kind = [RESET_COMPUTE, RESET_CFG, RESET_BOTH][n % 3]
        s = Section("reset_minimum_%d" % n, seed=70 + n)
        rng = s.rng
        s.noise(0, rng.getrandbits(32), 5)
        s.noise(1, rng.getrandbits(32), 5)
        gate = rng.randrange(300)
        s.configure(shots=rng.randrange(3), gate=gate, offset=rng.getrandbits(32),
                    range_min=rng.getrandbits(32), range_max=rng.getrandbits(32),
                    walk=random_walk(rng))
        s.ready(s.cursor, 2, rng.choice([30, 128]))
        cycle = s.cursor + rng.randrange(100)
        for k in range(12):
            s.strobe(cycle, *shot_echo(rng, gate, rng.randrange(1024), rng.randrange(1024),
                                       rng.randrange(2047), rng.randrange(500, 2047)))
            cycle += rng.choice([200, 256, 300])
        low = s.cursor + rng.randrange(300, 2000)
        rise = s.reset(low, kind)
        status_reads(s, range(s.cursor, low - ACCESS_SPACING - ACCESS_WINDOW, 400))
        s.wait_until(low - ACCESS_SPACING)
        if kind & RESET_CFG:
            s.read_after_cfg_reset(tm.ADDR_GATE, low)
        else:
            s.read(tm.ADDR_GATE, at=low + 2)
        for addr in READ_BACK + [tm.ADDR_RANGE_MIN, tm.ADDR_WALK + 5]:
            s.read(addr, optional=addr in (tm.ADDR_STATUS, tm.ADDR_DROPPED))
        s.ready(s.cursor, 1)
        s.wait_until(cycle + gate + 256 + 1500)
        s.configure(shots=0, gate=0)
        start = s.cursor + 20
        if start < cycle + 400:
            start = cycle + 400
        s.strobe(start, *shot_echo(rng, 0, 500, 200, 1000, 1500))
        sections.append(s.finish(start + 255 + 500))

    # each reset in each cycle of a register write and of a register read
    old, new = 0x0000ABCD, 0x00001234
    neighbour = 0x5A5A0001

    def transfer(name, write, seed):
        s = Section(name, seed=seed)
        s.write(tm.ADDR_OFFSET, neighbour)
        s.write(tm.ADDR_GATE, new if not write else old)
        return s

    def finish_transfer(s):
        for addr in [tm.ADDR_GATE, tm.ADDR_OFFSET, tm.ADDR_SHOTS, tm.ADDR_ID]:
            s.read(addr)
        return s.finish(s.cursor + 40)

    for write in (1, 0):
        kind_name = "write" if write else "read"
        data = new if write else 0

        # cfg_rst_n in cfg_clk cycle k of the transfer. A request whose level was raised
        # may still be performed in the first clk cycles of the reset, so it can be
        # performed without an acknowledge. A reset with the request is before any take,
        # and one after the latest acknowledge finds the transfer done.
        for k in range(12):
            s = transfer("reset_cfg_%s_%02d" % (kind_name, k), write, 80 + k)
            stamp = s.cursor
            early = stamp + 4
            plans = []
            if k > 0:
                plans.append(dict(performed=[early], answer=0 if not write else -1, acked=1))
            if 0 < k * CFG_NS <= ACK_BOUND_NS:
                plans.append(dict(performed=[early], answer=None, acked=0))
            if k * CFG_NS <= ACK_BOUND_NS:
                plans.append(dict(performed=[], answer=None, acked=0))
            s.access(write, tm.ADDR_GATE, data, plans=plans, inline=(RESET_CFG, k, CFG_RST_MIN, 0))
            s.wait_until(stamp + int((k + CFG_RST_MIN + 3) * CFG_NS / CLK_NS) + 10)
            sections.append(finish_transfer(s))

        # rst_n in clk cycle k after the stamp; the request rises within one cfg_clk
        # period of the stamp, and from k = 24 on it has been acknowledged
        for k in range(0, 40):
            s = transfer("reset_compute_%s_%02d" % (kind_name, k), write, 120 + k)
            stamp = s.cursor
            low = stamp + k
            rise = s.reset(low, RESET_COMPUTE)
            after = rise + tm.RESET_RELEASE + 3
            done = k * CLK_NS > CFG_NS + 1 + ACK_BOUND_NS
            plans = []
            if not done:
                plans.append(dict(performed=[after], answer=0, acked=0))
            if k <= 4:
                # the request may rise only after rst_n has fallen
                plans.append(dict(performed=[after], answer=0, acked=1))
            if low > stamp + 1:
                plans.append(dict(performed=[low - 1], answer=0, acked=1))
                if not done:
                    plans.append(dict(performed=[low - 1, after], answer=1, acked=0))
            s.access(write, tm.ADDR_GATE, data, plans=plans)
            s.wait_until(rise + ACCESS_SPACING)
            sections.append(finish_transfer(s))

        # both resets in cfg_clk cycle k of the transfer
        for k in range(12):
            s = transfer("reset_both_%s_%02d" % (kind_name, k), write, 200 + k)
            stamp = s.cursor
            low = stamp + int(k * CFG_NS / CLK_NS) + 2
            rise = s.compute_reset(low, RST_MIN_CLK)
            plans = []
            if k * CFG_NS <= ACK_BOUND_NS:
                plans.append(dict(performed=[], answer=None, acked=0))
            if k > 0:
                plans.append(dict(performed=[stamp + 1], answer=0 if not write else -1, acked=1))
            if 0 < k * CFG_NS <= ACK_BOUND_NS:
                plans.append(dict(performed=[stamp + 1], answer=None, acked=0))
            s.access(write, tm.ADDR_GATE, data, plans=plans,
                     inline=(RESET_BOTH, k, CFG_RST_MIN, RST_MIN_CLK))
            s.wait_until(rise + int((CFG_RST_MIN + 4) * CFG_NS / CLK_NS) + 10)
            sections.append(finish_transfer(s))
    return sections


# corners

def corner_section(name, seed=90, shots=0, offset=0, walk=None, range_min=None, range_max=None):
    s = Section(name, seed=seed)
    s.configure(shots=shots, gate=0, offset=offset, walk=walk, range_min=range_min,
                range_max=range_max)
    return s


def one_shot(s, target, reference, count=1, tail=450):
    start = s.cursor + 20
    for k in range(count):
        s.strobe(start + 256 * k, target, reference)
    final = start + 256 * count - 1
    s.wait_until(final + tail)
    return final


def corners():
    sections = []
    table = walk_table()

    def simple(name, target, reference, **kw):
        s = corner_section(name, walk=table, **kw)
        one_shot(s, target, reference)
        s.read(tm.ADDR_STATUS)
        sections.append(s.finish(s.cursor + 40))

    # coarse peaks at the window edges
    simple("corner_target_index_0", [delta(window_offset(0, 0), 1500)],
           [gauss(window_offset(0, 300), 1500)])
    simple("corner_target_index_1023", [delta(window_offset(0, 1023), 1500),
                                        gauss(window_offset(0, 1000), 800)],
           [gauss(window_offset(0, 1010), 1500)])
    simple("corner_reference_index_0", [gauss(window_offset(0, 20), 1500)],
           [delta(window_offset(0, 0), 2047), gauss(window_offset(0, 2), 1000)])
    simple("corner_reference_index_1023", [gauss(window_offset(0, 40), 1500)],
           [delta(window_offset(0, 1023), 2047)])

    # ties in the coarse peaks
    simple("corner_peak_ties", [gauss(window_offset(0, 300), 1400), gauss(window_offset(0, 700), 1400),
                                delta(window_offset(0, 900), 1400)],
           [delta(window_offset(0, 100), 1600), delta(window_offset(0, 101), 1600),
            gauss(window_offset(0, 600), 1600)])

    # correlation peak at lags -16 and +16
    tp, rp, a, r = 500, 200, 1000, 1200
    simple("corner_lag_minus_16", [delta(window_offset(0, tp), a), delta(window_offset(0, tp - 16), a - 1)],
           [delta(window_offset(0, rp), r), delta(window_offset(0, rp + 16), r)])
    simple("corner_lag_plus_16", [delta(window_offset(0, tp), a), delta(window_offset(0, tp + 16), a - 1)],
           [delta(window_offset(0, rp), r), delta(window_offset(0, rp - 16), r - 1)])

    # correlation ties: equal neighbours give q = 128, equal lags give the lowest
    simple("corner_lag_tie_neighbour", [delta(window_offset(0, tp), a), delta(window_offset(0, tp + 1), a)],
           [gauss(window_offset(0, rp), r)])
    simple("corner_lag_tie_lowest", [delta(window_offset(0, tp), 1000), delta(window_offset(0, tp - 3), 800)],
           [delta(window_offset(0, rp), 1000), delta(window_offset(0, rp + 3), 200)])
    simple("corner_zero_input", [], [])

    # full-scale averages and the widest correlation values
    s = corner_section("corner_full_scale", walk=table)
    s.noise(1, 0, tm.NOISE_OFF, -2048)
    one_shot(s, [gauss(window_offset(0, 600), 9000)], [gauss(window_offset(0, 580), 4095)])
    sections.append(s.finish(s.cursor + 40))
    s = corner_section("corner_full_negative", walk=table)
    s.noise(0, 0, tm.NOISE_OFF, -2048)
    s.noise(1, 0, tm.NOISE_OFF, 2047)
    one_shot(s, [gauss(window_offset(0, 600), 4095)], [gauss(window_offset(0, 580), -4095)])
    sections.append(s.finish(s.cursor + 40))

    # delays at the range limits, and delays that do not fit 32 bits
    target = [gauss(window_offset(0, 612, 3), 1300)]
    reference = [gauss(window_offset(0, 95, 6), 1500)]
    probe = corner_section("probe", walk=table, offset=0x00012345)
    one_shot(probe, target, reference)
    delay = single_result(probe).delay
    s = corner_section("corner_range_limits", walk=table, offset=0x00012345)
    limits = [(delay, delay), (delay + 1, 0x7FFFFFFF), (0x80000000, delay - 1), (delay, delay + 1),
              (delay - 1, delay), (delay + 1, delay - 1)]
    for low, high in limits:
        s.configure(range_min=low & tm.MASK32, range_max=high & tm.MASK32, enable=False)
        s.write(tm.ADDR_CONTROL, 1)
        one_shot(s, target, reference)
        s.write(tm.ADDR_CONTROL, 0)
    for offset in (0x80000000, 0x7FFFFFFF, 0x80000001 + delay):
        s.configure(offset=offset, range_min=0x80000000, range_max=0x7FFFFFFF, enable=False)
        s.write(tm.ADDR_CONTROL, 1)
        one_shot(s, target, reference)
        s.write(tm.ADDR_CONTROL, 0)
    swap = [gauss(window_offset(0, 95, 6), 1300)], [gauss(window_offset(0, 612, 3), 1500)]
    s.configure(offset=0x7FFFFFFF, enable=False)
    s.write(tm.ADDR_CONTROL, 1)
    one_shot(s, *swap)
    sections.append(s.finish(s.cursor + 40))

    # walk with a negative amplitude and with the largest amplitudes
    extreme = [32767 if i % 2 else -32768 for i in range(32)]
    extreme[31] = -32768
    extreme[30] = 32767
    s = corner_section("corner_walk_negative", walk=extreme)
    s.noise(0, 0, tm.NOISE_OFF, -1500)
    one_shot(s, [gauss(window_offset(0, 300), 700)], [gauss(window_offset(0, 100), 1500)])
    sections.append(s.finish(s.cursor + 40))
    s = corner_section("corner_walk_largest", walk=extreme)
    one_shot(s, [gauss(window_offset(0, 300), 2047)], [gauss(window_offset(0, 100), 1500)])
    sections.append(s.finish(s.cursor + 40))
    s = corner_section("corner_walk_entry_30", shots=4, walk=extreme)
    start = s.cursor + 20
    for k in range(16):
        peak = 1984 if k < 15 else 1983
        s.strobe(start + 256 * k, [delta(window_offset(0, 300), peak), gauss(window_offset(0, 330), 600)],
                 [gauss(window_offset(0, 100), 1500)])
    s.wait_until(start + 16 * 256 + 450)
    sections.append(s.finish(s.cursor + 40))

    # rounding in each bank's scaling of the peak finders: the odd sum wins a tie only
    # when it is rounded up
    for bank in range(tm.WINDOW // tm.ROWS):
        s = corner_section("corner_rounding_%d" % bank, shots=5)
        start = s.cursor + 20
        for k in range(32):
            odd = 999 if k == 31 else 1000
            s.strobe(start + 256 * k, [delta(window_offset(0, 400 + bank), odd)],
                     [delta(window_offset(0, 100 + bank), odd), delta(window_offset(0, 105 + bank), 1000)])
        s.wait_until(start + 256 * 32 + 450)
        sections.append(s.finish(s.cursor + 40))

    # rounding of the scaling at every shot count up to 32
    for shots in range(6):
        s = corner_section("corner_scaling_%d" % shots, shots=shots, walk=table, offset=0x777)
        s.noise(0, 0xABC + shots, 0)
        s.noise(1, 0xDEF + shots, 2)
        start = s.cursor + 20
        for k in range(1 << shots):
            s.strobe(start + 256 * k, [gauss(window_offset(0, 450, k), 1000 - 37 * k)],
                     [gauss(window_offset(0, 120), 1200)])
        s.wait_until(start + 256 * (1 << shots) + 450)
        sections.append(s.finish(s.cursor + 40))
    return sections


# single shots at the bank release

def single():
    sections = []
    for name, ready in (("single_ready", None), ("single_backpressure", 100)):
        s = Section(name, seed=95)
        s.noise(0, 0x95, 6)
        s.noise(1, 0x96, 6)
        s.configure(shots=0, gate=0, offset=0x2000, walk=walk_table())
        if ready:
            s.ready(s.cursor, 2, ready)
        cycle = s.cursor + 20
        rng = s.rng
        for k in range(10):
            target, reference = shot_echo(rng, 0, rng.randrange(40, 1000), rng.randrange(40, 1000),
                                          rng.randrange(100, 2047), rng.randrange(300, 2047))
            s.strobe(cycle, target, reference)
            release = cycle + 255 + tm.BANK_RELEASE
            s.strobe(release - 1, *shot_echo(rng, 0, 500, 500, 2047, 2047))
            cycle = release
        s.strobe(cycle, [], [])
        s.wait_until(cycle + 600)
        s.read(tm.ADDR_DROPPED)
        sections.append(s.finish(s.cursor + 40))
    return sections


# the long case: 2^16 shots

def long_case():
    s = Section("long", seed=99)
    s.configure(shots=16, gate=0, offset=0x4000, walk=walk_table())
    start = s.cursor + 20
    count = 1 << 16
    target = [gauss(window_offset(0, 400, 2), 2047), gauss(window_offset(0, 800), 6000)]
    reference = [gauss(window_offset(0, 120, 5), 2047)]
    s.train(start, count - 1, 256, target, reference)
    s.strobe(start + 256 * (count - 1), [gauss(window_offset(0, 401, 1), 1999)], reference)
    # a second strobe in every shot, so DROPPED saturates
    s.train(start + 128, count, 256)
    final = start + 256 * count - 1
    s.wait_until(final + 400)
    s.read(tm.ADDR_DROPPED)
    s.read(tm.ADDR_STATUS)
    return [s.finish(s.cursor + 40)]


TESTS = {
    "workload": workload,
    "random": random_sections,
    "backpressure": backpressure,
    "registers": registers,
    "strobes": strobes,
    "resets": resets,
    "corners": corners,
    "single": single,
}


def main():
    names = sys.argv[1:] or list(TESTS)
    write_pulse_table(os.path.join(HERE, "pulse.hex"))
    failed = False
    for name in names:
        try:
            if name == "long":
                path = os.path.join(ROOT, "tests", "long", "long.txt")
                write_case(path, long_case())
            else:
                write_case(os.path.join(HERE, name + ".txt"), TESTS[name]())
        except ModelError as error:
            print("error: %s" % error)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
