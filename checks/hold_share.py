import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells

LIMIT_PCT = 8.0


def check(block, path):
    micron = block.getDbUnitsPerMicron()
    standard = cells.standard_cells(block)
    total = sum(cells.area_um2(inst, micron) for inst in standard)
    hold = [inst for inst in standard if cells.is_hold_buffer(inst)]
    hold_area = sum(cells.area_um2(inst, micron) for inst in hold)
    share = 100.0 * hold_area / total
    print(f"{block.getName()}: {len(hold)} hold buffers, {hold_area:.1f} of {total:.1f} um2 in {path}")

    # The flow repairs hold at CTS and after global route, so a database with
    # no cell of that name means the naming was not recognized.
    if not hold:
        print(f"ERROR {block.getName()}: no hold buffer found")
        return False
    figure = f"hold_buffer_share_{block.getName()}"
    relation = "under" if share < LIMIT_PCT else "above"
    return cells.verdict(figure, share, share < LIMIT_PCT, f"{share:.2f}% of cell area, {relation} {LIMIT_PCT:g}%")


cells.run(check, sys.argv[1:])
