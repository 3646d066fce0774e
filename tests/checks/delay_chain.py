import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("instance")
parser.add_argument("pin")
parser.add_argument("--length", type=int, default=16)
parser.add_argument("--cell", default="BUFx2_ASAP7_75t_R")
args = parser.parse_args()

with open(args.netlist) as file:
    text = file.read()

# the instance's connection block, up to its closing ");"
name = re.escape("\\" + args.instance + " ") if re.search(r"[^\w]", args.instance) else re.escape(args.instance)
match = re.search(r"\n\s*\w+\s+" + name + r"\s*\((.*?)\);", text, re.S)
if match is None:
    raise SystemExit(f"{args.instance} not found in {args.netlist}")
block = match.group(0)
connection = re.search(r"\." + args.pin + r"\(([^()]*)\)", block)
if connection is None:
    raise SystemExit(f"{args.instance} has no pin {args.pin}")
net = connection.group(1)

# buffers from the old net to the pin
chain = []
previous = net
for index in range(args.length):
    current = f"delay_chain_net_{index}"
    chain.append(f"  wire {current};\n  {args.cell} delay_chain_{index} (.A({previous}), .Y({current}));\n")
    previous = current
block = block.replace(connection.group(0), f".{args.pin}({previous})")
text = text[:match.start()] + block + text[match.end():]
end = text.rfind("endmodule")
text = text[:end] + "".join(chain) + text[end:]

with open(args.output, "w") as file:
    file.write(text)
print(f"{args.output}: {args.length} x {args.cell} between {net.strip()} and {args.instance}/{args.pin}")
