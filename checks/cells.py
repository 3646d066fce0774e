import os
import re
import sys

import odb

# cell classes by master and by the names that OpenROAD gives inserted cells
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_MASTER = re.compile(r"(TAPCELL|FILLER|DECAP)")
DELAY_MASTER = re.compile(r"(HB\d|DLY)")
HOLD_NAME = re.compile(r"(^|[./])(hold|eco_hold_)\d+$")
CLOCK_NAME = re.compile(r"(^|[./])(clkbuf_|clkload\d|clkinv_|delaybuf_)")
REPAIR_NAME = re.compile(r"(^|[./])(input|output|load_slew|wire|place|rebuffer|split)\d+$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Spares are placed at the top of their own level, so only a name that starts
# with the pattern is taken as one.
SPARE_NAME = re.compile(r"^spare_g\d+_")


def error(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read_block(path):
    if not os.path.isfile(path):
        error(f"{path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        error(f"{path} holds no block")
    return chip.getBlock()


def area_um2(inst, micron):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / micron**2


def is_physical(inst):
    master = inst.getMaster()
    return master.getType() in PHYSICAL_TYPES or PHYSICAL_MASTER.match(master.getName()) is not None


def standard_cells(block):
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_physical(inst)]
    if not cells:
        error(f"{block.getName()} has no standard cells")
    return cells


def is_spare(inst):
    return SPARE_NAME.match(inst.getName()) is not None


def own_and_spare_cells(block):
    standard = standard_cells(block)
    own = [inst for inst in standard if not is_spare(inst)]
    spares = [inst for inst in standard if is_spare(inst)]
    if not own:
        error(f"{block.getName()} has only spare cells")
    return own, spares


def is_hold_buffer(inst):
    return HOLD_NAME.search(inst.getName()) is not None or DELAY_MASTER.match(inst.getMaster().getName()) is not None


def is_inserted(inst):
    name = inst.getName()
    return is_hold_buffer(inst) or CLOCK_NAME.search(name) is not None or REPAIR_NAME.search(name) is not None


def vt_of(inst):
    match = VT_SUFFIX.search(inst.getMaster().getName())
    if match is None:
        error(f"{inst.getName()} has master {inst.getMaster().getName()} with no threshold suffix")
    return match.group(1)


def verdict(figure, value, passed, text):
    print(f"FIGURE {figure} {value:.2f}")
    print(f"{'PASS' if passed else 'FAIL'} {figure} {text}")
    return passed


def run(check, paths):
    if not paths:
        error("no database given")
    results = [check(read_block(path), path) for path in paths]
    sys.exit(0 if all(results) else 1)
