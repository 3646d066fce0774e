import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="partition netlist with a used spare flop")
parser.add_argument("output_dir")
args = parser.parse_args()

with open(args.netlist) as file:
    text = file.read()
os.makedirs(args.output_dir, exist_ok=True)

# scan flops and tie nets
flops = {}
for match in re.finditer(r"\n\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    flops[match.group(1).lstrip("\\")] = (match, pins)
ties = {net.strip() for net in re.findall(r"\n\s*TIE(?:LO|HI)\w+\s+\S+\s*\(\s*\.[LH]\(([^()]*)\)\s*\);", text)}

# A used spare flop has none of these pins on a tie net.
used = sorted(name for name, (match, pins) in flops.items() if re.match(r"spare_g\d+_", name)
              and all(pins.get(pin, "").strip() not in ("", *ties) for pin in ("CLK", "SE", "SI", "D")))
if not used:
    raise SystemExit(f"{args.netlist} holds no used spare flop")
spare = used[0]
spare_pins = flops[spare][1]
following = sorted(name for name, (match, pins) in flops.items()
                   if pins.get("SI", "").strip() == spare_pins["QN"].strip())
if len(following) != 1:
    raise SystemExit(f"{len(following)} scan flops in {args.netlist} take SI from {spare}/QN, and 1 is needed")
tie = re.match(r"(spare_g\d+)_", spare).group(1) + "_lo"
if tie not in ties:
    raise SystemExit(f"no tie cell drives {tie} in {args.netlist}")


def set_si(name, net):
    match = flops[name][0]
    return match.start(), match.end(), re.sub(r"\.SI\([^()]*\)", lambda found: f".SI({net})", match.group(0))


# The spare keeps its clock, enable and data, and the chain closes around it
# as before the fix.
edits = sorted([set_si(spare, tie), set_si(following[0], spare_pins["SI"])], reverse=True)
edited = text
for start, end, block in edits:
    edited = edited[:start] + block + edited[end:]
with open(os.path.join(args.output_dir, "spare_off_chain.v"), "w") as file:
    file.write(edited)
print(f"spare_off_chain.v: {spare}/SI on {tie}, {following[0]}/SI back on {spare_pins['SI'].strip()}, "
      f"{spare}/CLK still on {spare_pins['CLK'].strip()}")
