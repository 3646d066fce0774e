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

# outline grown above the core
# Two rows are just more than the floorplan's rounding, forty are far more.
for grown in (2, 40):
    database, block = load()
    rows = list(block.getRows())
    top = max(rows, key=lambda row: row.getBBox().yMax())
    site = top.getSite()
    height = site.getHeight()
    origin_x, origin_y = top.getOrigin()
    for index in range(1, grown + 1):
        orient = "MX" if (len(rows) + index) % 2 else "R0"
        odb.dbRow_create(block, f"GROWN_ROW_{index}", site, origin_x, origin_y + index * height, orient,
                         "HORIZONTAL", top.getSiteCount(), site.getWidth())
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + grown * height))
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() + grown * height))
    name = "outline_grown.odb" if grown == 40 else f"outline_grown_{grown}_rows.odb"
    odb.write_db(database, os.path.join(output_dir, name))
    print(f"{name}: {grown} rows added")

# largest cells removed
# The core stays as placed, so only the share of it in cells drops.
database, block = load()
micron = block.getDbUnitsPerMicron()
largest = sorted(cells.standard_cells(block), key=lambda inst: cells.area_um2(inst, micron), reverse=True)[:100]
removed = sum(cells.area_um2(inst, micron) for inst in largest)
for inst in largest:
    odb.dbInst_destroy(inst)
odb.write_db(database, os.path.join(output_dir, "cells_removed.odb"))
print(f"cells_removed.odb: 100 cells of {removed:.1f} um2 removed")
