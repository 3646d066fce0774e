import os
import re
import shutil
import sys

source_dir, output_dir = sys.argv[1], sys.argv[2]
os.makedirs(output_dir, exist_ok=True)


# A copy of the hand-off in which every file is a link to the original, and
# the files to be altered are read from there and written in their place.
def copy(name):
    target = os.path.join(output_dir, name)
    if os.path.lexists(target):
        shutil.rmtree(target)
    for level in ("tce_source", "tce_top"):
        os.makedirs(os.path.join(target, level))
        for file in os.listdir(os.path.join(source_dir, level)):
            os.symlink(os.path.abspath(os.path.join(source_dir, level, file)), os.path.join(target, level, file))
    return target


def rewrite(folder, level, file, change):
    path = os.path.join(folder, level, file)
    with open(path) as stream:
        text = stream.read()
    os.remove(path)
    changed = change(text)
    if changed == text:
        raise SystemExit(f"{file}: nothing changed")
    with open(path, "w") as stream:
        stream.write(changed)


# one LEF pin of the partition renamed
folder = copy("lef_port_renamed")
rewrite(folder, "tce_source", "tce_source.lef",
        lambda text: re.sub(r"\b(PIN|END) fifo_pop\b", r"\1 fifo_pull", text))
print("lef_port_renamed: fifo_pop is fifo_pull in tce_source.lef")

# one Liberty pin of the partition turned around
folder = copy("liberty_direction")
rewrite(folder, "tce_source", "tce_source_FF.lib",
        lambda text: re.sub(r'(pin\("fifo_pop"\) \{\s*direction : )input', r"\1output", text, count=1))
print("liberty_direction: fifo_pop is an output in tce_source_FF.lib")


# The partition's netlist as an older write_verilog gave it, every bus bit a
# port of its own (\fifo_data[0] ).
def escaped(text):
    header, body = re.match(r"(module tce_source \(.*?\);)(.*)", text, re.S).groups()
    widths = {name: int(msb) + 1 for direction, msb, name in
              re.findall(r"^\s*(input|output) \[(\d+):0\] (\w+);", body, re.M)}
    for name, width in widths.items():
        bits = ",\n    ".join(f"\\{name}[{bit}] " for bit in range(width))
        header = re.sub(rf"\b{name}\b", lambda match: bits, header)
    for name, width in widths.items():
        body = re.sub(rf"^(\s*)(input|output) \[\d+:0\] {name};",
                      lambda match: "\n".join(f"{match.group(1)}{match.group(2)} \\{name}[{bit}] ;"
                                              for bit in range(width)), body, flags=re.M)
        body = re.sub(rf"(?<![\w\\]){name}\[(\d+)\]", rf"\\{name}[\1] ", body)
    return header + body


folder = copy("escaped_ports")
rewrite(folder, "tce_source", "tce_source.v", escaped)
print("escaped_ports: tce_source.v names every bus bit as a port of its own")

# one bus of the partition a bit short
folder = copy("short_bus")
rewrite(folder, "tce_source", "tce_source.v",
        lambda text: re.sub(r"input \[127:0\] trace_data;", "input [126:0] trace_data;", text))
print("short_bus: trace_data is 127 bits in tce_source.v")

# a port that the top does not have
folder = copy("unknown_port")
rewrite(folder, "tce_top", "tce_top_func_SS.sdc",
        lambda text: text.replace("[get_ports axis_tready]", "[get_ports axis_ready]"))
print("unknown_port: tce_top_func_SS.sdc names axis_ready")

# the AXI outputs left without an output delay
folder = copy("unconstrained_outputs")
rewrite(folder, "tce_top", "tce_top_func_FF.sdc",
        lambda text: re.sub(r"^set_output_delay .*\{axis_tdata\* axis_tvalid\}.*\n", "", text, flags=re.M))
print("unconstrained_outputs: tce_top_func_FF.sdc has no output delay on the AXI outputs")

# 20 ps more setup uncertainty on the source clock
folder = copy("uncertainty_raised")
rewrite(folder, "tce_source", "tce_source_func_SS.sdc",
        lambda text: text.replace("set_clock_uncertainty -setup 25 [get_clocks clk_src]",
                                  "set_clock_uncertainty -setup 45 [get_clocks clk_src]"))
print("uncertainty_raised: clk_src setup uncertainty 45 ps in tce_source_func_SS.sdc")

# one corner's parasitics missing
folder = copy("missing_parasitics")
os.remove(os.path.join(folder, "tce_top", "tce_top_FF.spef"))
print("missing_parasitics: no tce_top_FF.spef")

# one spare of the partition left out of its inventory
folder = copy("spare_not_listed")
rewrite(folder, "tce_source", "tce_source_spares.csv",
        lambda text: "\n".join(line for line in text.splitlines() if not line.startswith("spare_g00_nand2_0,")) + "\n")
print("spare_not_listed: spare_g00_nand2_0 is missing from tce_source_spares.csv")

# one spare flop's clock pin taken off its tie net and left open
folder = copy("spare_clock_open")
rewrite(folder, "tce_source", "tce_source.v",
        lambda text: text.replace("wire spare_g00_lo;", "wire spare_g00_lo;\n wire spare_g00_open;", 1)
        .replace("spare_g00_flop (.CLK(spare_g00_lo),", "spare_g00_flop (.CLK(spare_g00_open),", 1))
print("spare_clock_open: spare_g00_flop/CLK is on an undriven net in tce_source.v")

# A spare that the inventory marks used, with an input on its group's tie net.
# In a hand-off without a used spare, one is marked used in the inventory and
# its netlist connections are left tied.
folder = copy("used_spare_tied")
with open(os.path.join(source_dir, "tce_source", "tce_source_spares.csv")) as stream:
    rows = [line.split(",") for line in stream.read().splitlines()]
used = [row for row in rows[1:] if len(row) == 9 and row[8]]
if used:
    name, group, used_by = used[0][0], used[0][4], used[0][8]

    def tie_input(text):
        block = re.search(rf"\n\s*\w+\s+{name}\s*\(.*?\);", text, re.S)
        if block is None:
            raise SystemExit(f"tce_source.v: no {name}")
        pin = next(pin for pin in re.findall(r"\.(\w+)\(", block.group(0)) if pin not in ("Y", "QN", "Q"))
        tied = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({group}_lo)", block.group(0))
        print(f"used_spare_tied: {name}/{pin} is on {group}_lo in tce_source.v, used by {used_by} in the inventory")
        return text[:block.start()] + tied + text[block.end():]

    rewrite(folder, "tce_source", "tce_source.v", tie_input)
else:
    name = "spare_g05_aoi21"

    def mark_used(text):
        lines = text.splitlines()
        marked = [",".join(lines[0].split(",")[:8] + ["used_by"])]
        for line in lines[1:]:
            fields = line.split(",")[:8] + [""]
            if fields[0] == name:
                fields[6:9] = ["", "", "u_source_config.address_full_reg/D"]
            marked.append(",".join(fields))
        if not any(line.startswith(f"{name},") for line in lines):
            raise SystemExit(f"tce_source_spares.csv: no {name}")
        return "\n".join(marked) + "\n"

    rewrite(folder, "tce_source", "tce_source_spares.csv", mark_used)
    print(f"used_spare_tied: {name} is used in tce_source_spares.csv, with its inputs still on its tie net")
