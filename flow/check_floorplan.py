import fnmatch
import os
import re
import sys

import odb

# pin edges by level
EDGES = {
    "tce_source": {
        "north": ["trace_*", "clk_src", "rst_src_n", "clk_scan", "scan_in_src*", "scan_out_src*"],
        "south": ["fifo_*", "clk_core", "rst_core_n", "test_mode", "scan_en", "scan_in_core*", "scan_out_core*"],
    },
    "tce_top": {
        "north": ["trace*", "clk_src*", "rst_src*", "clk_scan", "scan_in_src*", "scan_out_src*"],
        "south": ["axis_*", "clk_core", "rst_core_n"],
        "west": ["test_mode", "scan_en", "scan_in_core[[]0]", "scan_in_core[[]1]", "scan_in_core[[]2]",
                 "scan_in_core[[]3]", "scan_out_core[[]0]", "scan_out_core[[]1]", "scan_out_core[[]2]",
                 "scan_out_core[[]3]"],
        "east": ["scan_in_core*", "scan_out_core*"],
    },
}

# the specification's floorplan targets
UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
ASPECT_LIMITS = {"tce_source": (0.95, 1.05), "tce_top": (1.8, 2.2)}
TOP_LAYER = {"tce_source": "M6", "tce_top": "M7"}
TOP_SUPPLY_LAYER = {"tce_source": "M6", "tce_top": "M9"}
MACRO_HALO_UM = 2.0

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def edge_of(box, die):
    distances = {
        "north": die.yMax() - box.yMax(),
        "south": box.yMin() - die.yMin(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    return min(distances, key=distances.get)


def expected_edge(level, name):
    for edge, patterns in EDGES[level].items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge
    return None


def synthesized_area(path):
    with open(path) as report:
        for line in report:
            match = re.search(r"Chip area for module '\\\S+': ([0-9.]+)", line)
            if match:
                return float(match.group(1))
    raise SystemExit(f"no chip area in {path}")


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
level = block.getName()
if level not in EDGES:
    raise SystemExit(f"no floorplan targets for {level}")
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
build = os.path.dirname(sys.argv[1])

# outline and utilization
core_area = core.dx() * core.dy() / micron**2
floorplan_utilization = synthesized_area(os.path.join(build, "synth_stat.txt")) / core_area
if abs(floorplan_utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
    fail(f"synthesized area fills {floorplan_utilization:.1%} of the core, not {UTILIZATION:.0%}")
placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                  for inst in block.getInsts()) / micron**2
aspect = die.dx() / die.dy()
low, high = ASPECT_LIMITS[level]
if not low <= aspect <= high:
    fail(f"outline {die.dx() / micron:.2f} x {die.dy() / micron:.2f} um has aspect {aspect:.2f}")
print(f"outline {die.dx() / micron:.2f} x {die.dy() / micron:.2f} um, aspect {aspect:.3f}, "
      f"utilization {floorplan_utilization:.1%} at synthesis, {placed_area / core_area:.1%} placed")

# pins
top_layer = layer_number(TOP_LAYER[level])
pins = 0
for port in block.getBTerms():
    net = port.getNet()
    special = net is not None and net.isSpecial()
    for pin in port.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            if special:
                if layer != TOP_SUPPLY_LAYER[level]:
                    fail(f"supply pin {port.getName()} on {layer}")
                continue
            pins += 1
            if layer_number(layer) > top_layer:
                fail(f"pin {port.getName()} on {layer}, above {TOP_LAYER[level]}")
            expected = expected_edge(level, port.getName())
            found = edge_of(box, die)
            if expected is None:
                fail(f"pin {port.getName()} has no edge in the plan")
            elif found != expected:
                fail(f"pin {port.getName()} on the {found} edge, planned {expected}")
    if not port.getBPins() and not special:
        fail(f"port {port.getName()} has no pin")
print(f"pins: {pins} signal pins checked against their edges and layers")

# supply wires
for net in block.getNets():
    if not net.isSpecial():
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer_number(layer.getName()) > layer_number(TOP_SUPPLY_LAYER[level]):
                fail(f"{net.getName()} strap on {layer.getName()}, above {TOP_SUPPLY_LAYER[level]}")
                break

# macros: orientation, keep-out and pins toward the logic
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
centre = (die.xMin() + die.xMax()) / 2
for macro in macros:
    name = macro.getName()
    orient = macro.getOrient()
    if orient not in ("R0", "MY", "MX", "R180"):
        fail(f"macro {name} turned to {orient}")
    box = macro.getBBox()
    halo = macro.getHalo()
    if halo is None:
        near = [inst.getName() for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.isPlaced()
                and inst.getBBox().xMax() > box.xMin() - MACRO_HALO_UM * micron
                and inst.getBBox().xMin() < box.xMax() + MACRO_HALO_UM * micron
                and inst.getBBox().yMax() > box.yMin() - MACRO_HALO_UM * micron
                and inst.getBBox().yMin() < box.yMax() + MACRO_HALO_UM * micron
                and inst.getMaster().getType() != "CORE_WELLTAP"]
        if near:
            fail(f"macro {name} has {len(near)} cells inside its {MACRO_HALO_UM} um keep-out")
    pin_x = [shape.xMin() for iterm in macro.getITerms() if iterm.getNet() and not iterm.getNet().isSpecial()
             for shape in [iterm.getBBox()]]
    macro_centre = (box.xMin() + box.xMax()) / 2
    if pin_x and abs(macro_centre - centre) > die.dx() / 4:
        pins_west = sum(pin_x) / len(pin_x) < macro_centre
        if pins_west != (macro_centre > centre):
            fail(f"macro {name} has its pins away from the centre")
print(f"macros: {len(macros)} checked")

# scan
flops = [inst for inst in block.getInsts() if re.match(r"(DFF|SDF)", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if inst.getMaster().getName().startswith("DFFHQN")]
if plain:
    fail(f"{len(plain)} flops without scan, first {plain[0]}")
def source_net(net):
    # walk back through repair buffers to the net that a cell output drives
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return net
        net = drivers[0].getInst().findITerm("A").getNet()
    return net


enable = block.findNet("scan_en")
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master.startswith(("SDF", "ICG")):
        net = inst.findITerm("SE").getNet()
        if net is None or source_net(net) != enable:
            fail(f"{inst.getName()} has its scan enable off scan_en")

stitched = 0
for inst in flops:
    if not inst.getMaster().getName().startswith("SDF"):
        continue
    scan_in = inst.findITerm("SI").getNet()
    if scan_in is not None and source_net(scan_in) != source_net(inst.findITerm("QN").getNet()):
        stitched += 1
if stitched:
    fail(f"{stitched} scan inputs stitched, but chains are not checked by domain yet")
else:
    print(f"scan: {len(flops)} flops, none plain, chains not stitched yet")

print(f"{'FLOORPLAN CHECK FAIL' if failures else 'FLOORPLAN CHECK PASS'} ({len(failures)} failures)")
sys.exit(1 if failures else 0)
