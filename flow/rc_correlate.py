import argparse
import csv
import os
import re
from pathlib import Path

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CAPACITANCE_FACTORS = {"slow": 1.12, "fast": 0.88}
UNITS = {"OHM": 1.0, "KOHM": 1e3, "PF": 1e3, "FF": 1.0}


def read_spef(path):
    """Each net's total resistance in ohms and total capacitance in fF."""
    names, nets = {}, {}
    ohms = femtofarads = 1.0
    section = net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*R_UNIT"):
                ohms = float(line.split()[1]) * UNITS[line.split()[2].upper()]
            elif line.startswith("*C_UNIT"):
                femtofarads = float(line.split()[1]) * UNITS[line.split()[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                net = nets[names.get(name, name).replace("\\", "")] = [0.0, float(total) * femtofarads]
                section = None
            elif line.startswith("*RES"):
                section = "resistors"
            elif line.startswith("*"):
                if section == "names" and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                elif section != "names":
                    section = None
            elif section == "resistors" and line.strip():
                net[0] += float(line.split()[3]) * ohms
    return nets


def rule_resistances(rules):
    """Ohms a micron of each layer's narrowest wire in the extraction rules."""
    found = re.findall(r"^Metal (\d+) RESOVER 0\s*\nDIST count \d+ width \S+\s*\n\S+ \S+ \S+ (\S+)",
                       Path(rules).read_text(), re.M)
    return {STACK[int(level) - 1]: 1e3 * float(value) for level, value in found}


def lef_body(lef, layer):
    return re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", Path(lef).read_text(), re.M | re.S)[1]


def lef_wire(lef, layer):
    """Ohms and fF a micron of a minimum-width wire, as the estimator takes a layer that has no set_layer_rc."""
    body = lef_body(lef, layer)
    width = float(re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, re.M)[1])
    square = float(re.search(r"RPERSQ\s+(\S+)", body)[1])
    area = float(re.search(r"CPERSQDIST\s+(\S+)", body)[1])
    edge = float(re.search(r"EDGECAPACITANCE\s+(\S+)", body)[1])
    return square / width, 1e3 * (width * area + 2 * edge)


def lef_cut(lef, layer):
    return float(re.search(r"^\s*RESISTANCE\s+(\S+)\s*;", lef_body(lef, layer), re.M)[1])


def platform_values(path):
    """The platform's layer, cut and wire values in ohms and fF a micron."""
    text = Path(path).read_text()
    layers = {name: (1e3 * float(r), 1e3 * float(c)) for name, r, c in
              re.findall(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", text, re.M)}
    vias = {name: 1e3 * float(r) for name, r in re.findall(r"^set_layer_rc -via (\S+) -resistance (\S+)", text, re.M)}
    wires = {kind: (1e3 * float(r), 1e3 * float(c)) for kind, r, c in
             re.findall(r"^set_wire_rc -(\w+) -resistance (\S+) -capacitance (\S+)", text, re.M)}
    return layers, vias, wires


def least_squares(x, y):
    return np.linalg.lstsq(x, y, rcond=None)[0]


def determination(estimate, y):
    return 1 - ((y - estimate) ** 2).sum() / ((y - y.mean()) ** 2).sum()


def read_slacks(path):
    return {name: float(slack) for name, slack in (line.split() for line in open(path))}


def slack_report(folder):
    extracted = read_slacks(folder / "slack_extracted.txt")
    estimates = [read_slacks(folder / f"slack_{name}.txt") for name in ("setrc", "rc")]
    ranked = sorted(extracted, key=extracted.get)
    columns = " ".join(f"{title:>9s}" for title in ("extracted", "setRC.tcl", "rc.tcl"))
    lines = [f"{'slow setup slack (ns), 20 worst extracted endpoints':56s} {columns}"]
    for name in ranked[:20]:
        values = " ".join(f"{slacks[name]:9.3f}" for slacks in [extracted, *estimates])
        lines.append(f"{name[-56:]:56s} {values}")
    lines.append("")
    values = " ".join(f"{min(slacks.values()):9.3f}" for slacks in [extracted, *estimates])
    lines.append(f"{'worst slack':56s} {values}")
    for count in (20, 100):
        values = " ".join(f"{np.mean([slacks[name] - extracted[name] for name in ranked[:count]]):9.3f}"
                          for slacks in estimates)
        lines.append(f"{f'estimate less extracted, mean of the {count} worst':56s} {'':9s} {values}")
    differences = [np.array([slacks[name] - extracted[name] for name in ranked]) for slacks in estimates]
    for percentile in (10, 50, 90):
        values = " ".join(f"{np.percentile(difference, percentile):9.3f}" for difference in differences)
        lines.append(f"{f'estimate less extracted, percentile {percentile} of all':56s} {'':9s} {values}")
    lines.append(f"{len(ranked)} endpoints")
    return "\n".join(lines)


def rc_tcl(run, table, vias, wires):
    factor = " : ".join(f'$scene eq "{corner}" ? {value}' for corner, value in CAPACITANCE_FACTORS.items())
    lines = [
        f"# fitted by flow/rc_correlate.py to the extraction of {run}, see runs/rc_correlation.rst",
        "# Metal1 carries no routes here and keeps the rules' resistance and the LEF's",
        "# capacitance. Each corner takes the capacitance of its extraction, 12% up",
        "# at slow and 12% down at fast. TopVia2, above the routed layers, keeps the",
        "# LEF's resistance.",
        "foreach scene [sta::scenes] {",
        f"    set factor [expr {{{factor} : 1.0}}]",
        "    foreach {layer resistance capacitance} {",
        *(f"        {layer:9s} {r / 1e3:.5E} {c / 1e3:.5E}" for layer, r, c in table),
        "    } {",
        "        set_layer_rc -corner $scene -layer $layer -resistance $resistance"
        " -capacitance [expr {$capacitance * $factor}]",
        "    }",
        "    foreach {via resistance} {",
        *(f"        {via:9s} {r / 1e3:.5E}" for via, r in vias),
        "    } {",
        "        set_layer_rc -corner $scene -via $via -resistance $resistance",
        "    }",
        *(f"    set_wire_rc -corner $scene -{kind} -resistance {r / 1e3:.5E}"
          f" -capacitance [expr {{{c / 1e3:.5E} * $factor}}]" for kind, (r, c) in wires.items()),
        "}",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Fits the layer, cut and wire RC of flow/rc.tcl to an extraction.")
    parser.add_argument("folder", type=Path, help="the rc_correlation folder that flow/rc_correlate.tcl wrote")
    parser.add_argument("--run", required=True, help="the run whose routed database was used, named in rc.tcl")
    parser.add_argument("--write", type=Path, help="write the fitted rc.tcl here")
    args = parser.parse_args()

    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    rules = rule_resistances(pdk / "libs.tech/librelane/openrcx/IHP_rcx_patterns.rules")
    lef = pdk / "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
    platform_layers, platform_vias, platform_wires = platform_values(
        Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/setRC.tcl")
    platform_layers.setdefault("TopMetal1", lef_wire(lef, "TopMetal1"))

    extracted = read_spef(args.folder / "extracted.spef")
    probes = {name: read_spef(args.folder / f"{name}.spef") for name in LAYERS + VIAS + ["placement"]}
    rows = list(csv.DictReader(open(args.folder / "lengths.csv")))
    names = [row["net"].replace("\\", "") for row in rows]
    clock = np.array([row["type"] == "clock" for row in rows])
    resistance = np.array([extracted[name][0] for name in names])
    capacitance = np.array([extracted[name][1] for name in names])
    lengths = np.column_stack([[probes[layer][name][1] for name in names] for layer in LAYERS])
    cuts = np.column_stack([[probes[via][name][0] for name in names] for via in VIAS])
    steiner = np.array([probes["placement"][name][1] for name in names])
    routed = {kind: np.column_stack([[float(row[f"{kind}_{layer}"]) for row in rows] for layer in LAYERS + VIAS])
              for kind in ("global", "detailed")}

    # Capacitance is fitted to the lengths that the estimator counts, so the
    # Metal2 stubs that it draws from each pin share Metal2's value with the
    # real Metal2 wires.
    layer_capacitance = least_squares(lengths, capacitance)
    detailed_capacitance = least_squares(routed["detailed"][:, :5], capacitance)
    detailed_resistance = least_squares(routed["detailed"], resistance)

    # Wire resistance is the rules' own, which the fit on the detailed routes
    # repeats. Cut resistance is fitted to the estimator's cuts, two Via1 at a
    # pin where the router has one.
    layer_resistance = np.array([rules[layer] for layer in LAYERS])
    via_resistance = least_squares(cuts, resistance - lengths @ layer_resistance)

    platform_resistance = np.array([platform_layers[layer][0] for layer in LAYERS])
    platform_capacitance = np.array([platform_layers[layer][1] for layer in LAYERS])
    platform_cuts = np.array([platform_vias[via] for via in VIAS])
    estimates = {
        "setRC.tcl": (lengths @ platform_resistance + cuts @ platform_cuts, lengths @ platform_capacitance),
        "rc.tcl": (lengths @ layer_resistance + cuts @ via_resistance, lengths @ layer_capacitance),
    }

    wires = {}
    for kind, members in (("signal", ~clock), ("clock", clock)):
        wires[kind] = (least_squares(steiner[members, None], resistance[members])[0],
                       least_squares(steiner[members, None], capacitance[members])[0])

    print(f"{args.run}: {len(names)} nets, {clock.sum()} of them clock nets")
    print()
    print(f"{'layer':10s} {'setRC.tcl':>17s} {'rc.tcl':>17s} {'detailed routes':>17s} {'global/detailed':>16s}")
    print(f"{'':10s} " + " ".join(f"{'ohm/um':>8s} {'fF/um':>8s}" for _ in range(3)) + f" {'length':>16s}")
    for index, layer in enumerate(LAYERS):
        ratio = routed["global"][:, index].sum() / routed["detailed"][:, index].sum()
        print(f"{layer:10s} {platform_resistance[index]:8.4f} {platform_capacitance[index]:8.4f} "
              f"{layer_resistance[index]:8.4f} {layer_capacitance[index]:8.4f} "
              f"{detailed_resistance[index]:8.4f} {detailed_capacitance[index]:8.4f} {ratio:16.3f}")
    print()
    print(f"{'cut':10s} {'setRC.tcl':>9s} {'rc.tcl':>9s} {'detailed':>9s} {'estimator':>10s} {'router':>9s}")
    print(f"{'':10s} {'ohm':>9s} {'ohm':>9s} {'ohm':>9s} {'cuts':>10s} {'cuts':>9s}")
    for index, via in enumerate(VIAS):
        print(f"{via:10s} {platform_cuts[index]:9.2f} {via_resistance[index]:9.2f} "
              f"{detailed_resistance[5 + index]:9.2f} {cuts[:, index].sum():10.0f} "
              f"{routed['detailed'][:, 5 + index].sum():9.0f}")
    print()
    print(f"{'wire':10s} {'setRC.tcl':>17s} {'rc.tcl':>17s}")
    print(f"{'':10s} {'ohm/um':>8s} {'fF/um':>8s} {'ohm/um':>8s} {'fF/um':>8s}")
    for kind in wires:
        print(f"{kind:10s} " + " ".join(f"{value:8.4f}" for value in (*platform_wires[kind], *wires[kind])))
    print()
    print(f"{'nets at global route':32s} {'extracted':>10s} {'setRC.tcl':>10s} {'rc.tcl':>10s}")
    print(f"{'sum of resistance (ohm)':32s} {resistance.sum():10.0f} "
          + " ".join(f"{r.sum():10.0f}" for r, _ in estimates.values()))
    print(f"{'sum of capacitance (fF)':32s} {capacitance.sum():10.0f} "
          + " ".join(f"{c.sum():10.0f}" for _, c in estimates.values()))
    detailed = determination(routed["detailed"] @ detailed_resistance, resistance)
    print(f"{'resistance, determination':32s} {detailed:10.4f} "
          + " ".join(f"{determination(r, resistance):10.3f}" for r, _ in estimates.values()))
    print(f"{'capacitance, determination':32s} {'':10s} "
          + " ".join(f"{determination(c, capacitance):10.3f}" for _, c in estimates.values()))
    if (args.folder / "slack_rc.txt").exists():
        print()
        print(slack_report(args.folder))

    if args.write:
        table = [("Metal1", rules["Metal1"], lef_wire(lef, "Metal1")[1]),
                 *zip(LAYERS, layer_resistance, layer_capacitance)]
        vias = list(zip(VIAS, via_resistance)) + [("TopVia2", lef_cut(lef, "TopVia2"))]
        args.write.write_text(rc_tcl(args.run, table, vias, wires))


if __name__ == "__main__":
    main()
