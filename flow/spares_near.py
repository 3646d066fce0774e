import argparse
import fnmatch
import sys

import odb

parser = argparse.ArgumentParser(description="unused spare cells of one type nearest a location")
parser.add_argument("database")
parser.add_argument("cell", help="master name or pattern, for example NAND2x1* or SDFH*")
parser.add_argument("x", type=float, help="um")
parser.add_argument("y", type=float, help="um")
parser.add_argument("--count", type=int, default=5)
parser.add_argument("--prefix", default="spare_g")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
if database.getChip() is None or database.getChip().getBlock() is None:
    print(f"ERROR {arguments.database} holds no block")
    sys.exit(2)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


# A spare is in use once its output drives a net.
def unused(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getIoType() == "OUTPUT" and iterm.getNet() is not None:
            if len(iterm.getNet().getITerms()) > 1 or iterm.getNet().getBTerms():
                return False
    return True


spares = [inst for inst in block.getInsts() if inst.getName().startswith(arguments.prefix)]
if not spares:
    print(f"ERROR no cell named {arguments.prefix}* in {arguments.database}")
    sys.exit(2)
matches = [inst for inst in spares if fnmatch.fnmatchcase(inst.getMaster().getName(), arguments.cell)]
free = [inst for inst in matches if unused(inst)]

rows = []
for inst in free:
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2 / micron
    y = (box.yMin() + box.yMax()) / 2 / micron
    rows.append((abs(x - arguments.x) + abs(y - arguments.y), inst.getName(), inst.getMaster().getName(), x, y))
rows.sort()

print(f"{len(free)} of {len(matches)} spares matching {arguments.cell} are unused")
print(f"{'instance':<24} {'cell':<24} {'x um':>8} {'y um':>8} {'distance um':>12}")
for distance, name, cell, x, y in rows[:arguments.count]:
    print(f"{name:<24} {cell:<24} {x:8.2f} {y:8.2f} {distance:12.2f}")
if not rows:
    sys.exit(1)
