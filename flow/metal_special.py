import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_wires import read_design, read_patches, wiring  # noqa: E402

parser = argparse.ArgumentParser(description="hold every routed net but the listed ones as special wiring")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--def", dest="definition", required=True)
parser.add_argument("--nets", required=True, help="nets left to the router, one a line")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

database, block = read_design(arguments.lef, arguments.definition)
tech = database.getTech()
routed = {line.strip() for line in open(arguments.nets) if line.strip()}
for name in routed:
    if block.findNet(name) is None:
        sys.exit(f"ERROR net {name} is not in {arguments.definition}")
patches = read_patches(arguments.definition)

# Each held net's wire becomes special wiring of the same shapes, so that the
# router sees it as fixed metal of that net and never rips it up. The listed
# nets stay regular, with any wiring that they have.
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in routed or net.isSpecial() or net.getWire() is None:
        continue
    segments, vias = wiring(net, patches)
    swire = odb.dbSWire_create(net, "ROUTED")
    for via, x, y in vias:
        odb.dbSBox_create(swire, via, x, y, "NONE")
    for layer, x1, y1, x2, y2 in segments:
        odb.dbSBox_create(swire, tech.findLayer(layer), x1, y1, x2, y2, "NONE")
    shapes += len(segments) + len(vias)
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()
    held += 1

print(f"metal special: {held} nets held as {shapes} special shapes, "
      f"{len(routed)} left to route")
odb.write_def(block, arguments.out)
