import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import cells

source_path, output_dir = sys.argv[1], sys.argv[2]
os.makedirs(output_dir, exist_ok=True)


def load():
    database = odb.dbDatabase.create()
    odb.read_db(database, source_path)
    return database, database.getChip().getBlock()


# clock tree and repair buffers named as hold buffers
database, block = load()
renamed = 0
for inst in list(block.getInsts()):
    if cells.is_inserted(inst) and not cells.is_hold_buffer(inst):
        inst.rename(f"hold{900000 + renamed}")
        renamed += 1
odb.write_db(database, os.path.join(output_dir, "hold_renamed.odb"))
print(f"hold_renamed.odb: {renamed} buffers renamed")

# byte packer moved to SLVT
database, block = load()
swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if inst.getName().startswith("u_byte_packer") and not name.endswith("_SL"):
        master = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if master is not None and inst.swapMaster(master):
            swapped += 1
odb.write_db(database, os.path.join(output_dir, "slvt_swapped.odb"))
print(f"slvt_swapped.odb: {swapped} cells swapped")

# outline grown by 40 rows above the core
database, block = load()
rows = list(block.getRows())
top = max(rows, key=lambda row: row.getBBox().yMax())
site = top.getSite()
height = site.getHeight()
origin_x, origin_y = top.getOrigin()
for index in range(1, 41):
    orient = "MX" if (len(rows) + index) % 2 else "R0"
    odb.dbRow_create(block, f"GROWN_ROW_{index}", site, origin_x, origin_y + index * height, orient,
                     "HORIZONTAL", top.getSiteCount(), site.getWidth())
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + 40 * height))
core = block.getCoreArea()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() + 40 * height))
odb.write_db(database, os.path.join(output_dir, "outline_grown.odb"))
print("outline_grown.odb: 40 rows added")
