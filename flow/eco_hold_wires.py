# Release 1.2 ECO, routing set-up: a copy of the connected layout in which every net that the change
# left alone holds its wires as fixed shapes, so that the router makes only the changed nets.
# Run by OpenROAD's Python: openroad -python -exit flow/eco_hold_wires.py CONNECTED.def CHANGED_NETS.txt OUT.def
#
# The router moves the wires of neighbouring nets and of the clock trunks when it repairs a region, whatever
# their wire type or dont_touch flag says. A special net's shapes it leaves alone, so each held net becomes
# special here, with every segment and via of its routing copied into special wiring. This copy serves only the
# router: the changed nets' new wiring is spliced back into the connected layout, where the held nets stay as
# they were.
import os
import re
import sys

import odb
from openroad import Design, Tech

connected_def, changed_list, out_def = sys.argv[1:4]
changed = set(open(changed_list).read().split())

# Libraries and layout
tech = Tech()
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
tech.readLef(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
for vt in ("L", "R", "SL"):
    tech.readLef(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
for macro in ("fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64"):
    tech.readLef(os.path.join(lef_dir, f"{macro}.lef"))
design = Design(tech)
design.readDef(connected_def)
block = design.getBlock()

# Patches
# The wire path of a net leaves out its RECT patches (the router's metal for
# minimum area), so they are read from the DEF's NETS section.
patch_pattern = re.compile(r"(?:ROUTED|NEW)\s+(\w+)(?:\s+TAPER)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
text = open(connected_def).read()
nets_section = text[text.index("\nNETS "):text.index("\nEND NETS")]
patches = {}
for entry in nets_section.split("\n    - ")[1:]:
    name = entry.split(None, 1)[0]
    for layer, x, y, x1, y1, x2, y2 in patch_pattern.findall(entry):
        x, y = int(x), int(y)
        patches.setdefault(name, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))

# Held nets
held = segments = vias = rects = 0
missing = set(changed)
for net in block.getNets():
    name = net.getName()
    if name in changed:
        missing.discard(name)
        if net.getWire() is not None:
            sys.exit(f"eco: changed net {name} still has wires")
        continue
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    special_wire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(special_wire, via, item.point.x(), item.point.y(), "NONE")
                vias += 1
            else:
                box = shape.getBox()
                odb.dbSBox_create(special_wire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(),
                                  box.yMax(), "NONE")
                segments += 1
    for layer, x1, y1, x2, y2 in patches.pop(name, []):
        odb.dbSBox_create(special_wire, tech.getDB().getTech().findLayer(layer), x1, y1, x2, y2, "NONE")
        rects += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
unplaced = {name: len(boxes) for name, boxes in patches.items() if name not in changed}
if unplaced:
    sys.exit(f"eco: patches of nets not found in the layout: {unplaced}")
if missing:
    sys.exit(f"eco: changed nets missing from the layout: {' '.join(sorted(missing))}")

print(f"eco: {held} nets held with {segments} segments, {vias} vias and {rects} patches; "
      f"{len(changed)} nets left to route")
odb.write_def(block, out_def)
