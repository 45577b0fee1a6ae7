import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: python3 flow/integration_tables.py BUILD OUTPUT POWER")
build, output, power = sys.argv[1:4]
views = Path(build) / "views"
corners = [
    ("slow_1p08V_125C", "Slow corner"),
    ("typ_1p20V_25C", "Typical corner"),
    ("fast_1p32V_m40C", "Fast corner"),
]


class Error(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Error(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Error(f"{where}: '{text}' is not a number")


# LEF abstract
def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    for count, line in enumerate(read(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        where = f"{path}:{count}"
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = True
        elif not in_macro:
            continue
        elif pin is None:
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (number(words[1], where), number(words[3], where))
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "shapes": []}
                layer = None
            elif words[0] == "OBS":
                in_macro = False
        elif words[0] == "END" and words[1:] == [pin["name"]]:
            pins[pin["name"]] = pin
            pin = None
        elif words[0] in ("DIRECTION", "USE") and len(words) == 2:
            pin[words[0].lower()] = words[1]
        elif words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 5 and layer is not None:
            pin["shapes"].append((layer, *(number(word, where) for word in words[1:])))
        elif words[0] in ("PORT", "END", "SHAPE") or words[0].startswith("ANTENNA"):
            continue
        else:
            raise Error(f"{where}: unread line in pin {pin['name']}: {line.strip()}")
    if size is None or not pins:
        raise Error(f"{path}: no macro size or no pin")
    return size, pins


# Liberty view
token_pattern = re.compile(r'/\*.*?\*/|\\\n|(\n)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+)|[ \t\r]+', re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = token_pattern.match(text, position)
        if match is None:
            raise Error(f"{path}: unread text at offset {position}")
        newline, string, mark, word = match.groups()
        if newline:
            tokens.append("\n")
        elif string:
            tokens.append(("string", string[1:-1]))
        elif mark or word:
            tokens.append(mark or word)
        position = match.end()
    return tokens


def liberty_group(tokens, position, path):
    group = {"attributes": {}, "complex": {}, "groups": []}
    while True:
        while position < len(tokens) and tokens[position] == "\n":
            position += 1
        if position == len(tokens):
            raise Error(f"{path}: a group is not closed")
        name = tokens[position]
        if name == "}":
            return group, position + 1
        if not isinstance(name, str) or name in "(){}:;,":
            raise Error(f"{path}: unexpected {name!r} where an attribute or group starts")
        position += 1
        # write_timing_model leaves the semicolon off the cell's area, so a line
        # end also closes a simple attribute.
        if tokens[position] == ":":
            value = []
            position += 1
            while tokens[position] not in (";", "\n", "}"):
                value.append(tokens[position])
                position += 1
            if tokens[position] != "}":
                position += 1
            if len(value) != 1:
                raise Error(f"{path}: attribute {name} has {len(value)} values")
            value = value[0]
            group["attributes"][name] = value[1] if isinstance(value, tuple) else value
        elif tokens[position] == "(":
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] not in (",", "\n"):
                    token = tokens[position]
                    arguments.append(token[1] if isinstance(token, tuple) else token)
                position += 1
            position += 1
            while position < len(tokens) and tokens[position] == "\n":
                position += 1
            if tokens[position] == "{":
                child, position = liberty_group(tokens, position + 1, path)
                child["kind"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                if tokens[position] == ";":
                    position += 1
                group["complex"][name] = arguments
        else:
            raise Error(f"{path}: attribute or group {name} is not followed by ':' or '('")


def read_liberty(path):
    tokens = liberty_tokens(read(path), path)
    if tokens[:2] != ["library", "("]:
        raise Error(f"{path}: does not open with a library group")
    position = tokens.index("{") + 1
    library, position = liberty_group(tokens, position, path)
    if any(token != "\n" for token in tokens[position:]):
        raise Error(f"{path}: text after the library group")
    return library


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def table_value(table, templates, load, where):
    values = table["complex"].get("values")
    if values is None:
        raise Error(f"{where}: table without values")
    rows = [[number(word, where) for word in row.split(",")] for row in values]
    template = table["arguments"][0]
    if template == "scalar":
        if len(rows) != 1 or len(rows[0]) != 1:
            raise Error(f"{where}: scalar table with several values")
        return rows[0][0]
    if template not in templates:
        raise Error(f"{where}: unknown table template {template}")
    variables = templates[template]["attributes"]
    if variables.get("variable_1") != "total_output_net_capacitance" or "variable_2" in variables:
        raise Error(f"{where}: table template {template} is not indexed by output load alone")
    index = table["complex"].get("index_1") or templates[template]["complex"].get("index_1")
    loads = [number(word, where) for word in index[0].split(",")]
    delays = rows[0]
    if len(rows) != 1 or len(delays) != len(loads):
        raise Error(f"{where}: table and index differ in size")
    if not loads[0] <= load <= loads[-1]:
        raise Error(f"{where}: load {load} pF lies outside the table")
    for low in range(len(loads) - 1):
        if loads[low] <= load <= loads[low + 1]:
            share = (load - loads[low]) / (loads[low + 1] - loads[low])
            return delays[low] + share * (delays[low + 1] - delays[low])


def rise_and_fall(tables, kinds, where):
    found = [tables[kind] for kind in kinds if kind in tables]
    if not found:
        raise Error(f"{where}: no {' or '.join(kinds)} table")
    return found


def port_timing(path, load):
    library = read_liberty(path)
    units = library["attributes"]
    if units.get("time_unit") != "1ns" or library["complex"].get("capacitive_load_unit") != ["1", "pF"]:
        raise Error(f"{path}: units are not ns and pF")
    templates = {group["arguments"][0]: group for group in children(library, "lu_table_template")}
    cells = [cell for cell in children(library, "cell") if cell["arguments"] == ["tof_ranging"]]
    if len(cells) != 1:
        raise Error(f"{path}: no cell tof_ranging")
    pins = children(cells[0], "pin")
    for bus in children(cells[0], "bus"):
        pins += children(bus, "pin")

    inputs = {}
    outputs = {}
    insertion = {}
    untimed = []
    for pin in pins:
        name = pin["arguments"][0]
        direction = pin["attributes"].get("direction")
        arcs = children(pin, "timing")
        if not arcs:
            if direction == "input" and name not in ("VDD", "VSS"):
                untimed.append(name)
            elif direction == "output":
                raise Error(f"{path}: output {name} has no timing arc")
            continue
        for arc in arcs:
            kind = arc["attributes"].get("timing_type")
            clock = arc["attributes"].get("related_pin")
            where = f"{path}: pin {name}, {kind}"
            tables = {table["kind"]: table_value(table, templates, load, where) for table in arc["groups"]}
            if kind in ("setup_rising", "hold_rising") and direction == "input":
                side = kind.split("_")[0]
                worst = max(rise_and_fall(tables, ("rise_constraint", "fall_constraint"), where))
                entry = inputs.setdefault((name, clock), {})
                entry[side] = max(worst, entry.get(side, worst))
            elif kind == "rising_edge" and direction == "output":
                delays = rise_and_fall(tables, ("cell_rise", "cell_fall"), where)
                entry = outputs.setdefault((name, clock), {"min": min(delays), "max": max(delays)})
                entry["min"] = min(entry["min"], *delays)
                entry["max"] = max(entry["max"], *delays)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path") and pin["attributes"].get("clock") == "true":
                side = kind[:3]
                pick = min if side == "min" else max
                insertion.setdefault(name, {})[side] = pick(rise_and_fall(tables, ("cell_rise", "cell_fall"), where))
            else:
                raise Error(f"{where}: unexpected timing arc")
    voltage = number(units.get("nom_voltage", ""), path)
    temperature = number(units.get("nom_temperature", ""), path)
    return {"inputs": inputs, "outputs": outputs, "insertion": insertion, "untimed": sorted(untimed),
            "voltage": voltage, "temperature": temperature}


# hand-off SDC of the functional mode
def read_sdc(path):
    clocks = []
    references = {}
    loads = []
    for count, line in enumerate(read(path).splitlines(), 1):
        where = f"{path}:{count}"
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if "$" in line or line.startswith("source"):
            raise Error(f"{where}: the view is not resolved: {line}")
        command = line.split()[0]
        if command == "create_clock":
            match = re.search(r"-name (\S+) -period (\S+)", line)
            if match is None:
                raise Error(f"{where}: unread clock: {line}")
            clocks.append((match[1], number(match[2], where)))
        elif command == "set_load":
            match = re.fullmatch(r"set_load (\S+) \[all_outputs\]", line)
            if match is None:
                raise Error(f"{where}: unread load: {line}")
            loads.append(number(match[1], where))
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.search(r"-clock (\S+) -reference_pin \[get_pins \{(.+?)\}\]", line)
            if match is None:
                raise Error(f"{where}: port delay without a reference pin: {line}")
            references.setdefault(match[1], set()).add(match[2].replace("\\", ""))
    if len(loads) != 1 or not clocks or not references:
        raise Error(f"{path}: needs one set_load on all outputs, clocks and port delays")
    for clock, pins in references.items():
        if len(pins) != 1:
            raise Error(f"{path}: clock {clock} has port delays from {len(pins)} reference pins")
    return clocks, {clock: pins.pop() for clock, pins in references.items()}, loads[0]


# names and ranges
def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def bit_ranges(names):
    bases = {}
    for name in names:
        base, bit = split_name(name)
        bases.setdefault(base, []).append(bit)
    parts = []
    for base, bits in bases.items():
        if None in bits:
            parts.append(base)
            continue
        bits.sort()
        start = bits[0]
        for previous, bit in zip(bits, bits[1:] + [None]):
            if bit != previous + 1:
                parts.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
                start = bit
    return ", ".join(f"``{part}``" for part in parts)


def port_groups(entries):
    groups = {}
    for (name, clock), values in entries.items():
        groups.setdefault((split_name(name)[0], clock), []).append((name, values))
    return groups


def ns(value):
    return "none" if value is None else f"{value:.3f}"


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def heading(text):
    return [text, "~" * len(text), ""]


def pin_map(size, lef_pins, problems):
    width, height = size
    edge_pins = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in lef_pins.items():
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            problems.append(f"signal pin {name} has {len(pin['shapes'])} shapes")
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        sides = {"west": x0 == 0, "east": x1 == width, "south": y0 == 0, "north": y1 == height}
        touches = [edge for edge, test in sides.items() if test]
        if len(touches) != 1:
            problems.append(f"pin {name} lies on {len(touches)} edges")
            continue
        edge_pins[touches[0]].append((name, layer, (x0 + x1) / 2, (y0 + y1) / 2))

    text = []
    for edge, pins in edge_pins.items():
        if not pins:
            continue
        along = 3 if edge in ("west", "east") else 2
        pins.sort(key=lambda pin: pin[along])

        # runs of bits in order at an even pitch
        runs = []
        for pin in pins:
            base, bit = split_name(pin[0])
            run = runs[-1] if runs else None
            if run and bit is not None and run["base"] == base and run["layer"] == pin[1]:
                step = bit - run["bits"][-1]
                pitch = pin[along] - run["pins"][-1][along]
                if abs(step) == 1 and run.get("step", step) == step and abs(run.get("pitch", pitch) - pitch) < 0.0005:
                    run.update(step=step, pitch=pitch)
                    run["bits"].append(bit)
                    run["pins"].append(pin)
                    continue
            runs.append({"base": base, "layer": pin[1], "bits": [bit], "pins": [pin]})

        rows = []
        for run in runs:
            first, last = run["pins"][0], run["pins"][-1]
            if len(run["pins"]) < 3:
                rows += [[f"``{pin[0]}``", pin[1], f"{pin[2]:.2f}", f"{pin[3]:.2f}"] for pin in run["pins"]]
                continue
            spread = f"{first[along]:.2f} to {last[along]:.2f}, every {abs(run['pitch']):.2f}"
            x, y = (f"{first[2]:.2f}", spread) if along == 3 else (spread, f"{first[3]:.2f}")
            rows.append([f"``{first[0]}`` to ``{last[0]}``", first[1], x, y])
        order = "south to north" if along == 3 else "west to east"
        text += heading(f"{edge.capitalize()} edge")
        text += [f"{len(pins)} pins, from {order}.", ""]
        text += list_table(["Pins", "Layer", "x (um)", "y (um)"], rows, [40, 14, 23, 23])
    return text, sum(len(pins) for pins in edge_pins.values())


def timing_tables(clocks, references, load, timing, problems):
    clock_order = [name for name, _ in clocks]
    text = heading("Reference pins")
    rows = [[f"``{name}``", f"{period:.{2 if round(period, 2) == period else 3}f}", f"``{references[name]}``"]
            for name, period in clocks if name in references]
    text += list_table(["Clock", "Period (ns)", "Reference pin of the port delays"], rows, [15, 15, 70])

    def ordered(entries):
        groups = port_groups(entries)
        return sorted(groups.items(), key=lambda item: (clock_order.index(item[0][1]), item[0][0]))

    first_corner = corners[0][0]
    first = timing[first_corner]
    for corner, title in corners:
        view = timing[corner]
        if set(port_groups(view["inputs"])) != set(port_groups(first["inputs"])) or view["untimed"] != first["untimed"]:
            problems.append(f"the {corner} view has other input arcs than the {first_corner} view")
        if set(port_groups(view["outputs"])) != set(port_groups(first["outputs"])):
            problems.append(f"the {corner} view has other output arcs than the {first_corner} view")
        text += heading(f"{title}, {view['voltage']:.2f} V, {view['temperature']:.0f} C")

        rows = []
        for (base, clock), members in ordered(view["inputs"]):
            setup = max((values["setup"] for _, values in members if "setup" in values), default=None)
            hold = max((values["hold"] for _, values in members if "hold" in values), default=None)
            rows.append([bit_ranges(name for name, _ in members), f"``{clock}``", ns(setup), ns(hold)])
        text += list_table(["Inputs", "Clock", "Setup (ns)", "Hold (ns)"], rows, [52, 16, 16, 16])

        rows = []
        for (base, clock), members in ordered(view["outputs"]):
            earliest = min(values["min"] for _, values in members)
            latest = max(values["max"] for _, values in members)
            rows.append([bit_ranges(name for name, _ in members), f"``{clock}``", ns(earliest), ns(latest)])
        header = ["Outputs", "Clock", "Clock to output, min (ns)", "Clock to output, max (ns)"]
        text += list_table(header, rows, [46, 14, 20, 20])

        rows = []
        for clock in clock_order:
            sides = view["insertion"].get(clock, {})
            if set(sides) != {"min", "max"}:
                problems.append(f"the {corner} view gives no clock insertion of {clock}")
                continue
            rows.append([f"``{clock}``", ns(sides["min"]), ns(sides["max"])])
        text += list_table(["Clock", "Insertion, min (ns)", "Insertion, max (ns)"], rows, [30, 35, 35])

    text += [f"Clock to output is taken at the load of the functional constraints, {load * 1000:.0f} fF."]
    if first["untimed"]:
        text[-1] += f" The inputs without an arc in the views are {bit_ranges(first['untimed'])}."
    return text + [""]


def supply_straps(lef_pins, sources, problems):
    straps = []
    for pin in lef_pins.values():
        if pin.get("use") not in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if x1 - x0 >= y1 - y0:
                problems.append(f"{pin['name']} has a shape on {layer} that is not a vertical strap")
            straps.append((pin["name"], layer, x0, y0, x1, y1))
    straps.sort(key=lambda strap: (strap[2], strap[3]))
    if not straps:
        problems.append("the LEF has no supply strap")

    # feed points of the IR analysis
    fed = []
    for net, points in sources.items():
        for layer, x, y in points:
            landing = [strap for strap in straps
                       if strap[:2] == (net, layer) and strap[2] <= x <= strap[4] and strap[3] <= y <= strap[5]]
            if len(landing) != 1:
                problems.append(f"the feed point of {net} at ({x}, {y}) on {layer} "
                                f"lies on {len(landing)} straps of the LEF")
                continue
            fed.append((landing[0], y))

    rows = []
    for strap in straps:
        net, layer, x0, y0, x1, y1 = strap
        points = ", ".join(f"{y:.2f}" for landing, y in sorted(fed) if landing == strap)
        rows.append([net, layer, f"{(x0 + x1) / 2:.2f}", f"{x1 - x0:.2f}", f"{y0:.2f}", f"{y1:.2f}", points or "none"])
    header = ["Net", "Layer", "Centre x (um)", "Width (um)", "Bottom y (um)", "Top y (um)", "Feed point y (um)"]
    return list_table(header, rows, [8, 14, 16, 14, 16, 16, 16]), len(straps)


def scan_chains(scan, problems):
    rows = []
    for chain in scan["chains"]:
        if chain["length"] != len(chain["flops"]):
            problems.append(f"scan chain {chain['index']} gives a length of {chain['length']} "
                            f"and names {len(chain['flops'])} flops")
        rows.append([str(chain["index"]), f"``{chain['scan_in']}``", f"``{chain['scan_out']}``",
                     f"``{chain['clock']}``", f"{chain['length']:,}", str(len(chain["lockup_latches"]))])
    if not rows:
        problems.append("the scan description lists no chain")
        return []
    header = ["Chain", "Scan in", "Scan out", "Clock", "Flops", "Lockup latches"]
    text = list_table(header, rows, [10, 18, 18, 18, 18, 18])
    longest = max(chain["length"] for chain in scan["chains"])
    return text + [f"A full load or unload takes {longest:,} shift cycles, the length of the longest chain.", ""]


problems = []
try:
    size, lef_pins = read_lef(views / "tof_ranging.lef")
    clocks, references, load = read_sdc(views / "tof_ranging_func.sdc")
    timing = {corner: port_timing(views / f"tof_ranging_{corner}.lib", load) for corner, _ in corners}
    with open(views / "tof_ranging_scan.json", "rb") as handle:
        scan = json.load(handle)
    with open(power, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]

    pins, pin_count = pin_map(size, lef_pins, problems)
    ports = timing_tables(clocks, references, load, timing, problems)
    straps, strap_count = supply_straps(lef_pins, sources, problems)
    chains = scan_chains(scan, problems)
except KeyError as error:
    sys.exit(f"integration tables: a view or the sign-off configuration lacks {error}")
except (OSError, ValueError, TypeError, Error) as error:
    sys.exit(f"integration tables: {error}")
if problems:
    for problem in problems:
        print(f"integration tables: {problem}")
    sys.exit(1)

lef_hash = hashlib.sha256((views / "tof_ranging.lef").read_bytes()).hexdigest()[:12]
text = [f".. Generated by flow/integration_tables.py from the hand-off views (tof_ranging.lef sha256 {lef_hash}).", ""]
text += [".. begin pin map", ""] + pins + [".. end pin map", ""]
text += [".. begin port timing", ""] + ports + [".. end port timing", ""]
text += [".. begin supply straps", ""] + straps + [".. end supply straps", ""]
text += [".. begin scan chains", ""] + chains + [".. end scan chains"]
Path(output).write_text("\n".join(text) + "\n")
print(f"integration tables: {pin_count} pins, {strap_count} supply shapes, {len(scan['chains'])} scan chains, "
      f"written to {output}")
