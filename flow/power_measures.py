import argparse
import collections
import re

from power_units import ACTIVITY, BUILD, CLOCK_FREQUENCY, POWER, build, is_macro, is_register, read_activity
from power_phases import read_header, value_of

# registers a measure holds, and the enable that would load them
MEASURES = [
    ("peak finders, row register", r"u_(reference|target)_peak\.sum_(data|row)\[",
     ["u_reference_peak.fin_valid"]),
    ("read-back, ref_sum and tgt_sum", r"u_readback\.(ref|tgt)_sum\[",
     ["u_readback.ref_valid[2]", "u_readback.tgt_read"]),
    ("banks, sample, add and write stages", r"g_bank\[\d\]\.u_\w+_bank\.(sample_s\d|add_row|write_row|write_sum)\[",
     ["g_bank[0].u_reference_bank.command_write", "g_bank[0].u_reference_bank.access_write",
      "g_bank[0].u_reference_bank.add_write", "g_bank[0].u_reference_bank.write_en"]),
    ("sample input registers", r"u_sample_input\.", ["u_capture.cap_valid"]),
    ("interpolator", r"u_interpolator\.(difference|divisor|remainder|quotient|fraction|negative|peak_interior)",
     ["u_interpolator.start", "u_interpolator.step"]),
    ("walk multiply", r"u_walk\.(slope|partial_\w+|product|walk|next_entry|base|position|next_index)\[",
     ["u_walk.start", "u_walk.start_delayed"]),
    ("result, hold_* and res_*", r"u_result\.(hold|res)_(delay|amplitude)\[", ["u_result.composed"]),
    ("result, coarse to delay", r"u_result\.(coarse|walk_copy|offset_copy|base|delay)\[", ["u_walk.start"]),
]
QUIET = 1e-3


def fanin_cones(instances, outputs, clock_cells, driver, index):
    # the registers whose Q reaches each cell's inputs through logic
    cone = {}

    def sources(name):
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in cone and not expanded:
                continue
            cell, pins = instances[current]
            inputs = [driver.get(net) for pin, nets in pins.items() if pin not in outputs[cell] for net in nets]
            if expanded:
                mask = 0
                for source in inputs:
                    if source is None:
                        continue
                    if source in index:
                        mask |= 1 << index[source]
                    elif not is_macro(instances[source][0]) and source not in clock_cells:
                        mask |= cone.get(source, 0)
                cone[current] = mask
                continue
            stack.append((current, True))
            for source in inputs:
                if source and source not in cone and source not in index and source not in clock_cells \
                        and not is_macro(instances[source][0]):
                    stack.append((source, False))
        return cone[name]

    return sources


def quiet_closure(held, registers, data_sources, toggling):
    # registers whose every toggling source is quiet go quiet as well
    quiet = set(held)
    changed = True
    while changed:
        changed = False
        quiet_mask = sum(1 << registers[name] for name in quiet)
        for name in registers:
            if name in quiet:
                continue
            mask = data_sources(name) & toggling
            if mask and mask & ~quiet_mask == 0:
                quiet.add(name)
                changed = True
    return quiet


def enable_duty(path, signals):
    variables = {}
    with open(path) as vcd:
        variables = read_header(vcd)
    wanted = {}
    for signal in signals:
        found = re.match(r"(.*?)(?:\[(\d+)\])?$", signal)
        base, bit = found.group(1), found.group(2)
        code, width, low = variables["tof_ranging_tb.dut." + base]
        wanted.setdefault(code, []).append((signal, None if bit is None else int(bit) - low))
    clock = variables["tof_ranging_tb.clk"][0]
    reset = variables["tof_ranging_tb.rst_n"][0]
    values = collections.defaultdict(int)
    high = collections.Counter()
    cycles = 0
    rose = False
    before = {}
    with open(path) as vcd:
        for line in vcd:
            if line.startswith("$enddefinitions"):
                break
        for line in vcd:
            if line[0] == "#":
                if rose and before.get(reset):
                    cycles += 1
                    for code, entries in wanted.items():
                        for signal, bit in entries:
                            value = before.get(code, 0)
                            if (value >> bit) & 1 if bit is not None else value:
                                high[signal] += 1
                rose = False
                before = dict(values)
                continue
            if line[0] == "b":
                text, code = line[1:].split()
            elif line[0] in "01xz":
                text, code = line[0], line[1:].strip()
            else:
                continue
            value = value_of(text)
            if code == clock and value and not values[clock]:
                rose = True
            values[code] = value
    return {signal: high[signal] / cycles for signal in signals}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--netlist", default=BUILD + "/final.v")
    parser.add_argument("--power", default=POWER)
    parser.add_argument("--activity", default=ACTIVITY)
    parser.add_argument("--floor", type=float, default=6.10e-6)
    parser.add_argument("--out", default="runs/r23_power_measures.rst")
    args = parser.parse_args()

    instances, outputs, power, clock_cells, driver, loads = build(args)
    rates = read_activity(args.activity)
    names = [name for name, (cell, _) in instances.items() if is_register(cell)]
    registers = {name: number for number, name in enumerate(names)}
    toggling = 0
    for name, number in registers.items():
        if rates.get(name + ".Q", 0) / CLOCK_FREQUENCY > QUIET:
            toggling |= 1 << number
    sources = fanin_cones(instances, outputs, clock_cells, driver, registers)

    known = {}

    def data_sources(name):
        if name in known:
            return known[name]
        cell, pins = instances[name]
        mask = 0
        for pin in ("D",):
            for net in pins.get(pin, []):
                source = driver.get(net)
                if source in registers:
                    mask |= 1 << registers[source]
                elif source and source not in clock_cells and not is_macro(instances[source][0]):
                    mask |= sources(source)
        known[name] = mask
        return mask

    logic = [name for name, (cell, _) in instances.items()
             if name in power and not is_register(cell) and not is_macro(cell) and name not in clock_cells
             and any(pin in outputs[cell] for pin in instances[name][1])]

    signals = sorted({signal for _, _, enables in MEASURES for signal in enables})
    duty = enable_duty(args.vcd, signals)

    lines = [
        ".. generated by python3 flow/power_measures.py, do not edit",
        "",
        "Register groups of the candidate measures",
        "=========================================",
        "",
        "Run r23. Powers from run r21's sign-off (typical corner, workload), in mW.",
        "Held registers are the measure's own. Quiet registers are those whose every",
        "toggling source is then held, closed over the pipeline, and quiet logic the",
        "cells whose every toggling source is a quiet register. Each row counts only",
        "what the rows above it leave toggling. Data power is a",
        "register's power above %.2f uW, the fitted clock-only figure, plus the quiet" % (args.floor * 1e6),
        "logic's internal and switching power. The enable duty is the share of the",
        "workload's cycles with the named signal high, from the RTL simulation.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 28 10 10 12 12 12 16",
        "",
        "   * - Measure",
        "     - Held",
        "     - Quiet",
        "     - Register power",
        "     - Register data power",
        "     - Quiet logic",
        "     - Enable duty",
    ]
    # each measure counts only what the measures above it leave toggling
    taken = set()
    taken_logic = set()
    for title, pattern, enables in MEASURES:
        held = {name for name in registers if re.match(pattern, name)}
        quiet = quiet_closure(held | taken, registers, data_sources, toggling) - taken
        taken |= quiet
        quiet_mask = sum(1 << registers[name] for name in taken)
        register_power = sum(power[name][4] for name in quiet)
        data_power = sum(max(power[name][4] - args.floor, 0.0) for name in quiet)
        logic_power = 0.0
        for name in logic:
            mask = sources(name) & toggling
            if name not in taken_logic and mask and mask & ~quiet_mask == 0:
                taken_logic.add(name)
                logic_power += power[name][1] + power[name][2]
        lines += [
            "   * - " + title,
            "     - %d" % len(held),
            "     - %d" % len(quiet),
            "     - %.2f" % (register_power * 1e3),
            "     - %.2f" % (data_power * 1e3),
            "     - %.2f" % (logic_power * 1e3),
            "     - " + ", ".join("%s %.2f%%" % (signal, 100.0 * duty[signal]) for signal in enables),
        ]
    lines.append("")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
