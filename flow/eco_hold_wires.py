# The detailed router reroutes every net near a fix that it makes, so the
# ECO's nets are routed in a copy of the layout in which the other nets'
# wires are routing obstructions and the nets themselves are gone.
import os
import re
import sys

import odb

build = os.environ["BUILD"] + "/eco"
db = odb.dbDatabase.create()
db = odb.read_db(db, build + "/eco_placed.odb")
block = db.getChip().getBlock()
tech = db.getTech()

with open(build + "/eco_nets.txt") as listed:
    routed = {line.strip() for line in listed if line.strip()}

# wire shapes
# The path iterator gives segments and vias. The patches (RECT) are read
# from the DEF of the same layout, since the decoder does not hand them to
# Python.
def path_boxes(wire):
    boxes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    boxes.append((box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            else:
                boxes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return boxes

patch = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
patches = {}
with open(build + "/eco_placed.def") as layout:
    text = layout.read()
nets_section = text[text.index("\nNETS "):text.index("\nEND NETS")]
for entry in re.split(r"\n\s*- ", nets_section)[1:]:
    name = entry.split()[0]
    for layer, x, y, x1, y1, x2, y2 in patch.findall(entry):
        x, y = int(x), int(y)
        patches.setdefault(name, []).append((tech.findLayer(layer), x + int(x1), y + int(y1), x + int(x2), y + int(y2)))

# nets over the new cells' pins
# A wire on Metal1 or Metal2 across a signal pin of a new cell blocks the
# via down to it. Such a net is routed again with the ECO's nets and counts
# among them.
with open(build + "/reports/eco/cells.rpt") as listed:
    added = {line.split()[0] for line in listed if line.strip()}
grid = 20000
pins = {}
for inst in block.getInsts():
    if inst.getName().replace("\\", "") in added:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            area = iterm.getBBox()
            area = (area.xMin(), area.yMin(), area.xMax(), area.yMax())
            for gx in range(area[0] // grid, area[2] // grid + 1):
                for gy in range(area[1] // grid, area[3] // grid + 1):
                    pins.setdefault((gx, gy), []).append(area)
near_layers = {"Metal1", "Via1", "Metal2"}


def over_new_pin(x1, y1, x2, y2):
    for gx in range(x1 // grid, x2 // grid + 1):
        for gy in range(y1 // grid, y2 // grid + 1):
            for ax1, ay1, ax2, ay2 in pins.get((gx, gy), []):
                if x1 < ax2 and ax1 < x2 and y1 < ay2 and ay1 < y2:
                    return True
    return False


held = 0
shapes = 0
displaced = []
for net in list(block.getNets()):
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    if net.getName().replace("\\", "") in routed:
        continue
    wire = net.getWire()
    boxes = []
    if wire is not None:
        boxes = path_boxes(wire) + patches.get(net.getName(), [])
    if any(layer.getName() in near_layers and over_new_pin(x1, y1, x2, y2) for layer, x1, y1, x2, y2 in boxes):
        odb.dbWire_destroy(wire)
        displaced.append(net.getName().replace("\\", ""))
        continue
    for layer, x1, y1, x2, y2 in boxes:
        if layer is None:
            sys.exit("eco: a wire shape of %s has no layer" % net.getName())
        odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
        shapes += 1
    odb.dbNet_destroy(net)
    held += 1

with open(build + "/reports/eco/displaced.rpt", "w") as out:
    for name in sorted(displaced):
        out.write(name + "\n")

if not patches:
    sys.exit("eco: no patch (RECT) read from %s/eco_placed.def" % build)
missing = routed - {net.getName().replace("\\", "") for net in block.getNets()}
if missing:
    sys.exit("eco: listed nets missing from the layout: %s" % sorted(missing)[:10])
odb.write_db(db, build + "/eco_held.odb")
print("eco: %d nets held as %d obstruction shapes, %d nets to route, of which %d displaced by new cells"
      % (held, shapes, len(routed) + len(displaced), len(displaced)))
