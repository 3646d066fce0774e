import fnmatch
import struct
import sys
import zlib

import odb

SIZE = 720
CELL = (215, 215, 215)
UNIT = (150, 175, 205)
WIRE = (31, 119, 180)
MARK = (214, 39, 40)

# arguments: database, picture, then the name patterns of the cells to mark
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
patterns = sys.argv[3:]
die = block.getDieArea()
scale = (SIZE - 1) / max(die.dx(), die.dy())
pixels = [[(255, 255, 255)] * SIZE for _ in range(SIZE)]


def fill(x_min, y_min, x_max, y_max, color, grow=0):
    x0 = int((x_min - die.xMin()) * scale) - grow
    x1 = int((x_max - die.xMin()) * scale) + grow
    y0 = int((y_min - die.yMin()) * scale) - grow
    y1 = int((y_max - die.yMin()) * scale) + grow
    for y in range(max(y0, 0), min(y1, SIZE - 1) + 1):
        row = pixels[SIZE - 1 - y]
        for x in range(max(x0, 0), min(x1, SIZE - 1) + 1):
            row[x] = color


def ring(box, color, grow):
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMin(), color, grow)
    fill(box.xMin(), box.yMax(), box.xMax(), box.yMax(), color, grow)
    fill(box.xMin(), box.yMin(), box.xMin(), box.yMax(), color, grow)
    fill(box.xMax(), box.yMin(), box.xMax(), box.yMax(), color, grow)


# cells, the changed units a shade darker
marked = [inst for inst in block.getInsts() if any(fnmatch.fnmatchcase(inst.getName(), p) for p in patterns)]
if not marked:
    print(f"ERROR no cell matches {patterns}")
    sys.exit(1)
units = {inst.getName().split(".")[0] for inst in marked if "." in inst.getName()}
for inst in block.getInsts():
    if not inst.isPlaced() or inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    box = inst.getBBox()
    color = UNIT if inst.getName().split(".")[0] in units else CELL
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), color)

# routed wires of the nets at the marked cells
nets = {iterm.getNet() for inst in marked for iterm in inst.getITerms()
        if iterm.getNet() is not None and not iterm.getNet().isSpecial()}
for net in nets:
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if previous is not None:
                fill(min(previous[0], point[0]), min(previous[1], point[1]),
                     max(previous[0], point[0]), max(previous[1], point[1]), WIRE)
            previous = point

# the marked cells themselves
for inst in marked:
    box = inst.getBBox()
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MARK, grow=2)
    ring(box, MARK, 0)
    grown = odb.Rect(box.xMin() - int(6 / scale), box.yMin() - int(6 / scale),
                     box.xMax() + int(6 / scale), box.yMax() + int(6 / scale))
    ring(grown, MARK, 0)

raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(sys.argv[2], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", SIZE, SIZE, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"picture: {len(marked)} cells marked red, {len(nets)} of their nets in blue, "
      f"cells of {', '.join(sorted(units))} shaded, other cells grey")
