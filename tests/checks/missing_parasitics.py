import os
import sys

source_dir, output_dir = sys.argv[1], sys.argv[2]
os.makedirs(os.path.join(output_dir, "layout"), exist_ok=True)
os.makedirs(os.path.join(output_dir, "parasitics"), exist_ok=True)

netlist = os.path.join(output_dir, "layout", "final.v")
if os.path.lexists(netlist):
    os.remove(netlist)
os.symlink(os.path.abspath(os.path.join(source_dir, "layout", "final.v")), netlist)

# port nets and one internal net in twenty left out of each corner
for corner in ("SS", "FF"):
    source_path = os.path.join(source_dir, "parasitics", f"{corner}.spef")
    output_path = os.path.join(output_dir, "parasitics", f"{corner}.spef")
    kept = 0
    dropped_ports = 0
    dropped_internal = 0
    internal = 0
    with open(source_path) as source, open(output_path, "w") as output:
        block = None
        for line in source:
            if block is None:
                if line.startswith("*D_NET"):
                    block = [line]
                else:
                    output.write(line)
                continue
            block.append(line)
            if not line.startswith("*END"):
                continue
            if any(entry.startswith("*P ") for entry in block):
                dropped_ports += 1
            else:
                internal += 1
                if internal % 20 == 0:
                    dropped_internal += 1
                else:
                    output.writelines(block)
                    kept += 1
            block = None
    print(f"{corner}.spef: {kept} nets kept, {dropped_ports} port nets and "
          f"{dropped_internal} internal nets left out")
