import os
import sys

source_dir, output_dir = sys.argv[1], sys.argv[2]
partition_dir = os.path.join(output_dir, "tce_source")
os.makedirs(os.path.join(partition_dir, "layout"), exist_ok=True)
os.makedirs(os.path.join(partition_dir, "parasitics"), exist_ok=True)

netlist = os.path.join(partition_dir, "layout", "final.v")
if os.path.lexists(netlist):
    os.remove(netlist)
os.symlink(os.path.abspath(os.path.join(source_dir, "layout", "final.v")), netlist)

# typical parasitics cut off after four nets in five
source_path = os.path.join(source_dir, "parasitics", "TT.spef")
output_path = os.path.join(partition_dir, "parasitics", "TT.spef")
with open(source_path) as source:
    total = sum(1 for line in source if line.startswith("*D_NET"))
limit = total * 4 // 5
kept = 0
with open(source_path) as source, open(output_path, "w") as output:
    for line in source:
        if line.startswith("*D_NET"):
            if kept == limit:
                break
            kept += 1
        output.write(line)
print(f"tce_source/parasitics/TT.spef: {kept} of {total} nets kept")

# top constraints without their case analysis
with open("constraints/tce_top.sdc") as source:
    lines = source.readlines()
kept_lines = [line for line in lines if not line.lstrip().startswith("set_case_analysis")]
with open(os.path.join(output_dir, "tce_top_no_case.sdc"), "w") as output:
    output.writelines(kept_lines)
print(f"tce_top_no_case.sdc: {len(lines) - len(kept_lines)} set_case_analysis lines left out")
