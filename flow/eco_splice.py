# The ECO's nets, routed around the held wires, go back into the layout
# that holds every other net's wires unchanged.
import re
import sys

placed_path, routed_path, out_path = sys.argv[1:4]


def section(text, name):
    start = text.index("\n%s " % name) + 1
    end = text.index("\nEND %s" % name) + 1
    return start, end


def entries(body):
    # each entry starts on a line whose first word is '-'
    found = {}
    order = []
    current = None
    for line in body.splitlines(keepends=True)[1:]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            order.append(current)
            found[current] = line
        elif current is not None:
            found[current] += line
    return order, found


with open(placed_path) as placed_file:
    placed = placed_file.read()
with open(routed_path) as routed_file:
    routed = routed_file.read()

start, end = section(routed, "NETS")
_, routed_nets = entries(routed[start:end])
start, end = section(placed, "NETS")
order, placed_nets = entries(placed[start:end])
missing = set(routed_nets) - set(placed_nets)
if missing:
    sys.exit("eco splice: routed nets not in the placed layout: %s" % sorted(missing)[:10])
for name in routed_nets:
    placed_nets[name] = routed_nets[name]
nets = "NETS %d ;\n" % len(order) + "".join(placed_nets[name] for name in order)
placed = placed[:start] + nets + placed[end:]

# antenna diodes that the routing session added
start, end = section(routed, "COMPONENTS")
_, routed_cells = entries(routed[start:end])
start, end = section(placed, "COMPONENTS")
order, placed_cells = entries(placed[start:end])
added = [name for name in routed_cells if name not in placed_cells]
for name in added:
    if "sg13g2_antennanp" not in routed_cells[name]:
        sys.exit("eco splice: the routing session added %s, which is no diode" % name)
    order.append(name)
    placed_cells[name] = routed_cells[name]
cells = "COMPONENTS %d ;\n" % len(order) + "".join(placed_cells[name] for name in order)
placed = placed[:start] + cells + placed[end:]

with open(out_path, "w") as out:
    out.write(placed)
print("eco splice: %d nets routed, %d diodes added" % (len(routed_nets), len(added)))
