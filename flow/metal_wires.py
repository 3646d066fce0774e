import re
import sys

import odb

PATCH = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                   r"\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def read_design(lefs, definition):
    database = odb.dbDatabase.create()
    for path in lefs:
        odb.read_lef(database, path)
    chip = odb.read_def(database.getTech(), definition)
    if chip is None:
        sys.exit(f"ERROR {definition} was not read")
    return database, chip.getBlock()


# The wire iterator leaves out the router's patches (RECT in the DEF), so they
# are read from the DEF itself.
def read_patches(definition):
    text = open(definition).read()
    section = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)
    if section is None:
        sys.exit(f"ERROR {definition} has no NETS section")
    patches = {}
    net_name = None
    for line in section.group(1).splitlines():
        found = re.match(r"\s*- (\S+)", line)
        if found:
            net_name = found.group(1).replace("\\", "")
        if "RECT" in line:
            match = PATCH.search(line)
            if match is None or net_name is None:
                sys.exit(f"ERROR unparsed patch line: {line.strip()}")
            layer, x, y, x1, y1, x2, y2 = match.groups()
            x, y = int(x), int(y)
            patches.setdefault(net_name, []).append(
                (layer, min(x + int(x1), x + int(x2)), min(y + int(y1), y + int(y2)),
                 max(x + int(x1), x + int(x2)), max(y + int(y1), y + int(y2))))
    return patches


# a net's wiring as segments, vias and patches
def wiring(net, patches):
    segments = []
    vias = []
    wire = net.getWire()
    if wire is not None:
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() if item.getTechVia() is not None else item.getVia()
                    vias.append((via, shape.point.getX(), shape.point.getY()))
                else:
                    segments.append((item.getTechLayer().getName(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return segments + patches.get(net.getName().replace("\\", ""), []), vias


# the metal of a net's wiring, as rectangles by layer
def metal(net, patches):
    segments, vias = wiring(net, patches)
    rectangles = list(segments)
    for via, x, y in vias:
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                rectangles.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return rectangles
