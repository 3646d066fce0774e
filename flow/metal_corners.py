import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_wires import read_design, read_patches, metal  # noqa: E402

# corner-to-corner spacing of the kit's technology LEF (LEF58_CORNERSPACING)
# and the ordinary spacing, in nm, by layer
RULES = {"M2": (20, 18), "M3": (20, 18), "M4": (40, 24), "M5": (40, 24), "M6": (40, 32)}
BUCKET = 1000

parser = argparse.ArgumentParser(description="corners of the changed nets' metal too near held metal")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--def", dest="definition", required=True)
parser.add_argument("--nets", required=True, help="the nets that the router was free to move")
parser.add_argument("--released", required=True, help="held nets to release, a list to extend")
arguments = parser.parse_args()

database, block = read_design(arguments.lef, arguments.definition)
changed = {line.strip() for line in open(arguments.nets) if line.strip()}
patches = read_patches(arguments.definition)

held = {}
shapes_of = {}
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    for layer, x1, y1, x2, y2 in metal(net, patches):
        if layer in RULES:
            shapes_of.setdefault((net.getName(), layer), []).append((x1, y1, x2, y2))
            for bx in range(x1 // BUCKET - 1, x2 // BUCKET + 2):
                for by in range(y1 // BUCKET - 1, y2 // BUCKET + 2):
                    held.setdefault((layer, bx, by), []).append((net.getName(), x1, y1, x2, y2))


def inside(rectangles, x, y):
    return any(x1 < x < x2 and y1 < y < y2 for x1, y1, x2, y2 in rectangles)


# A rectangle's corner is a corner of the net's metal only where the net's
# other rectangles leave the three quarters beyond it empty.
def convex(rectangles, x, y, sx, sy):
    return not any(inside(rectangles, x + ax, y + ay) for ax, ay in ((sx, sy), (sx, -sy), (-sx, sy)))


found = set()
for name in sorted(changed):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"ERROR net {name} is not in {arguments.definition}")
    own = {}
    for layer, x1, y1, x2, y2 in metal(net, patches):
        own.setdefault(layer, []).append((x1, y1, x2, y2))
    for layer, rectangles in own.items():
        if layer not in RULES:
            continue
        corner, _ = RULES[layer]
        for x1, y1, x2, y2 in rectangles:
            seen = set()
            nearby = [other for bx in range(x1 // BUCKET, x2 // BUCKET + 1) for by in range(y1 // BUCKET, y2 // BUCKET + 1)
                      for other in held.get((layer, bx, by), [])]
            for other in nearby:
                if other in seen:
                    continue
                seen.add(other)
                other_name, ox1, oy1, ox2, oy2 = other
                dx = max(ox1 - x2, x1 - ox2)
                dy = max(oy1 - y2, y1 - oy2)
                if not (dx >= 0 and dy >= 0 and max(dx, dy) > 0 and max(dx, dy) < corner):
                    continue
                sx = 1 if x1 >= ox2 else -1
                sy = 1 if y1 >= oy2 else -1
                cx = ox2 if sx > 0 else ox1
                cy = oy2 if sy > 0 else oy1
                px = x1 if sx > 0 else x2
                py = y1 if sy > 0 else y2
                if convex(shapes_of[(other_name, layer)], cx, cy, sx, sy) and convex(rectangles, px, py, -sx, -sy):
                    found.add((other_name, layer, cx, cy, sx, sy, name, max(dx, dy)))

released = set()
if os.path.exists(arguments.released):
    released = {line.strip() for line in open(arguments.released) if line.strip()}
for other_name, layer, cx, cy, sx, sy, name, gap in sorted(found):
    corner, _ = RULES[layer]
    print(f"metal corners: {name} is {gap} nm from {other_name} corner to corner (the larger of the x and y gaps) on {layer}, under {corner} nm")
    released.add(other_name)
with open(arguments.released, "w") as file:
    file.write("".join(f"{name}\n" for name in sorted(released)))
print(f"metal corners: {len(found)} corners too near, {len(released)} held nets released")
