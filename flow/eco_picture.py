import argparse
import fnmatch
import math
import re
import struct
import zlib

import odb

CELL = (215, 215, 215)
UNIT = (150, 175, 205)
PARTITION = (190, 210, 230)
RAM = (230, 225, 170)
EDGE = (90, 90, 90)
WIRE = (31, 119, 180)
MARK = (214, 39, 40)
SECOND = (44, 160, 44)
TEXT = (30, 30, 30)
WHITE = (255, 255, 255)
RAM_MASTERS = ("fakeram", "fakeregfile")

# 5x8 glyphs, a hex byte a row from the top, bit 4 leftmost, row 7 for descenders
FONT = {
    " ": "0000000000000000", "0": "0e11131519110e00", "1": "040c040404040e00", "2": "0e11010204081f00",
    "3": "1f02040201110e00", "4": "02060a121f020200", "5": "1f101e0101110e00", "6": "0608101e11110e00",
    "7": "1f01020408080800", "8": "0e11110e11110e00", "9": "0e11110f01020c00",
    "A": "0e1111111f111100", "B": "1e11111e11111e00", "C": "0e11101010110e00", "D": "1c12111111121c00",
    "E": "1f10101e10101f00", "F": "1f10101e10101000", "G": "0e11101711110f00", "H": "1111111f11111100",
    "I": "0e04040404040e00", "J": "0702020202120c00", "K": "1112141814121100", "L": "1010101010101f00",
    "M": "111b151511111100", "N": "1111191513111100", "O": "0e11111111110e00", "P": "1e11111e10101000",
    "Q": "0e11111115120d00", "R": "1e11111e14121100", "S": "0f10100e01011e00", "T": "1f04040404040400",
    "U": "1111111111110e00", "V": "11111111110a0400", "W": "1111111515150a00", "X": "11110a040a111100",
    "Y": "1111110a04040400", "Z": "1f01020408101f00",
    "a": "00000e010f110f00", "b": "1010161911111e00", "c": "00000e1010110e00", "d": "01010d1311110f00",
    "e": "00000e111f100e00", "f": "0609081c08080800", "g": "00000f11110f010e", "h": "1010161911111100",
    "i": "04000c0404040e00", "j": "020006020202120c", "k": "1010121418141200", "l": "0c04040404040e00",
    "m": "00001a1515111100", "n": "0000161911111100", "o": "00000e1111110e00", "p": "00001e11111e1010",
    "q": "00000f11110f0101", "r": "0000161910101000", "s": "00000e100e011e00", "t": "08081c0808090600",
    "u": "0000111111130d00", "v": "00001111110a0400", "w": "0000111115150a00", "x": "0000110a040a1100",
    "y": "00001111110f010e", "z": "00001f0204081f00",
    "_": "000000000000001f", ".": "00000000000c0c00", ",": "00000000000c0408", "[": "0e08080808080e00",
    "]": "0e02020202020e00", "(": "0204080808040200", ")": "0804020202040800", "*": "0004150e15040000",
    "-": "0000001f00000000", "+": "0004041f04040000", "/": "0001020408100000", "\\": "0010080402010000",
    "$": "040f140e051e0400", ":": "000c0c000c0c0000", "=": "00001f001f000000", "?": "0e11010204000400",
}
FONT = {char: [int(rows[2 * i:2 * i + 2], 16) for i in range(8)] for char, rows in FONT.items()}

parser = argparse.ArgumentParser(description="draw a level with some of its cells marked")
parser.add_argument("database")
parser.add_argument("picture")
parser.add_argument("patterns", nargs="+", help="name patterns of the cells to mark in red")
parser.add_argument("--second", nargs="+", default=[], metavar="PATTERN",
                    help="name patterns of cells to mark in green, which wins over a red pattern")
parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = arguments.width / die.dx()
width = arguments.width
height = max(1, round(die.dy() * scale))
pixels = [[WHITE] * width for _ in range(height)]


def column(x):
    return min(max(int((x - die.xMin()) * scale), 0), width - 1)


def row(y):
    return min(max(height - 1 - int((y - die.yMin()) * scale), 0), height - 1)


def paint(left, top, right, bottom, color):
    left, right = max(left, 0), min(right, width - 1)
    if right < left:
        return
    for y in range(max(top, 0), min(bottom, height - 1) + 1):
        pixels[y][left:right + 1] = [color] * (right - left + 1)


def fill(x_min, y_min, x_max, y_max, color, grow=0):
    paint(column(x_min) - grow, row(y_max) - grow, column(x_max) + grow, row(y_min) + grow, color)


def frame(left, top, right, bottom, color):
    paint(left, top, right, top, color)
    paint(left, bottom, right, bottom, color)
    paint(left, top, left, bottom, color)
    paint(right, top, right, bottom, color)


def line(start, end, color):
    steps = max(abs(end[0] - start[0]), abs(end[1] - start[1]), 1)
    for step in range(steps + 1):
        x = round(start[0] + (end[0] - start[0]) * step / steps)
        y = round(start[1] + (end[1] - start[1]) * step / steps)
        paint(x, y, x, y, color)


def text_size(lines, size):
    return (max(len(text) for text in lines) * 6 - 1) * size, (len(lines) * 10 - 2) * size


def write(left, top, lines, size, vertical=False):
    length = text_size(lines, size)[0]
    for number, text in enumerate(lines):
        for index, char in enumerate(text):
            for glyph_row, bits in enumerate(FONT.get(char, FONT["?"])):
                for bit in range(5):
                    if not bits & (0x10 >> bit):
                        continue
                    across = (index * 6 + bit) * size
                    down = (number * 10 + glyph_row) * size
                    if vertical:
                        x, y = left + down, top + length - across - size
                    else:
                        x, y = left + across, top + down
                    paint(x, y, x + size - 1, y + size - 1, TEXT)


def overlaps(box, others, clearance=2):
    return any(box[0] <= other[2] + clearance and other[0] <= box[2] + clearance and
               box[1] <= other[3] + clearance and other[1] <= box[3] + clearance for other in others)


def display(name):
    return name.replace("\\", "")


def matches(inst, patterns):
    return any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in patterns)


def fit(lines, box, sizes):
    for size in sizes:
        for vertical in (False, True):
            across, down = text_size(lines, size)
            if vertical:
                across, down = down, across
            if across <= box[2] - box[0] - 6 and down <= box[3] - box[1] - 6:
                return size, vertical, across, down
    return None


def place(text, box, color, sides, targets=()):
    left, top, right, bottom = box
    across, down = text_size([text], 2)
    across, down = across + 6, down + 6
    middle_x, middle_y = (left + right - across) // 2, (top + bottom - down) // 2
    label = None
    for gap in (3, 12, 24, 40, 60):
        spots = {"right": (right + gap, middle_y), "left": (left - gap - across, middle_y),
                 "above": (middle_x, top - gap - down), "below": (middle_x, bottom + gap)}
        spots = [spots[side] for side in sides] + [
            (right + gap, top - gap - down), (left - gap - across, top - gap - down),
            (right + gap, bottom + gap), (left - gap - across, bottom + gap)]
        spots = [(x, y, x + across - 1, y + down - 1) for x, y in spots]
        spots = [spot for spot in spots if spot[0] >= 1 and spot[1] >= 1 and spot[2] < width - 1
                 and spot[3] < height - 1 and not overlaps(spot, taken)]
        if spots:
            label = spots[0]
            break
    if label is None:
        gap = 3
        label = (right + gap, middle_y, right + gap + across - 1, middle_y + down - 1)
        print(f"warning: label {text} overlaps another")
    if gap > 3 and not targets:
        targets = [((left + right) // 2, (top + bottom) // 2)]
    for target in targets:
        line(((label[0] + label[2]) // 2, (label[1] + label[3]) // 2), target, color)
    paint(*label, WHITE)
    frame(*label, color)
    write(label[0] + 3, label[1] + 3, [text], 2)
    taken.append(label)


# marked cells, a second set over the first
colors = {}
for inst in block.getInsts():
    if matches(inst, arguments.second):
        colors[inst] = SECOND
    elif matches(inst, arguments.patterns):
        colors[inst] = MARK
if not colors:
    print(f"ERROR no cell matches {arguments.patterns + arguments.second}")
    raise SystemExit(1)
marked = list(colors)

# cells and macros, the units of marked cells a shade darker
units = {inst.getName().split(".")[0] for inst in marked if "." in inst.getName()}
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced() or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    box = inst.getBBox()
    if master.isBlock():
        macros.append(inst)
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(),
             RAM if master.getName().startswith(RAM_MASTERS) else PARTITION)
        continue
    color = UNIT if inst.getName().split(".")[0] in units else CELL
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), color)
for inst in macros:
    box = inst.getBBox()
    frame(column(box.xMin()), row(box.yMax()), column(box.xMax()), row(box.yMin()), EDGE)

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

# the marked cells themselves, each with a ring, the second set on top
halo = 6
for inst, color in sorted(colors.items(), key=lambda item: item[1] == SECOND):
    box = inst.getBBox()
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), color, grow=2)
    frame(column(box.xMin()) - halo, row(box.yMax()) - halo, column(box.xMax()) + halo, row(box.yMin()) + halo,
          color)
frame(0, 0, width - 1, height - 1, EDGE)

# scale bar in the lower left corner, about a sixth of the die
reach = die.dx() / block.getDbUnitsPerMicron() / 6
length = 10 ** math.floor(math.log10(reach))
length *= max(step for step in (1, 2, 5) if length * step <= reach)
bar = round(length * block.getDbUnitsPerMicron() * scale)
caption = [f"{length:g} um"]
caption_width, caption_height = text_size(caption, 2)
box = (6, height - 20 - caption_height, 14 + max(bar, caption_width), height - 6)
paint(*box, WHITE)
write(10, box[1] + 4, caption, 2)
paint(10, height - 13, 10 + bar, height - 11, TEXT)
paint(10, height - 16, 10, height - 9, TEXT)
paint(10 + bar, height - 16, 10 + bar, height - 9, TEXT)
taken = [box]

# macro names, less the tail that all macros of a master share
names = {}
for inst in macros:
    names.setdefault(inst.getMaster().getName(), []).append(display(inst.getName()).split("."))
tails, heads = {}, {}
for master, parts in names.items():
    tail = parts[0][1:] if len(parts) > 1 else []
    while tail and any(name[-len(tail):] != tail for name in parts):
        tail = tail[1:]
    parts = [name[:len(name) - len(tail)] for name in parts]
    head = parts[0][:min(len(name) for name in parts) - 1]
    while head and any(name[:len(head)] != head for name in parts):
        head = head[:-1]
    tails[master], heads[master] = tail, head

# A name that only fits in small type loses the head its master shares,
# which is written once beside the macros instead.
shortened = {}
for inst in macros:
    master = inst.getMaster().getName()
    parts = display(inst.getName()).split(".")
    lines = parts[:len(parts) - len(tails[master])]
    box = inst.getBBox()
    box = (column(box.xMin()), row(box.yMax()), column(box.xMax()), row(box.yMin()))
    shape = fit(lines, box, (3, 2))
    if shape is None and heads[master]:
        shape = fit(lines[len(heads[master]):], box, (3, 2))
        if shape is not None:
            lines = lines[len(heads[master]):]
            shortened.setdefault(master, []).append(box)
    shape = shape or fit(lines, box, (1,))
    if shape is None:
        print(f"warning: the name of {display(inst.getName())} does not fit its macro")
        shape = (1, False) + text_size(lines, 1)
    size, vertical, across, down = shape
    x, y = (box[0] + box[2] - across) // 2, (box[1] + box[3] - down) // 2
    write(x, y, lines, size, vertical)
    taken.append((x, y, x + across - 1, y + down - 1))

# labels of the marked cells, spares by group and others by name stem
groups = {}
for inst, color in colors.items():
    name = display(inst.getName())
    spare = re.match(r"spare_(g\d+)_", name)
    stem = re.match(r"(.+?)(_\d+|\[\d+\])$", name)
    if spare:
        key, label = spare.group(0), spare.group(1)
    elif stem:
        key, label = stem.group(1), stem.group(1) + ("_*" if stem.group(2).startswith("_") else "[*]")
    else:
        key, label = name, name
    group = groups.setdefault(key, {"label": label, "cells": [], "color": SECOND, "spare": bool(spare)})
    group["cells"].append(inst)
    if color == MARK:
        group["color"] = MARK
for group in groups.values():
    if len(group["cells"]) == 1 and not group["spare"]:
        group["label"] = display(group["cells"][0].getName())
    boxes = [inst.getBBox() for inst in group["cells"]]
    group["box"] = (column(min(box.xMin() for box in boxes)) - halo, row(max(box.yMax() for box in boxes)) - halo,
                    column(max(box.xMax() for box in boxes)) + halo, row(min(box.yMin() for box in boxes)) + halo)
    taken.append(group["box"])

for master, boxes in shortened.items():
    box = (min(box[0] for box in boxes), min(box[1] for box in boxes),
           max(box[2] for box in boxes), max(box[3] for box in boxes))
    place(".".join(heads[master]), box, EDGE, ("below", "above", "right", "left"))

# Cells that share a name stem can lie apart, so each gets a line to its label.
for key in sorted(groups):
    group = groups[key]
    targets = []
    if len(group["cells"]) > 1 and not group["spare"]:
        boxes = [inst.getBBox() for inst in group["cells"]]
        targets = [((column(box.xMin()) + column(box.xMax())) // 2, (row(box.yMin()) + row(box.yMax())) // 2)
                   for box in boxes]
    place(group["label"], group["box"], group["color"], ("right", "left", "above", "below"), targets)

raw = b"".join(b"\x00" + bytes(channel for pixel in pixel_row for channel in pixel) for pixel_row in pixels)


def chunk(kind, data):
    checksum = zlib.crc32(kind + data) & 0xffffffff
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", checksum)


with open(arguments.picture, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
first = sum(1 for color in colors.values() if color == MARK)
print(f"picture: {width} x {height} pixels, {first} cells marked red, {len(colors) - first} green, "
      f"{len(nets)} of their nets in blue, {len(groups)} labels, "
      f"cells of {', '.join(sorted(units)) or 'no unit'} shaded")
