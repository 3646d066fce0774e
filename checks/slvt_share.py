import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells

LIMIT_PCT = 35.0


def check(block, path):
    own, spares = cells.own_and_spare_cells(block)
    slvt = sum(1 for inst in own if cells.vt_of(inst) == "SL")
    share = 100.0 * slvt / len(own)
    print(f"{block.getName()}: {slvt} of {len(own)} cells are SLVT in {path}")
    if spares:
        micron = block.getDbUnitsPerMicron()
        spare_area = sum(cells.area_um2(inst, micron) for inst in spares)
        spare_slvt = sum(1 for inst in spares if cells.vt_of(inst) == "SL")
        with_spares = 100.0 * (slvt + spare_slvt) / (len(own) + len(spares))
        print(f"{block.getName()}: {len(spares)} spare cells of {spare_area:.1f} um2, {spare_slvt} of them SLVT, "
              f"are not counted, and with them the share would be {with_spares:.2f}%")
    figure = f"slvt_share_{block.getName()}"
    relation = "at most" if share <= LIMIT_PCT else "above"
    return cells.verdict(figure, share, share <= LIMIT_PCT, f"{share:.2f}% of cells, {relation} {LIMIT_PCT:g}%")


cells.run(check, sys.argv[1:])
