import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells

LIMIT_PCT = 8.0


def check(block, path):
    micron = block.getDbUnitsPerMicron()
    own, spares = cells.own_and_spare_cells(block)
    total = sum(cells.area_um2(inst, micron) for inst in own)
    hold = [inst for inst in own if cells.is_hold_buffer(inst)]
    hold_area = sum(cells.area_um2(inst, micron) for inst in hold)
    share = 100.0 * hold_area / total
    print(f"{block.getName()}: {len(hold)} hold buffers, {hold_area:.1f} of {total:.1f} um2 in {path}")
    if spares:
        spare_area = sum(cells.area_um2(inst, micron) for inst in spares)
        with_spares = 100.0 * hold_area / (total + spare_area)
        print(f"{block.getName()}: {len(spares)} spare cells of {spare_area:.1f} um2 are not counted, "
              f"and with them the share would be {with_spares:.2f}%")

    # The flow repairs hold at CTS and after global route, so a database with
    # no cell of that name means the naming was not recognized.
    if not hold:
        print(f"ERROR {block.getName()}: no hold buffer found")
        return False
    figure = f"hold_buffer_share_{block.getName()}"
    relation = "under" if share < LIMIT_PCT else "above"
    return cells.verdict(figure, share, share < LIMIT_PCT, f"{share:.2f}% of cell area, {relation} {LIMIT_PCT:g}%")


cells.run(check, sys.argv[1:])
