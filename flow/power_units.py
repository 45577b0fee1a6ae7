import argparse
import collections
import csv
import os
import re

BUILD = "build/grade150"
POWER = BUILD + "/signoff/tof_ranging_150mhz/power"
ACTIVITY = BUILD + "/signoff/tof_ranging_150mhz/activity/activity.tcl"
STDCELL = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

# unit names in table order, with the instance prefixes they own
UNITS = [
    ("sample input", ["u_sample_input."]),
    ("reference banks", [r"g_bank\[\d\]\.u_reference_bank\."]),
    ("target banks", [r"g_bank\[\d\]\.u_target_bank\."]),
    ("capture", ["u_capture."]),
    ("reference peak finder", ["u_reference_peak."]),
    ("target peak finder", ["u_target_peak."]),
    ("read-back", ["u_readback."]),
    ("template", ["u_template."]),
    ("lane 0", [r"g_lane\[0\]\."]),
    ("lane 1", [r"g_lane\[1\]\."]),
    ("lane 2", [r"g_lane\[2\]\."]),
    ("correlation peak", ["u_correlation_peak."]),
    ("interpolator", ["u_interpolator."]),
    ("walk", ["u_walk."]),
    ("result", ["u_result."]),
    ("register port", ["u_cfg_port."]),
    ("register file", ["u_registers."]),
    ("sequencer", ["u_sequencer."]),
    ("reset synchronizers", ["u_rst_sync.", "u_cfg_rst_sync."]),
]
UNIT_NAMES = [name for name, _ in UNITS]
PATTERNS = [(name, re.compile("|".join(p if "\\" in p else re.escape(p) for p in prefixes)))
            for name, prefixes in UNITS]

# output ports and the unit that drives them
PORTS = {"res_": "result", "reg_": "register port"}

CLOCK_FREQUENCY = 1e9 / 6.668


def unit_of(name):
    for unit, pattern in PATTERNS:
        if pattern.match(name):
            return unit
    return None


def read_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


def split_nets(text):
    nets = []
    for token in re.findall(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w\[\]\.]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-Fxz]+", text):
        if "'" in token:
            continue
        nets.append(token.lstrip("\\").replace(" ", ""))
    return nets


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    for statement in body.split(";\n"):
        statement = statement.strip()
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in ("wire", "input", "output", "assign", "endmodule"):
            continue
        cell, name, connections = found.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = split_nets(value)
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def read_power(path):
    power = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    return power


def read_clock_cells(path):
    cells = set()
    for line in open(path):
        if line.startswith("GROUP clock "):
            cells.add(line.split(None, 2)[2].strip())
    return cells


def read_activity(path):
    rates = {}
    for line in open(path):
        found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if found:
            rates[found.group(1).replace("\\", "")] = float(found.group(2))
    return rates


def is_register(cell):
    return cell.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dll", "sg13g2_dlh"))


def is_macro(cell):
    return cell.startswith("RM_")


def build(args):
    outputs = read_outputs([STDCELL, args.power + "/macro0.lib"])
    instances = read_netlist(args.netlist)
    power = read_power(args.power + "/instances.tsv")
    clock_cells = read_clock_cells(args.power + "/clocks.log")

    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[cell]:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))

    return instances, outputs, power, clock_cells, driver, loads


def fanout_cones(instances, outputs, clock_cells, loads):
    # sinks are registers, macros, clock gate enables and output ports
    sink_index = {}
    sink_unit = []

    def sink(key, unit):
        if key not in sink_index:
            sink_index[key] = len(sink_unit)
            sink_unit.append(unit)
        return 1 << sink_index[key]

    cone = {}
    for start, (cell, pins) in instances.items():
        if start in cone or is_register(cell) or is_macro(cell) or start in clock_cells:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in cone and not expanded:
                continue
            cell, pins = instances[name]
            nets = [net for pin, nets in pins.items() if pin in outputs[cell] for net in nets]
            if expanded:
                mask = 0
                for net in nets:
                    for load, pin in loads.get(net, []):
                        load_cell = instances[load][0]
                        if is_register(load_cell) or is_macro(load_cell) or load in clock_cells:
                            unit = unit_of(load)
                            if unit:
                                mask |= sink(load, unit)
                        else:
                            mask |= cone.get(load, 0)
                    for prefix, unit in PORTS.items():
                        if net.startswith(prefix):
                            mask |= sink(net.split("[")[0], unit)
                cone[name] = mask
                continue
            stack.append((name, True))
            for net in nets:
                for load, pin in loads.get(net, []):
                    load_cell = instances[load][0]
                    if load not in cone and not (is_register(load_cell) or is_macro(load_cell)
                                                 or load in clock_cells):
                        stack.append((load, False))

    unit_masks = collections.defaultdict(int)
    for index, unit in enumerate(sink_unit):
        unit_masks[unit] |= 1 << index
    return cone, unit_masks


def majority(mask, unit_masks):
    counts = {unit: bin(mask & unit_mask).count("1") for unit, unit_mask in unit_masks.items()}
    best = max(UNIT_NAMES, key=lambda unit: counts.get(unit, 0))
    total = sum(counts.values())
    return (best, counts[best] / total) if total and counts.get(best) else (None, 0.0)


def clock_sinks(instances, outputs, clock_cells, loads):
    # flops and macro clock pins below each clock cell, counted by unit
    below = {}

    def visit(name):
        if name in below:
            return below[name]
        below[name] = collections.Counter()
        counts = collections.Counter()
        cell, pins = instances[name]
        for pin, nets in pins.items():
            if pin not in outputs[cell]:
                continue
            for net in nets:
                for load, load_pin in loads.get(net, []):
                    if load in clock_cells:
                        counts.update(visit(load))
                    elif is_register(instances[load][0]) or is_macro(instances[load][0]):
                        counts[unit_of(load) or "scan lockups"] += 1
        below[name] = counts
        return counts

    for name in clock_cells:
        visit(name)
    return below


def leaf_buffers(instances, outputs, clock_cells, loads):
    leaves = set()
    for name in clock_cells:
        cell, pins = instances[name]
        if cell.startswith("sg13g2_slgcp"):
            continue
        for pin, nets in pins.items():
            if pin in outputs[cell] and any(is_register(instances[load][0]) or is_macro(instances[load][0])
                                            for net in nets for load, _ in loads.get(net, [])):
                leaves.add(name)
    return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=BUILD + "/final.v")
    parser.add_argument("--power", default=POWER)
    parser.add_argument("--activity", default=ACTIVITY)
    parser.add_argument("--out", default="runs/r23_power_units.rst")
    parser.add_argument("--release", default="1.3")
    parser.add_argument("--run", default="r23 from run r21's sign-off power")
    args = parser.parse_args()

    instances, outputs, power, clock_cells, driver, loads = build(args)
    cone, unit_masks = fanout_cones(instances, outputs, clock_cells, loads)
    below = clock_sinks(instances, outputs, clock_cells, loads)
    leaves = leaf_buffers(instances, outputs, clock_cells, loads)
    rates = read_activity(args.activity)

    kinds = ["SRAM", "clock network", "registers", "combinational"]
    table = collections.defaultdict(lambda: collections.Counter())
    clock_split = collections.defaultdict(lambda: collections.Counter())
    register_count = collections.Counter()
    mixed = collections.Counter()
    unplaced = collections.Counter()

    for name, (cell, internal, switching, leakage, total) in power.items():
        if is_macro(cell):
            table[unit_of(name)]["SRAM"] += total
            continue

        if name in clock_cells:
            table["clock network"]["clock network"] += total
            part = "gates" if cell.startswith("sg13g2_slgcp") else "leaf buffers" if name in leaves else "upper tree"
            counts = below[name]
            for unit, count in counts.items():
                clock_split[unit][part] += total * count / sum(counts.values())
            continue

        unit = unit_of(name)
        if unit is None and name in cone:
            unit, share = majority(cone[name], unit_masks)
            if unit and share < 1.0:
                mixed["cells"] += 1
                mixed["power"] += total
        if is_register(cell):
            kind = "registers"
            register_count[unit or "unattributed"] += 1
        else:
            kind = "combinational"
        if unit is None:
            unplaced[cell.split("_")[1] if "_" in cell else cell] += total
            unit = "unattributed"
        table[unit][kind] += total

    figures = flop_figures(instances, power, clock_cells, leaves, below, rates)
    write_table(args.out, table, clock_split, register_count, mixed, unplaced, figures, kinds, args.release, args.run)


def flop_figures(instances, power, clock_cells, leaves, below, rates):
    full = 2 * CLOCK_FREQUENCY
    idle, points = [], []
    for name, (cell, pins) in instances.items():
        if cell != "sg13g2_sdfrbpq_1":
            continue
        if rates.get(name + ".CLK", 0) < 0.99 * full:
            continue
        toggles = rates.get(name + ".Q", 0) / CLOCK_FREQUENCY
        total = power[name][4]
        if toggles == 0:
            idle.append(total)
        points.append((toggles, total))

    # least squares over the free-running flops
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / sum((x - mean_x) ** 2 for x, _ in points)
    intercept = mean_y - slope * mean_x

    leaf_power = sum(power[name][4] for name in leaves)
    leaf_flops = sum(sum(below[name].values()) for name in leaves)
    tree_power = sum(power[name][4] for name in clock_cells)
    tree_flops = sum(count for name in clock_cells if name in leaves for count in below[name].values())
    ungated_leaves = [name for name in leaves if rates.get(name + ".X", 0) >= 0.99 * full]
    ungated_power = sum(power[name][4] for name in ungated_leaves)
    ungated_flops = sum(sum(below[name].values()) for name in ungated_leaves)
    return {
        "idle": (sum(idle) / len(idle), len(idle)),
        "fit": (intercept, slope, count, mean_x),
        "leaf": (ungated_power / ungated_flops, ungated_flops, leaf_power / leaf_flops),
        "tree": (tree_power / tree_flops, tree_flops),
    }


def milliwatt(value):
    return "%.2f" % (value * 1e3)


def list_table(lines, header, rows, widths):
    lines += [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += ["     - " + cell for cell in row[1:]]
    lines.append("")


def write_table(path, table, clock_split, register_count, mixed, unplaced, figures, kinds, release, run):
    grand = sum(sum(row.values()) for row in table.values())
    title = f"Power of release {release} by unit and kind"
    lines = [
        ".. generated by python3 flow/power_units.py, do not edit",
        "",
        title,
        "=" * len(title),
        "",
        f"Run {run} (instances.tsv, typical corner, the",
        "workload's gate-level activity). Figures in mW.",
        "",
    ]
    rows = []
    order = UNIT_NAMES + ["unattributed", "clock network"]
    for unit in order:
        row = table.get(unit)
        if not row:
            continue
        rows.append([unit, str(register_count.get(unit, 0))] + [milliwatt(row[kind]) for kind in kinds]
                    + [milliwatt(sum(row.values()))])
    totals = collections.Counter()
    for row in table.values():
        totals.update(row)
    rows.append(["total", str(sum(register_count.values()))] + [milliwatt(totals[kind]) for kind in kinds]
                + [milliwatt(grand)])
    list_table(lines, ["Unit", "Registers", "SRAM", "Clock network", "Registers", "Combinational", "Total"], rows,
               [26, 12, 12, 12, 12, 14, 12])

    lines += [
        "Combinational cells with a mixed fan-out cone: %d, %s mW." % (mixed["cells"], milliwatt(mixed["power"])),
        "",
        "Clock network by the unit of the registers below it",
        "---------------------------------------------------",
        "",
        "Each clock buffer and gate is split in proportion to the flops, latches and",
        "macro clock pins below it. Figures in mW.",
        "",
    ]
    rows = []
    parts = ["leaf buffers", "gates", "upper tree"]
    for unit in UNIT_NAMES + ["scan lockups"]:
        split = clock_split.get(unit)
        if not split:
            continue
        own = sum(table[unit].values())
        rows.append([unit] + [milliwatt(split[part]) for part in parts] + [milliwatt(sum(split.values())),
                                                                           milliwatt(own + sum(split.values()))])
    totals = collections.Counter()
    for split in clock_split.values():
        totals.update(split)
    rows.append(["total"] + [milliwatt(totals[part]) for part in parts] + [milliwatt(sum(totals.values())), ""])
    list_table(lines, ["Unit", "Leaf buffers", "Gates", "Upper tree", "Clock share", "Unit with its share"],
               rows, [26, 14, 12, 14, 14, 20])

    idle, idle_count = figures["idle"]
    intercept, slope, count, mean_toggles = figures["fit"]
    leaf, leaf_flops, leaf_all = figures["leaf"]
    tree, tree_flops = figures["tree"]
    lines += [
        "Figures per flop",
        "----------------",
        "",
    ]
    list_table(lines, ["Figure", "Value", "From"], [
        ["free-running flop whose Q never toggles", "%.2f uW" % (idle * 1e6),
         "%d sg13g2_sdfrbpq_1 on ungated clock" % idle_count],
        ["flop power against Q toggles per cycle", "%.2f uW + %.2f uW per toggle per cycle" % (
            intercept * 1e6, slope * 1e6), "fit over %d ungated flops, mean %.3f toggles per cycle" % (
            count, mean_toggles)],
        ["leaf buffer share per flop, ungated leaves", "%.2f uW" % (leaf * 1e6),
         "%d flops below ungated leaves" % leaf_flops],
        ["leaf buffer share per flop, all leaves", "%.2f uW" % (leaf_all * 1e6), "gated leaves included"],
        ["whole clock network per clock sink", "%.2f uW" % (tree * 1e6), "%d sinks" % tree_flops],
    ], [40, 30, 30])
    if unplaced:
        lines += ["Unattributed cells by type, mW: " + ", ".join(
            "%s %s" % (kind, milliwatt(value)) for kind, value in sorted(unplaced.items(), key=lambda item: -item[1])
            if value > 1e-6) + ".", ""]

    with open(path, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
