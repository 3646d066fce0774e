import re
import sys

# Two abstracts are the same when each holds the same pins with the same
# shapes and the same obstructions, in any order.


def blocks(path):
    text = open(path).read()
    result = {}
    for kind, name, body in re.findall(r"^  (PIN|OBS)\s*(\S*)\s*$(.*?)^  END\b", text, re.M | re.S):
        key = (kind, name)
        if key in result:
            sys.exit(f"ERROR {path}: {kind} {name} appears twice")
        result[key] = sorted(line.strip() for line in body.splitlines() if line.strip())
    head = re.sub(r"^  (PIN|OBS)\b.*?^  END\b.*?$", "", text, flags=re.M | re.S)
    if not result:
        sys.exit(f"ERROR {path}: no PIN or OBS block")
    return result, sorted(line.strip() for line in head.splitlines() if line.strip())


first, first_head = blocks(sys.argv[1])
second, second_head = blocks(sys.argv[2])
differences = sorted(set(first) ^ set(second)) + sorted(key for key in set(first) & set(second)
                                                         if first[key] != second[key])
if first_head != second_head:
    differences.append(("header", ""))
if differences:
    print(f"abstracts differ in {len(differences)} blocks: " + ", ".join(f"{kind} {name}" for kind, name in differences[:8]))
    sys.exit(1)
print(f"abstracts hold the same {len(first)} blocks")
