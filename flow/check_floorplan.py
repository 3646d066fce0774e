import argparse
import fnmatch
import os
import re
import sys

import odb

# pin edges by level, matched against names without escapes
EDGES = {
    "tce_source": {
        "north": ["trace_*", "clk_src", "rst_src_n", "clk_scan", "scan_in_src*", "scan_out_src*"],
        "south": ["fifo_*", "clk_core", "rst_core_n", "test_mode", "scan_en", "scan_in_core*", "scan_out_core*"],
    },
    "tce_top": {
        "north": ["trace*", "clk_src*", "rst_src*", "clk_scan", "scan_in_src*", "scan_out_src*"],
        "south": ["axis_*", "clk_core", "rst_core_n"],
        "west": ["test_mode", "scan_en", "scan_in_core[[][0-5]]", "scan_out_core[[][0-5]]"],
        "east": ["scan_in_core[[][6-7]]", "scan_out_core[[][6-7]]"],
    },
}

# the specification's floorplan targets
UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
ASPECT_LIMITS = {"tce_source": (0.95, 1.05), "tce_top": (1.8, 2.2)}
TOP_LAYER = {"tce_source": "M6", "tce_top": "M7"}
TOP_SUPPLY_LAYER = {"tce_source": "M6", "tce_top": "M9"}
MACRO_HALO_UM = 2.0
RAM_MASTERS = ("fakeram_*", "fakeregfile_*")
PARTITION_MASTER = "tce_source"
GRID_UM = 2.16
TOP_CHANNEL_UM = 8.64
TOP_CHANNEL_LIMIT_UM = 10.0
TOP_NORTH_STRIP_UM = 2.16

# chains stitched at each level: output port, its input port and clock root
CHAINS = {
    "tce_source": [(f"scan_out_src[{i}]", f"scan_in_src[{i}]", "source_clock") for i in range(4)]
    + [("scan_out_core", "scan_in_core", "clk_core")],
    "tce_top": [(f"scan_out_core[{i}]", f"scan_in_core[{i}]", None) for i in range(4)],
}
# the partition's chains take a lockup latch at every change of clock branch
LOCKUP_AT_BRANCH = {"tce_source": True, "tce_top": False}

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


def unescaped(name):
    return name.replace("\\", "")


def expected_edge(level, name):
    name = unescaped(name)
    for edge, patterns in EDGES[level].items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge
    return None


def scan_area(block, micron):
    # area that the scan swap adds: each scan flop over the flop that synthesis
    # mapped, and each scan mux in front of a flop with a clear
    database = block.getDataBase()
    added = 0.0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        match = re.match(r"SDFHx(\d)_ASAP7_75t_(\w+)$", name)
        if match:
            mapped = database.findMaster(f"DFFHQNx{match.group(1)}_ASAP7_75t_{match.group(2)}")
            if mapped is None:
                raise SystemExit(f"no DFFHQNx{match.group(1)} for {inst.getName()}")
            added += (inst.getMaster().getWidth() - mapped.getWidth()) * inst.getMaster().getHeight()
        elif inst.getName().endswith("_scan_mux"):
            added += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    return added / micron**2


def synthesized_area(path):
    with open(path) as report:
        for line in report:
            match = re.search(r"Chip area for module '\\\S+': ([0-9.]+)", line)
            if match:
                return float(match.group(1))
    raise SystemExit(f"no chip area in {path}")


parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--chains", action="store_true", help="the database must hold stitched chains")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
level = block.getName()
if level not in EDGES:
    raise SystemExit(f"no floorplan targets for {level}")
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
build = os.path.dirname(arguments.database)

# outline and utilization
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
partitions = sorted((inst for inst in macros if inst.getMaster().getName() == PARTITION_MASTER),
                    key=lambda inst: inst.getBBox().xMin())
rams = [inst for inst in macros
        if any(fnmatch.fnmatchcase(inst.getMaster().getName(), pattern) for pattern in RAM_MASTERS)]
core_area = core.dx() * core.dy() / micron**2
placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                  for inst in block.getInsts()) / micron**2
aspect = die.dx() / die.dy()
low, high = ASPECT_LIMITS[level]
if not low <= aspect <= high:
    fail(f"outline {die.dx() / micron:.2f} x {die.dy() / micron:.2f} um has aspect {aspect:.2f}")
if level == "tce_source":
    inserted_area = synthesized_area(os.path.join(build, "synth_stat.txt")) + scan_area(block, micron)
    floorplan_utilization = inserted_area / core_area
    if abs(floorplan_utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"scan-inserted area fills {floorplan_utilization:.1%} of the core, not {UTILIZATION:.0%}")
    print(f"outline {die.dx() / micron:.2f} x {die.dy() / micron:.2f} um, aspect {aspect:.3f}, "
          f"utilization {floorplan_utilization:.1%} after the scan swap, {placed_area / core_area:.1%} placed")
else:
    # The top's outline follows from its partitions: four widths, three channels
    # and two margins of the channel's width, and half that high on the grid.
    if len(partitions) != 4:
        fail(f"{len(partitions)} partitions, planned 4")
    else:
        width = partitions[0].getMaster().getWidth() / micron
        planned_width = 4 * width + 5 * TOP_CHANNEL_UM
        planned_height = -(-round(planned_width / 2 / GRID_UM, 6) // 1) * GRID_UM
        if abs(die.dx() / micron - planned_width) > 0.01 or abs(die.dy() / micron - planned_height) > 0.01:
            fail(f"outline {die.dx() / micron:.2f} x {die.dy() / micron:.2f} um, "
                 f"planned {planned_width:.2f} x {planned_height:.2f} um")
    print(f"outline {die.dx() / micron:.2f} x {die.dy() / micron:.2f} um, aspect {aspect:.3f}, "
          f"{placed_area / core_area:.1%} of the core placed, partitions included")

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
# The strip between a partition's north edge and the die holds the top's
# port buffers, so a partition's keep-out leaves that side out.
centre = (die.xMin() + die.xMax()) / 2
halo = MACRO_HALO_UM * micron
for macro in macros:
    name = macro.getName()
    orient = macro.getOrient()
    if orient not in ("R0", "MY", "MX", "R180"):
        fail(f"macro {name} turned to {orient}")
    box = macro.getBBox()
    if macro.getHalo() is None:
        near = [inst.getName() for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.isPlaced()
                and inst.getBBox().xMax() > box.xMin() - halo
                and inst.getBBox().xMin() < box.xMax() + halo
                and inst.getBBox().yMax() > box.yMin() - halo
                and inst.getBBox().yMin() < (box.yMax() if macro in partitions else box.yMax() + halo)
                and inst.getMaster().getType() != "CORE_WELLTAP"]
        if near:
            fail(f"macro {name} has {len(near)} cells inside its {MACRO_HALO_UM} um keep-out")
    if macro in rams:
        pin_x = [iterm.getBBox().xMin() for iterm in macro.getITerms()
                 if iterm.getNet() and not iterm.getNet().isSpecial()]
        macro_centre = (box.xMin() + box.xMax()) / 2
        if pin_x and abs(macro_centre - centre) > die.dx() / 4:
            pins_west = sum(pin_x) / len(pin_x) < macro_centre
            if pins_west != (macro_centre > centre):
                fail(f"macro {name} has its pins away from the centre")

# partitions in a row under the north strip, partition 0 at the west
if level == "tce_top" and partitions:
    for index, inst in enumerate(partitions):
        box = inst.getBBox()
        if inst.getName() != f"u_source{index}":
            fail(f"{inst.getName()} is partition {index} from the west")
        strip = (die.yMax() - box.yMax()) / micron
        if abs(strip - TOP_NORTH_STRIP_UM) > 0.135:
            fail(f"{inst.getName()} is {strip:.2f} um below the north edge, planned {TOP_NORTH_STRIP_UM}")
        if index:
            channel = (box.xMin() - partitions[index - 1].getBBox().xMax()) / micron
            if channel > TOP_CHANNEL_LIMIT_UM or channel < 0:
                fail(f"channel of {channel:.2f} um west of {inst.getName()}")
print(f"macros: {len(macros)} checked, {len(partitions)} partitions, {len(rams)} RAMs")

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

# chains
# Each chain is followed back from its output port through buffers, flops
# (scan input, or the B2 input of the mux in front of a flop with a clear)
# and lockup latches to its input port.
def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    while True:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return net.getName()
        cell = drivers[0].getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = cell.findITerm("A").getNet()
        else:
            return net.getName()


def scan_input(inst):
    if inst.getMaster().getName().startswith("SDF"):
        return inst.findITerm("SI")
    mux = block.findInst(inst.getName() + "_scan_mux")
    return mux.findITerm("B2") if mux else None


def trace(port):
    elements = []
    net = port.getNet()
    while net is not None:
        if any(unescaped(bterm.getName()) != unescaped(port.getName()) for bterm in net.getBTerms()):
            return elements, [bterm.getName() for bterm in net.getBTerms()][0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return elements, None
        cell = drivers[0].getInst()
        master = cell.getMaster().getName()
        if master.startswith("BUF"):
            net = cell.findITerm("A").getNet()
        elif master.startswith("DLL"):
            elements.append(cell)
            net = cell.findITerm("D").getNet()
        elif re.match(r"(SDF|DFFASRHQN)", master):
            elements.append(cell)
            entry = scan_input(cell)
            net = entry.getNet() if entry else None
        else:
            return elements, None
        if len(elements) > len(flops) + 1000:
            return elements, None
    return elements, None


chained = {}
chains = 0
lockups = 0
for output_name, input_name, root in CHAINS[level]:
    port = next((bterm for bterm in block.getBTerms() if unescaped(bterm.getName()) == output_name), None)
    if port is None:
        fail(f"no port {output_name}")
        continue
    elements, start = trace(port)
    if not elements:
        if arguments.chains:
            fail(f"{output_name} is not driven by a chain")
        continue
    chains += 1
    elements.reverse()
    if start is None or unescaped(start) != input_name:
        fail(f"chain to {output_name} starts at {start}, not {input_name}")
    chain_flops = [inst for inst in elements if not inst.getMaster().getName().startswith("DLL")]
    roots = {clock_root(inst) for inst in chain_flops}
    if len(roots) != 1 or (root is not None and roots != {root}):
        fail(f"chain to {output_name} runs on {sorted(roots)}")
    for inst in chain_flops:
        if inst.getName() in chained:
            fail(f"{inst.getName()} is on two chains")
        chained[inst.getName()] = output_name
    if re.search(r"sync\.stage1", chain_flops[-1].getName()):
        fail(f"chain to {output_name} ends on the synchronizer stage {chain_flops[-1].getName()}")
    for first, second in zip(chain_flops, chain_flops[1:]):
        match = re.match(r"(.*sync)\.stage1(.*)$", first.getName())
        if match and not re.fullmatch(re.escape(match.group(1)) + r"\.(stage2|q)" + re.escape(match.group(2)),
                                      second.getName()):
            fail(f"{first.getName()} is followed by {second.getName()}, not its second stage")
    # a hop between two flops on different clock nets needs its lockup latch
    for first, second in zip(elements, elements[1:]):
        if first.getMaster().getName().startswith("DLL") or second.getMaster().getName().startswith("DLL"):
            continue
        if LOCKUP_AT_BRANCH[level] and first.findITerm("CLK").getNet() != second.findITerm("CLK").getNet():
            fail(f"{first.getName()} to {second.getName()} changes clock net without a lockup latch")
    chain_lockups = len(elements) - len(chain_flops)
    lockups += chain_lockups
    print(f"chain {output_name}: {len(chain_flops)} flops, {chain_lockups} lockup latches, on {sorted(roots)[0]}")

unchained = [inst.getName() for inst in flops if inst.getName() not in chained]
if chains and unchained:
    fail(f"{len(unchained)} flops on no chain, first {unchained[0]}")
if chains:
    print(f"scan: {len(flops)} flops on {chains} chains, {lockups} lockup latches")
else:
    print(f"scan: {len(flops)} flops, none plain, chains not stitched yet")

print(f"{'FLOORPLAN CHECK FAIL' if failures else 'FLOORPLAN CHECK PASS'} ({len(failures)} failures)")
sys.exit(1 if failures else 0)
