import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells

LIMIT_PCT = 35.0


def check(block, path):
    standard = cells.standard_cells(block)
    slvt = sum(1 for inst in standard if cells.vt_of(inst) == "SL")
    share = 100.0 * slvt / len(standard)
    print(f"{block.getName()}: {slvt} of {len(standard)} cells are SLVT in {path}")
    figure = f"slvt_share_{block.getName()}"
    relation = "at most" if share <= LIMIT_PCT else "above"
    return cells.verdict(figure, share, share <= LIMIT_PCT, f"{share:.2f}% of cells, {relation} {LIMIT_PCT:g}%")


cells.run(check, sys.argv[1:])
