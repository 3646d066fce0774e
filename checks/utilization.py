import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells

TARGET_PCT = 62.0
SITE_WIDTH_UM = 0.054
ROW_HEIGHT_UM = 0.27


def utilization(block, path, spares_apart=False):
    if block.getName() != "tce_source":
        cells.error(f"{path} holds {block.getName()}, not the partition")
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width = core.dx() / micron
    height = core.dy() / micron
    if width <= 0 or height <= 0:
        cells.error(f"{block.getName()} has no core area")

    # every standard cell except taps and fill, at its placed size
    if spares_apart:
        standard, spares = cells.own_and_spare_cells(block)
    else:
        standard, spares = cells.standard_cells(block), []
    area = sum(cells.area_um2(inst, micron) for inst in standard)
    share = 100.0 * area / (width * height)
    print(f"{path}: core {width:.3f} x {height:.3f} um, {len(standard)} cells, {area:.1f} um2, {share:.2f}%")
    return width, height, share, spares


# placed database
# The floorplan rounds the square side up to whole sites in width and whole
# rows in height, so the side before rounding was at least the larger of the
# two sides less one step, and the placed share may lie below the target by
# that much and no more.
def check_placed(block, path):
    width, height, share, _ = utilization(block, path)
    side = max(width - SITE_WIDTH_UM, height - ROW_HEIGHT_UM)
    if side > min(width, height):
        return cells.verdict("partition_utilization_placed", share, False,
                             f"core {width:.3f} x {height:.3f} um is not one side rounded to sites and rows")
    low = TARGET_PCT * side * side / (width * height)
    high = 2 * TARGET_PCT - low
    figure = "partition_utilization_placed"
    passed = low <= share <= high
    return cells.verdict(figure, share, passed,
                         f"{share:.2f}% of the core, {'within' if passed else 'outside'} "
                         f"{low:.2f}% to {high:.2f}% ({TARGET_PCT:g}% and the floorplan's rounding)")


# routed database
# Tree, repair and hold buffers come on top of the placed cells, so the
# routed share is reported and not held to the target. Spare cells are
# reported beside the design's own.
def report_routed(block, path):
    width, height, share, spares = utilization(block, path, spares_apart=True)
    print(f"FIGURE partition_utilization_routed {share:.2f}")
    if spares:
        micron = block.getDbUnitsPerMicron()
        spare_area = sum(cells.area_um2(inst, micron) for inst in spares)
        with_spares = share + 100.0 * spare_area / (width * height)
        print(f"{path}: {len(spares)} spare cells of {spare_area:.1f} um2 are not counted, "
              f"and with them the routed share would be {with_spares:.2f}%")
        print(f"FIGURE partition_utilization_routed_with_spares {with_spares:.2f}")
    return True


if len(sys.argv) not in (2, 3):
    cells.error("usage: utilization.py PLACED.odb [ROUTED.odb]")
passed = check_placed(cells.read_block(sys.argv[1]), sys.argv[1])
if len(sys.argv) == 3:
    report_routed(cells.read_block(sys.argv[2]), sys.argv[2])
sys.exit(0 if passed else 1)
