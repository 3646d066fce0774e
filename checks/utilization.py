import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells

TARGET_PCT = 62.0
OUTLINE_STEP_UM = 2.16


def check(block, path):
    if block.getName() != "tce_source":
        cells.error(f"{path} holds {block.getName()}, not the partition")
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width = core.dx() / micron
    height = core.dy() / micron
    core_area = width * height
    if core_area <= 0:
        cells.error(f"{block.getName()} has no core area")

    # The outline holds the scan-inserted logic at the target, and taps, the
    # clock tree and repair buffers are placed in it on top, so only the
    # design's own cells count, at the size they are placed.
    standard = cells.standard_cells(block)
    own = [inst for inst in standard if not cells.is_inserted(inst)]
    own_area = sum(cells.area_um2(inst, micron) for inst in own)
    all_area = sum(cells.area_um2(inst, micron) for inst in standard)
    share = 100.0 * own_area / core_area
    print(f"{block.getName()}: core {width:.3f} x {height:.3f} um, {len(own)} own cells {own_area:.1f} um2, "
          f"all standard cells {100.0 * all_area / core_area:.2f}% in {path}")

    # Rounding the side up by one outline step is the only slack below the target.
    side = max(width, height)
    low = TARGET_PCT * ((side - OUTLINE_STEP_UM) / side) ** 2
    figure = f"partition_utilization_{block.getName()}"
    passed = low <= share <= TARGET_PCT
    return cells.verdict(figure, share, passed,
                         f"{share:.2f}% of the core in own cells, {'within' if passed else 'outside'} "
                         f"{low:.2f}% to {TARGET_PCT:g}%")


cells.run(check, sys.argv[1:])
