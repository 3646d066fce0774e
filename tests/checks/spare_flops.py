import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="partition netlist with spare groups")
parser.add_argument("output_dir")
args = parser.parse_args()

with open(args.netlist) as file:
    text = file.read()
os.makedirs(args.output_dir, exist_ok=True)

# scan flops with their connection blocks
flops = {}
for match in re.finditer(r"\n\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    flops[match.group(1).lstrip("\\")] = (match, pins)
spares = sorted(name for name in flops if re.match(r"spare_g\d+_", name))
if len(spares) < 4:
    raise SystemExit(f"{args.netlist} holds {len(spares)} spare flops, and 4 are needed")
outputs = {pins["QN"].strip(): name for name, (match, pins) in flops.items() if "QN" in pins}
stitched = sorted(name for name, (match, pins) in flops.items()
                  if name not in spares and pins.get("SI", "").strip() in outputs)
if not stitched:
    raise SystemExit(f"no scan flop in {args.netlist} takes SI from another flop")
design_flop = stitched[0]
design_pins = flops[design_flop][1]


def set_pin(block, pin, net):
    if re.search(rf"\.{pin}\(", block):
        return re.sub(rf"\.{pin}\([^()]*\)", lambda found: f".{pin}({net})", block)
    return block.replace("(", f"(.{pin}({net}),\n    ", 1)


def write(file_name, changes, extra_wire=None):
    edited = text
    for name, pins in sorted(changes.items(), key=lambda item: flops[item[0]][0].start(), reverse=True):
        match = flops[name][0]
        block = match.group(0)
        for pin, net in pins.items():
            block = set_pin(block, pin, net)
        edited = edited[:match.start()] + block + edited[match.end():]
    if extra_wire is not None:
        edited = edited.replace("\n wire ", f"\n wire {extra_wire};\n wire ", 1)
    with open(os.path.join(args.output_dir, file_name), "w") as file:
        file.write(edited)


# spare flop clocked by the design's clock
clocked = spares[0]
write("spare_clocked.v", {clocked: {"CLK": design_pins["CLK"]}})
print(f"spare_clocked.v: {clocked}/CLK moved to {design_pins['CLK'].strip()}")

# spare flop renamed out of the spare pattern
renamed = spares[1]
new_name = renamed.replace("spare_g", "spare_flop_g", 1)
match = flops[renamed][0]
block = match.group(0).replace(renamed, new_name, 1)
with open(os.path.join(args.output_dir, "spare_renamed.v"), "w") as file:
    file.write(text[:match.start()] + block + text[match.end():])
print(f"spare_renamed.v: {renamed} renamed {new_name}")

# spare flop stitched in front of a design flop, on that flop's clock and enable
stitched_spare = spares[2]
link = f"{stitched_spare}_chain"
write("spare_on_chain.v", {
    stitched_spare: {"CLK": design_pins["CLK"], "SE": design_pins["SE"], "SI": design_pins["SI"], "QN": link},
    design_flop: {"SI": link},
}, extra_wire=link)
print(f"spare_on_chain.v: {stitched_spare} stitched between {design_pins['SI'].strip()} and {design_flop}/SI")

# spare flop with its scan enable on the design's
enabled = spares[3]
write("spare_enabled.v", {enabled: {"SE": design_pins["SE"]}})
print(f"spare_enabled.v: {enabled}/SE moved to {design_pins['SE'].strip()}")

# Top netlists around one instance of the partition, with a scan flop of the
# top's own and a spare group of its own.
ports = re.search(r"module\s+tce_source\s*\((.*?)\);(.*?)\n\s*(?:wire|[A-Z]\w+ )", text, re.S)
declarations = re.findall(r"\b(input|output)\s+(\[\d+:\d+\]\s*)?(\w+);", ports.group(2))
connections = []
top_ports = ["clk_scan", "scan_in_top", "scan_out_top"]
top_declarations = [" input clk_scan;", " input scan_in_top;", " output scan_out_top;"]
for direction, span, name in declarations:
    span = span.strip() + " " if span else ""
    if name == "clk_scan":
        connections.append(".clk_scan(clk_scan)")
        continue
    # the core tree carries clk_scan in test mode
    if name == "clk_core":
        connections.append(".clk_core(clk_scan)")
        continue
    if direction == "output" and not name.startswith("scan_out"):
        top_declarations.append(f" wire {span}{name};")
    else:
        top_ports.append(name)
        top_declarations.append(f" {direction} {span}{name};")
    connections.append(f".{name}({name})")


def top(file_name, spare_pins):
    pins = ",\n    ".join(f".{pin}({net})" for pin, net in spare_pins.items())
    lines = [f"module tce_top ({', '.join(top_ports)});"] + top_declarations + [
        " wire spare_g00_lo;",
        " wire top_chain;",
        " tce_source u_source0 (" + ",\n    ".join(connections) + ");",
        " SDFHx1_ASAP7_75t_R top_flop (.CLK(clk_scan),\n    .D(fifo_valid),\n    .QN(scan_out_top),\n"
        "    .SE(scan_en),\n    .SI(top_chain));",
        " BUFx2_ASAP7_75t_R top_scan_buffer (.A(scan_in_top),\n    .Y(top_chain));",
        " TIELOx1_ASAP7_75t_L spare_g00_tie_lo (.L(spare_g00_lo));",
        " TIEHIx1_ASAP7_75t_L spare_g00_tie_hi ();",
        " NAND2x1_ASAP7_75t_L spare_g00_nand2_0 (.A(spare_g00_lo),\n    .B(spare_g00_lo));",
        f" SDFHx1_ASAP7_75t_L spare_g00_flop ({pins});",
        "endmodule",
    ]
    with open(os.path.join(args.output_dir, file_name), "w") as file:
        file.write("\n".join(lines) + "\n")


tied = {"CLK": "spare_g00_lo", "D": "spare_g00_lo", "SE": "spare_g00_lo", "SI": "spare_g00_lo"}
top("top.v", tied)
print("top.v: tce_top with one partition, one scan flop and a spare group of its own")
top("top_spare_clocked.v", dict(tied, CLK="clk_scan"))
print("top_spare_clocked.v: the top's spare_g00_flop/CLK on clk_scan")
