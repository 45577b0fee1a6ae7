import argparse
import collections
import csv
import re

from power_units import POWER, UNIT_NAMES, unit_of

PHASES = ["configuration", "capture", "processing", "waiting"]
STATES = {0: "configuration", 1: "capture", 2: "waiting", 3: "processing"}
TOP = "tof_ranging_tb.dut."


def read_registers(path):
    registers = []
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"].startswith("sg13g2_sdf"):
                registers.append(row["instance"])
    return registers


def register_bit(name):
    # g_bank[0].u_reference_bank.write_sum[3]_reg is bit 3 of write_sum
    found = re.match(r"(.*)\.([A-Za-z_]\w*)(?:\[(\d+)\])?_reg$", name)
    if not found:
        return None
    scope, signal, bit = found.groups()
    return scope + "." + signal, None if bit is None else int(bit)


def read_header(vcd):
    variables = {}
    scopes = []
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            low = 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                low = int(bounds[-1])
            variables.setdefault(".".join(scopes + [name]), (code, width, low))
        elif words[0] == "$enddefinitions":
            break
    return variables


def track(variables, registers):
    # per VCD code, the unit and the mask of register bits it holds
    masks = collections.defaultdict(lambda: collections.Counter())
    matched = collections.Counter()
    total = collections.Counter()
    for name in registers:
        unit = unit_of(name)
        if unit is None:
            continue
        total[unit] += 1
        key = register_bit(name)
        if key is None or TOP + key[0] not in variables:
            continue
        code, width, low = variables[TOP + key[0]]
        bit = 0 if key[1] is None else key[1] - low
        if 0 <= bit < width:
            masks[code][unit] |= 1 << bit
            matched[unit] += 1
    tracked = {}
    for code, units in masks.items():
        if len(units) > 1:
            raise SystemExit("one VCD signal in two units: %s" % code)
        (unit, mask), = units.items()
        tracked[code] = (unit, mask)
    return tracked, matched, total


def value_of(text):
    return int(text.replace("x", "0").replace("z", "0").replace("X", "0").replace("Z", "0"), 2)


def scan(path, tracked, clock, reset, state, final):
    toggles = collections.defaultdict(collections.Counter)
    active = collections.defaultdict(collections.Counter)
    cycles = collections.Counter()
    values = {}
    pending = collections.Counter()
    signals = {clock: 0, reset: 0, state: 0, final: 0}
    before = dict(signals)
    rose = False

    def close_block():
        nonlocal rose
        if rose and before[reset]:
            phase = STATES[before[state]]
            phases = [phase, "all"]
            if phase == "capture" and before[final]:
                phases.append("final shot")
            for name in phases:
                cycles[name] += 1
                for unit, count in pending.items():
                    toggles[unit][name] += count
                    active[unit][name] += 1
        if rose:
            pending.clear()
        rose = False
        before.update(signals)

    with open(path) as vcd:
        for line in vcd:
            if line.startswith("$enddefinitions"):
                break
        for line in vcd:
            head = line[0]
            if head == "#":
                close_block()
                continue
            if head in "b":
                text, code = line[1:].split()
            elif head in "01xzXZ":
                text, code = head, line[1:].strip()
            else:
                continue
            if code in signals:
                new = value_of(text)
                if code == clock and new and not signals[clock]:
                    rose = True
                signals[code] = new
            if code in tracked:
                unit, mask = tracked[code]
                new = value_of(text)
                old = values.get(code)
                values[code] = new
                if old is not None:
                    changed = bin((old ^ new) & mask).count("1")
                    if changed:
                        pending[unit] += changed
        close_block()
    return toggles, active, cycles


def list_table(lines, header, rows, widths):
    lines += [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += ["     - " + cell for cell in row[1:]]
    lines.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--power", default=POWER)
    parser.add_argument("--out", default="runs/r23_power_phases.rst")
    args = parser.parse_args()

    registers = read_registers(args.power + "/instances.tsv")
    with open(args.vcd) as vcd:
        variables = read_header(vcd)
    tracked, matched, total = track(variables, registers)
    code = lambda name: variables["tof_ranging_tb." + name][0]
    toggles, active, cycles = scan(args.vcd, tracked, code("clk"), code("rst_n"), code("dut.u_capture.state"),
                                   code("dut.u_capture.window_final"))

    columns = PHASES + ["all", "final shot"]
    lines = [
        ".. generated by python3 flow/power_phases.py, do not edit",
        "",
        "Register activity of release 1.3 by unit and phase",
        "==================================================",
        "",
        "Run r23, RTL simulation of the workload at 6.668 ns. A cycle's phase is the",
        "state of u_capture.state in that cycle (IDLE is configuration), and the",
        "final shot is the part of capture with u_capture.window_final set.",
        "",
    ]
    list_table(lines, ["Phase"] + columns, [
        ["cycles"] + [str(cycles[name]) for name in columns],
        ["share"] + ["%.1f%%" % (100.0 * cycles[name] / cycles["all"]) for name in columns],
    ], [26] + [12] * len(columns))

    lines += [
        "Mean toggle rate",
        "----------------",
        "",
        "Register bits that change in a cycle, in percent of the unit's registers",
        "and of the phase's cycles.",
        "",
    ]
    rows = []
    for unit in UNIT_NAMES:
        if not matched.get(unit):
            continue
        rows.append([unit, "%d of %d" % (matched[unit], total[unit])] + [
            "%.2f" % (100.0 * toggles[unit][name] / matched[unit] / cycles[name]) if cycles[name] else ""
            for name in columns])
    list_table(lines, ["Unit", "Registers traced"] + columns, rows, [26, 14] + [11] * len(columns))

    lines += [
        "Cycles with any change",
        "----------------------",
        "",
        "Cycles in which at least one of the unit's registers changes, in percent",
        "of the phase's cycles.",
        "",
    ]
    rows = []
    for unit in UNIT_NAMES:
        if not matched.get(unit):
            continue
        rows.append([unit] + ["%.1f" % (100.0 * active[unit][name] / cycles[name]) if cycles[name] else ""
                              for name in columns])
    list_table(lines, ["Unit"] + columns, rows, [26] + [11] * len(columns))

    with open(args.out, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
