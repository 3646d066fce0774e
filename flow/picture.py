import struct
import sys
import zlib

import odb

SIZE = 640
PALETTE = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
           (140, 86, 75), (227, 119, 194), (23, 190, 207), (188, 189, 34), (127, 127, 127)]
OTHER = (200, 200, 200)
STRAP = (192, 80, 77)
PIN = (0, 0, 0)

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = (SIZE - 1) / max(die.dx(), die.dy())
pixels = [[(255, 255, 255)] * SIZE for _ in range(SIZE)]


def fill(box, color, grow=0):
    x0 = int((box.xMin() - die.xMin()) * scale) - grow
    x1 = int((box.xMax() - die.xMin()) * scale) + grow
    y0 = int((box.yMin() - die.yMin()) * scale) - grow
    y1 = int((box.yMax() - die.yMin()) * scale) + grow
    for y in range(max(y0, 0), min(y1, SIZE - 1) + 1):
        row = pixels[SIZE - 1 - y]
        for x in range(max(x0, 0), min(x1, SIZE - 1) + 1):
            row[x] = color


# cells by unit
units = sorted({inst.getName().split(".")[0] for inst in block.getInsts()
                if inst.getName().startswith("u_") and "." in inst.getName()})
colors = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    name = inst.getName()
    unit = name.split(".")[0] if "." in name else None
    fill(inst.getBBox(), colors.get(unit, OTHER))

# top supply straps and signal pins
for net in block.getNets():
    if net.isSpecial():
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "M6":
                    fill(box, STRAP)
for port in block.getBTerms():
    if port.getNet() is not None and port.getNet().isSpecial():
        continue
    for pin in port.getBPins():
        for box in pin.getBoxes():
            fill(box, PIN, grow=1)

raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(sys.argv[2], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", SIZE, SIZE, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print("colours: " + ", ".join(f"{unit} #{r:02x}{g:02x}{b:02x}" for unit, (r, g, b) in colors.items())
      + ", other cells grey, M6 straps red, pins black")
