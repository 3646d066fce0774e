import os
import re

import pya

# run by klayout -zz -r with -rd definition, output, platform, flavors, macros, allow_empty

# technology
# The kit's layer properties name the technology LEF relative to the working
# folder, and a DEF read without it loses its signal vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors.split()]

# routed top, with its cells and macros cleared for their own layout
layout = pya.Layout()
layout.read(definition, options)
top = layout.top_cell()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for flavor in flavors.split():
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))
for path in macros.split():
    layout.read(path)

# top cell alone
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top.name).copy_tree(top)

# The kit ships no layout for its fake RAMs, so those cells stay empty.
empty = [cell.name for cell in final.each_cell() if cell.is_empty()]
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
if missing:
    raise SystemExit(f"{len(missing)} cells have no layout, first {missing[:5]}")
final.write(output)
print(f"gds: {output}, {final.cells()} cells, empty {sorted(set(empty))}")
