"""Routed nets that differ between two DEF files of one level.

Lists the nets whose routing text differs between a start and a final DEF
(for example release 1.1's database and the same level with spares), the new
nets, the clock nets among the changed ones, and, for each net named with
--near, the changed or new nets that run on the same layer within --gap of it.
It is a report for a run record; it judges nothing and always lists what it
read.
"""
import argparse
import re
import sys

SEGMENT = re.compile(
    r"(?:ROUTED|NEW)\s+(M\d+)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*(?:\(\s*(\S+)\s+(\S+)[^)]*\))?"
)


def read_nets(path):
    nets = {}
    name = None
    text = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = [stripped]
            elif name is not None:
                text.append(stripped)
            # A net whose non-default rule a stage takes off and puts back is
            # written with TAPER on the segments that it did not route again.
            # The keyword changes no shape, so it is not counted.
            if stripped.endswith(";") and name is not None:
                nets[name] = " ".join(text).replace(" TAPER ", " ")
                name = None
    if not inside:
        print(f"ERROR {path}: no NETS section")
        sys.exit(2)
    return nets


def segments(text):
    out = []
    for layer, x1, y1, x2, y2 in SEGMENT.findall(text):
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 in ("", "*") else int(x2)
        y2 = y1 if y2 in ("", "*") else int(y2)
        out.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return out


def gap(first, second):
    dx = max(0, max(first[1], second[1]) - min(first[3], second[3]))
    dy = max(0, max(first[2], second[2]) - min(first[4], second[4]))
    return dx, dy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--near", action="append", default=[], help="a net of the final DEF, as DEF names it")
    parser.add_argument("--gap", type=int, default=108, help="database units (1000 a um): 108 is three M2 tracks")
    parser.add_argument("--clock-prefix", default="clknet_")
    arguments = parser.parse_args()

    start = read_nets(arguments.start)
    final = read_nets(arguments.final)
    changed = sorted(name for name in start if name in final and start[name] != final[name])
    new = sorted(name for name in final if name not in start)
    gone = sorted(name for name in start if name not in final)
    print(f"read {len(start)} nets from {arguments.start} and {len(final)} from {arguments.final}")
    print(f"changed {len(changed)}, new {len(new)}, removed {len(gone)}")
    for name in new:
        print(f"new {name}")
    for name in gone:
        print(f"removed {name}")
    for name in changed:
        if name.startswith(arguments.clock_prefix):
            before = set(segments(start[name]))
            after = set(segments(final[name]))
            layers = sorted({s[0] for s in before ^ after})
            print(f"clock {name}: {len(before - after)} segments gone, {len(after - before)} new, on {' '.join(layers)}")
    moved = changed + new
    status = 0
    for target in arguments.near:
        if target not in final:
            print(f"ERROR --near {target}: not a net of {arguments.final}")
            status = 2
            continue
        own = segments(final[target])
        state = "unchanged" if start.get(target) == final[target] else "changed"
        print(f"near {target}: {len(own)} segments, route {state}")
        for name in moved:
            if name == target:
                continue
            closest = None
            for theirs in segments(final[name]):
                for mine in own:
                    if theirs[0] != mine[0]:
                        continue
                    dx, dy = gap(theirs, mine)
                    if min(dx, dy) == 0 and max(dx, dy) <= arguments.gap:
                        if closest is None or max(dx, dy) < closest[0]:
                            closest = (max(dx, dy), theirs[0])
            if closest:
                print(f"  {name} on {closest[1]}, {closest[0]} units away")
    sys.exit(status)


if __name__ == "__main__":
    main()
