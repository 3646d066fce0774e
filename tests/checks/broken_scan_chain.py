import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output_dir")
parser.add_argument("--instance", help="scan flop to break, by default the first one stitched to another flop")
args = parser.parse_args()

with open(args.netlist) as file:
    text = file.read()
os.makedirs(args.output_dir, exist_ok=True)

# scan flops with their connection blocks
flops = {}
for match in re.finditer(r"\n\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    flops[match.group(1).lstrip("\\")] = (match, pins)
outputs = {pins["QN"].strip(): name for name, (match, pins) in flops.items() if "QN" in pins}

if args.instance:
    name = args.instance
    if name not in flops:
        raise SystemExit(f"{name} is no scan flop in {args.netlist}")
else:
    stitched = sorted(name for name, (match, pins) in flops.items() if pins.get("SI", "").strip() in outputs)
    if not stitched:
        raise SystemExit(f"no scan flop in {args.netlist} takes SI from another flop")
    name = stitched[0]
match, pins = flops[name]


def write(file_name, net):
    block = match.group(0)
    broken = re.sub(r"\.SI\([^()]*\)", lambda found: f".SI({net})", block)
    with open(os.path.join(args.output_dir, file_name), "w") as file:
        file.write(text[:match.start()] + broken + text[match.end():])
    print(f"{file_name}: {name}/SI moved from {pins['SI'].strip()} to {net.strip()}")


# scan input on the flop's own output, as before stitching
write("si_looped.v", pins["QN"])

# scan input on the flop's functional data
write("si_functional.v", pins["D"])

# first lockup latch held closed by a tie-high net, which only the shift shows
latch = re.search(r"\n\s*DLL\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S)
tie = re.search(r"\n\s*TIEHI\w+\s+(?:\\\S+|\w+)\s*\(\s*\.H\(([^()]*)\)\s*\);", text)
if latch is None or tie is None:
    raise SystemExit(f"no lockup latch or tie-high cell in {args.netlist}")
closed = re.sub(r"\.CLK\([^()]*\)", lambda found: f".CLK({tie.group(1)})", latch.group(0))
with open(os.path.join(args.output_dir, "lockup_closed.v"), "w") as file:
    file.write(text[:latch.start()] + closed + text[latch.end():])
print(f"lockup_closed.v: {latch.group(1).lstrip(chr(92))}/CLK moved to {tie.group(1).strip()}")
