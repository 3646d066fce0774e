import argparse
import re
import sys

parser = argparse.ArgumentParser(description="put the routed nets of a scratch DEF into the patched DEF")
parser.add_argument("patched")
parser.add_argument("routed")
parser.add_argument("--nets", required=True, help="the changed nets, unwired in the patched DEF")
parser.add_argument("--released", help="held nets that the router was free to move, wired in the patched DEF")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def net_entries(text, path):
    start = re.search(r"^NETS \d+ ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        sys.exit(f"ERROR {path} has no NETS section")
    entries = {}
    order = []
    current = None
    for line in text[start.end():end.start()].splitlines(keepends=True):
        if not line.strip():
            continue
        if current is None:
            found = re.match(r"\s*- (\S+)", line)
            if not found:
                sys.exit(f"ERROR {path}: a net entry was expected at: {line.strip()[:80]}")
            current = found.group(1)
            entries[current] = ""
            order.append(current)
        entries[current] += line
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"ERROR {path}: the entry of {current} does not end")
    return start, end, entries, order


def pins(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


patched_text = open(arguments.patched).read()
routed_text = open(arguments.routed).read()
start, end, patched, order = net_entries(patched_text, arguments.patched)
_, _, routed, _ = net_entries(routed_text, arguments.routed)
changed = [line.strip() for line in open(arguments.nets) if line.strip()]
released = [line.strip() for line in open(arguments.released) if line.strip()] if arguments.released else []
names = changed + [name for name in released if name not in changed]
moved = []


def wiring(entry):
    return " ".join(entry[entry.index("+ ROUTED"):].split()) if "+ ROUTED" in entry else ""


for name in names:
    if name not in patched:
        sys.exit(f"ERROR net {name} is not in {arguments.patched}")
    if name not in routed:
        sys.exit(f"ERROR net {name} is not routed in {arguments.routed}")
    if pins(patched[name]) != pins(routed[name]):
        sys.exit(f"ERROR net {name} joins other pins in {arguments.routed}")
    if "ROUTED" not in routed[name]:
        sys.exit(f"ERROR net {name} has no wiring in {arguments.routed}")
    if name in changed and "ROUTED" in patched[name]:
        sys.exit(f"ERROR net {name} is still wired in {arguments.patched}")
    if name not in changed and wiring(patched[name]) != wiring(routed[name]):
        moved.append(name)
    patched[name] = routed[name]

body = "".join(patched[name] for name in order)
with open(arguments.out, "w") as file:
    file.write(patched_text[:start.end()] + "\n" + body + patched_text[end.start():])
print(f"metal splice: {len(changed)} routed nets put into {len(order)}, with {len(names) - len(changed)} released "
      f"nets, {len(moved)} of them moved" + (f": {' '.join(moved)}" if moved else ""))
