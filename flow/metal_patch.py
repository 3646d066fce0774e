import argparse
import csv
import glob
import json
import os
import random
import re
import subprocess
import sys
import tempfile

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import (MASK, WIDTH, SCAN_PINS, PatchError, Netlist, liberty_blocks, python_expression,  # noqa: E402
                       read_cells, database_netlist, verilog_netlist, simulate, state_values, endpoints)

# yosys gates and the spare cells that carry them
GATES = {
    "$_NOT_": ("INVx2_ASAP7_75t_L", {"A": "A"}),
    "$_BUF_": ("BUFx2_ASAP7_75t_L", {"A": "A"}),
    "$_NAND_": ("NAND2x1_ASAP7_75t_L", {"A": "A", "B": "B"}),
    "$_NOR_": ("NOR2x1_ASAP7_75t_L", {"A": "A", "B": "B"}),
    "$_XOR_": ("XOR2x1_ASAP7_75t_L", {"A": "A", "B": "B"}),
    "$_XNOR_": ("XNOR2x1_ASAP7_75t_L", {"A": "A", "B": "B"}),
    "$_AOI3_": ("AOI21x1_ASAP7_75t_L", {"A": "A1", "B": "A2", "C": "B"}),
    "$_OAI3_": ("OAI21x1_ASAP7_75t_L", {"A": "A1", "B": "A2", "C": "B"}),
    "$_AOI4_": ("AOI22x1_ASAP7_75t_L", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}),
    "$_OAI4_": ("OAI22x1_ASAP7_75t_L", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}),
}
ABC_GATES = "NAND,NOR,XOR,XNOR,AOI3,OAI3,AOI4,OAI4"
SPARE_FLOP = "SDFHx1_ASAP7_75t_L"
POLARITY_REACH_UM = 20.0
# A net that gains a spare input is routed again whole, so a net with few
# pins is worth some distance: each pin counts as this much.
PIN_WEIGHT_UM = 1.0


def read_functions(lib_dir, flavors):
    functions = {}
    for flavor in flavors:
        for path in sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{flavor}_SS_nldm_*.lib"))):
            for cell, body in liberty_blocks(open(path).read(), "cell"):
                for pin, pin_body in liberty_blocks(body, "pin"):
                    found = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                    if found:
                        functions.setdefault(cell, {})[pin] = python_expression(found.group(1))
    return functions


def centre(inst, micron):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def in_use(inst):
    net = output_net(inst)
    return net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--spares", required=True, help="the spare inventory of the database")
    parser.add_argument("--flavors", default="LVT RVT SLVT")
    parser.add_argument("--release-state", action="append", default=[], metavar="REGISTER=VALUE")
    parser.add_argument("--inserted-port", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--leaf-pattern", required=True,
                        help="clock leaf nets that the spare flop may join, a regular expression")
    parser.add_argument("--avoid-sinks", default="",
                        help="a leaf net that clocks a register matching this expression is not joined")
    parser.add_argument("--prefix", default="metal_")
    parser.add_argument("--work", required=True, help="folder for the mapping's files")
    parser.add_argument("--out", required=True, help="patched database")
    parser.add_argument("--def-out", required=True)
    parser.add_argument("--nets-out", required=True, help="nets whose wiring is made again, one a line")
    parser.add_argument("--plan-out", required=True)
    parser.add_argument("--inventory-out", required=True)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    flavors = options.flavors.split()
    cells = read_cells(options.lib_dir, flavors)
    functions = read_functions(options.lib_dir, flavors)
    database = odb.dbDatabase.create()
    odb.read_db(database, options.database)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    names = {}
    old = database_netlist(block, cells, names)
    new = verilog_netlist(options.netlist, cells)

    def db_inst(name):
        inst = block.findInst(names.get(name, name))
        if inst is None:
            raise PatchError(f"instance {name} is not in the database")
        return inst

    def db_net(name):
        net = block.findNet(names.get(name, name))
        if net is None:
            raise PatchError(f"net {name} is not in the database")
        return net

    generator = random.Random(20261225)
    words = {}

    def seed_words(key):
        if key not in words:
            words[key] = generator.getrandbits(WIDTH)
        return words[key]

    # changed endpoints and the new register
    constants = {"scan_en": 0}
    old_flops = {name for name, inst in old.instances.items() if cells[inst["master"]]["sequential"]}
    new_flops = {name for name, inst in new.instances.items() if cells[inst["master"]]["sequential"]}
    added_flops = sorted(new_flops - old_flops)
    missing = sorted(name for name in old_flops - new_flops if not name.startswith(("scan_lockup_", "spare_g")))
    if missing:
        raise PatchError(f"registers of the database missing from the netlist: {missing[:5]}")
    if len(added_flops) != 1:
        raise PatchError(f"one new register is handled, the netlist adds {added_flops}")
    flop_name = added_flops[0]
    new_flop = new.instances[flop_name]
    if [pin for pin in cells[new_flop["master"]]["inputs"] if pin not in SCAN_PINS] != ["D"] or \
            list(cells[new_flop["master"]]["outputs"]) != ["QN"]:
        raise PatchError(f"{flop_name} ({new_flop['master']}) is not a plain flop with D and QN")

    old_values, _ = simulate(old, cells, state_values(old, cells, seed_words), constants)
    new_values, new_order = simulate(new, cells, state_values(new, cells, seed_words), constants)
    release_state = {}
    for setting in options.release_state:
        name, value = setting.rsplit("=", 1)
        release_state[name] = 0 if value == "1" else MASK
    if sorted(release_state) != added_flops:
        raise PatchError(f"--release-state must name exactly the new register {flop_name}")
    release_values, _ = simulate(new, cells, state_values(new, cells, seed_words, release_state), constants)

    old_endpoints = endpoints(old, cells, options.inserted_port)
    new_endpoints = endpoints(new, cells, options.inserted_port)
    changed = []
    for key, new_net in sorted(new_endpoints.items()):
        if key[0] == flop_name:
            continue
        if key not in old_endpoints:
            raise PatchError(f"endpoint {key} of the netlist is not in the database")
        if release_values[new_net] != old_values[old_endpoints[key]]:
            raise PatchError(f"endpoint {key} differs even with {flop_name} at its release value")
        if new_values[new_net] != old_values[old_endpoints[key]]:
            changed.append(key)
    if not changed:
        raise PatchError("no endpoint changes")
    for key in changed:
        if key[0] == "port":
            raise PatchError(f"output port {key[1]} changes, and ports are not rewired")
    print(f"metal patch: {len(new_endpoints)} endpoints compared; new register {flop_name}; "
          f"changed {', '.join(f'{name}/{pin}' for name, pin in changed)}")

    # database nets by value
    old_drivers = old.drivers(cells)
    place_of = {}
    by_value = {}
    for net, word in old_values.items():
        if word in (0, MASK) or net not in old_drivers:
            continue
        driver = old_drivers[net][0]
        master = old.instances[driver]["master"]
        if driver.startswith("spare_g") or (cells[master]["sequential"] and not master.startswith(("DFF", "SDF"))):
            continue
        if db_net(net).getSigType() != "SIGNAL":
            continue
        place_of[net] = centre(db_inst(driver), micron)
        by_value.setdefault(word, []).append(net)

    old_loads = old.loads(cells)
    pin_count = {net: len(old_loads.get(net, [])) + 1 for net in place_of}

    affected = set(new_flop["pins"][pin] for pin in ("QN",) if pin in new_flop["pins"])
    for name in new_order:
        instance = new.instances[name]
        cell = cells[instance["master"]]
        if any(instance["pins"][pin] in affected for pin in cell["inputs"]):
            for pin in cell["outputs"]:
                net = instance["pins"].get(pin)
                if net is not None and new_values[net] != release_values[net]:
                    affected.add(net)

    # the changed logic as expressions over database nets
    # A net of the netlist that the database already computes is taken from
    # the nearest database net of either polarity. Where both polarities lie
    # close, each choice is mapped and the one with the fewest gates is kept,
    # since the other polarity can save an inverter.
    new_drivers = new.drivers(cells)
    peer = max(sorted(old_flops), key=lambda other: len(os.path.commonprefix([other, flop_name])))
    targets = [((name, pin), new_endpoints[(name, pin)], centre(db_inst(name), micron)) for name, pin in changed]
    targets.append((("@flop", "D"), new_flop["pins"]["D"], centre(db_inst(peer), micron)))

    def build(choice, leaves):
        inputs = {}

        def symbol_of(key):
            if key not in inputs:
                inputs[key] = f"in_{len(inputs)}"
            return inputs[key]

        def expression(net, near, memo):
            if net in memo:
                return memo[net]
            word = new_values[net]
            if word == 0:
                return "1'b0"
            if word == MASK:
                return "1'b1"
            if net not in affected:
                options_by_polarity = {}
                for polarity, key in ((0, word), (1, ~word & MASK)):
                    for candidate in by_value.get(key, []):
                        option = (distance(place_of[candidate], near) + PIN_WEIGHT_UM * pin_count[candidate],
                                  candidate)
                        if polarity not in options_by_polarity or option < options_by_polarity[polarity]:
                            options_by_polarity[polarity] = option
                if options_by_polarity:
                    leaves[net] = options_by_polarity
                    polarity = choice.get(net)
                    if polarity not in options_by_polarity:
                        polarity = min(options_by_polarity, key=lambda key: options_by_polarity[key])
                    candidate = options_by_polarity[polarity][1]
                    memo[net] = ("~" if polarity else "") + symbol_of(candidate)
                    return memo[net]
            driver = new_drivers.get(net)
            if driver is None:
                raise PatchError(f"net {net} has no driver and no match in the database")
            name, pin = driver
            instance = new.instances[name]
            if name == flop_name:
                memo[net] = symbol_of("@QN")
                return memo[net]
            if cells[instance["master"]]["sequential"]:
                raise PatchError(f"register output {net} has no match in the database")
            text = functions[instance["master"]][pin]
            pieces = {input_pin: expression(instance["pins"][input_pin], near, memo)
                      for input_pin in cells[instance["master"]]["inputs"]}
            text = re.sub(r"\b(\w+)\b", lambda match: f"({pieces[match.group(1)]})" if match.group(1) in pieces
                          else match.group(0), text)
            memo[net] = f"({text})"
            return memo[net]

        outputs = {}
        for key, net, near in targets:
            outputs[key] = expression(net, near, {})
        return inputs, outputs

    def map_logic(inputs, outputs, tag):
        output_symbols = {key: f"out_{index}" for index, key in enumerate(outputs)}
        ports = [f"  input {symbol}" for symbol in inputs.values()] + \
                [f"  output {symbol}" for symbol in output_symbols.values()]
        lines = ["module metal_logic (", ",\n".join(ports), ");"]
        for key, text in outputs.items():
            lines.append(f"  assign {output_symbols[key]} = {text.replace('~', '~ ')};")
        lines.append("endmodule")
        source = os.path.join(options.work, f"metal_logic_{tag}.v")
        mapped = os.path.join(options.work, f"metal_logic_{tag}.json")
        with open(source, "w") as file:
            file.write("\n".join(lines) + "\n")
        script = (f"read_verilog {source}; hierarchy -top metal_logic; proc; opt; techmap; opt -fast; "
                  f"abc -g {ABC_GATES}; opt_clean; write_json {mapped}")
        completed = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if completed.returncode != 0:
            raise PatchError(f"yosys failed on the changed logic: {completed.stderr[-500:]}")
        module = json.load(open(mapped))["modules"]["metal_logic"]
        for cell in module["cells"].values():
            if cell["type"] not in GATES:
                raise PatchError(f"yosys gave {cell['type']}, which no spare carries")
        return output_symbols, module

    leaves = {}
    build({}, leaves)
    open_leaves = sorted(net for net, by_polarity in leaves.items() if len(by_polarity) == 2
                         and abs(by_polarity[0][0] - by_polarity[1][0]) <= POLARITY_REACH_UM)
    if len(open_leaves) > 8:
        raise PatchError(f"{len(open_leaves)} inputs have both polarities near; the search is bounded at 8")
    trials = []
    for number in range(1 << len(open_leaves)):
        choice = {net: (number >> bit) & 1 for bit, net in enumerate(open_leaves)}
        inputs, outputs = build(choice, {})
        output_symbols, module = map_logic(inputs, outputs, number)
        reach = sum(leaves[net][choice.get(net, min(leaves[net], key=lambda key: leaves[net][key]))][0]
                    for net in leaves)
        trials.append((len(module["cells"]), reach, number, inputs, outputs, output_symbols, module))
        print(f"metal patch: choice {number}: {len(module['cells'])} gates, inputs at {reach:.1f} um with pins counted")
    _, _, number, inputs, outputs, output_symbols, module = min(trials, key=lambda trial: trial[:3])
    for key, text in outputs.items():
        print(f"metal patch: {key[0]}/{key[1]} = {text}")
    for key, symbol in inputs.items():
        print(f"metal patch: {symbol} is {key}")
    bit_name = {entry["bits"][0]: port for port, entry in module["ports"].items()}
    gates = [cell for _, cell in sorted(module["cells"].items())]
    print(f"metal patch: choice {number} kept, {len(gates)} gates: "
          + ", ".join(f"{sum(1 for g in gates if g['type'] == kind)} {GATES[kind][0]}"
                      for kind in GATES if any(g["type"] == kind for g in gates)))

    # nets of the mapping: inputs are database nets or the flop, gates drive new nets
    symbol_net = {symbol: key for key, symbol in inputs.items()}
    gate_output = {}
    for index, gate in enumerate(gates):
        bit = gate["connections"]["Y"][0]
        gate_output[bit] = index

    # spares
    inventory = list(csv.DictReader(open(options.spares)))
    group_place = {}
    for row in inventory:
        group_place.setdefault(row["group"], []).append((float(row["x_um"]), float(row["y_um"])))
    group_place = {group: mean(points) for group, points in group_place.items()}
    free = {}
    for row in inventory:
        inst = block.findInst(row["instance"])
        if inst is None:
            raise PatchError(f"spare {row['instance']} of the inventory is not in the database")
        if not in_use(inst):
            free.setdefault((row["group"], row["cell"]), []).append(row["instance"])
    for key in free:
        free[key].sort()

    def take(cell, near):
        choices = [(distance(group_place[group], near), group) for (group, master), names_left in free.items()
                   if master == cell and names_left]
        if not choices:
            raise PatchError(f"no unused spare {cell} is left")
        group = min(choices)[1]
        return free[(group, cell)].pop(0)

    def place_of_symbol(symbol):
        key = symbol_net[symbol]
        return None if key == "@QN" else place_of[key]

    # the flop: the group nearest the mean of its D inputs and its loads
    flop_points = []
    for symbol in inputs.values():
        if place_of_symbol(symbol) is not None:
            flop_points.append(place_of_symbol(symbol))
    for name, _ in changed:
        flop_points.append(centre(db_inst(name), micron))
    flop_spare = take(SPARE_FLOP, mean(flop_points))
    flop_place = centre(block.findInst(flop_spare), micron)

    # each gate at the group nearest the mean of what it joins
    def bit_place(bit, seen):
        if bit in ("0", "1"):
            return None
        if bit in gate_output and gate_output[bit] not in seen:
            return gate_place(gate_output[bit], seen | {gate_output[bit]})
        name = bit_name.get(bit)
        if name in symbol_net:
            return flop_place if symbol_net[name] == "@QN" else place_of[symbol_net[name]]
        return None

    def gate_place(index, seen):
        points = [bit_place(bits[0], seen) for pin, bits in gates[index]["connections"].items() if pin != "Y"]
        return mean([point for point in points if point is not None] or [flop_place])

    def load_places(bit):
        points = []
        for key, symbol in output_symbols.items():
            if module["ports"][symbol]["bits"][0] == bit:
                points.append(flop_place if key[0] == "@flop" else centre(db_inst(key[0]), micron))
        for gate in gates:
            if any(bits[0] == bit for pin, bits in gate["connections"].items() if pin != "Y"):
                points.append(None)
        return [point for point in points if point is not None]

    gate_spares = []
    for index, gate in enumerate(gates):
        points = [gate_place(index, {index})] + load_places(gate["connections"]["Y"][0])
        gate_spares.append(take(GATES[gate["type"]][0], mean(points)))

    # net names of the patch
    net_of_bit = {}
    for bit, index in gate_output.items():
        net_of_bit[bit] = f"{options.prefix}net_{index + 1}"
    flop_net = f"{options.prefix}net_register"
    for symbol, key in symbol_net.items():
        bit = module["ports"][symbol]["bits"][0]
        net_of_bit[bit] = flop_net if key == "@QN" else names.get(key, key)

    def net_for_bit(bit):
        if bit in ("0", "1"):
            raise PatchError("the mapping left a constant input; re-tying is not written")
        if bit not in net_of_bit:
            raise PatchError(f"bit {bit} of the mapping has no net")
        return net_of_bit[bit]

    plan = {"register": {"name": flop_name, "spare": flop_spare, "D": None, "QN": flop_net},
            "gates": [], "rewire": [], "inputs": {symbol: key for symbol, key in symbol_net.items()}}
    for index, gate in enumerate(gates):
        master, pins = GATES[gate["type"]]
        connections = {pins[pin]: net_for_bit(bits[0]) for pin, bits in gate["connections"].items() if pin != "Y"}
        connections["Y"] = net_for_bit(gate["connections"]["Y"][0])
        plan["gates"].append({"spare": gate_spares[index], "cell": master, "pins": connections})
    for key, symbol in output_symbols.items():
        net = net_for_bit(module["ports"][symbol]["bits"][0])
        if key[0] == "@flop":
            plan["register"]["D"] = net
        else:
            plan["rewire"].append({"instance": names.get(key[0], key[0]), "pin": key[1], "net": net})

    # clock leaf and scan place
    spare_flop = block.findInst(flop_spare)
    leaf_pattern = re.compile(options.leaf_pattern)
    avoid = re.compile(options.avoid_sinks) if options.avoid_sinks else None
    leaves = []
    for net in block.getNets():
        if not leaf_pattern.fullmatch(net.getName()):
            continue
        sinks = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if len(drivers) != 1 or not sinks:
            continue
        if avoid and any(avoid.search(iterm.getInst().getName()) for iterm in sinks):
            continue
        leaves.append((distance(centre(drivers[0].getInst(), micron), flop_place), net.getName()))
    if not leaves:
        raise PatchError("no clock leaf net is open to the spare flop")
    leaf = block.findNet(min(leaves)[1])
    stitch = None
    for iterm in sorted(leaf.getITerms(), key=lambda item: distance(centre(item.getInst(), micron), flop_place)):
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "CLK" and inst.getMaster().getName().startswith("SDF") \
                and inst.findITerm("SI").getNet() is not None and inst.findITerm("SE").getNet() is not None:
            stitch = inst
            break
    if stitch is None:
        raise PatchError(f"no scan flop on {leaf.getName()} to stitch ahead of")
    plan["register"].update({"clock": leaf.getName(), "stitch_ahead_of": stitch.getName(),
                             "scan_in": stitch.findITerm("SI").getNet().getName(),
                             "scan_enable": stitch.findITerm("SE").getNet().getName()})

    # edits
    changed_nets = set()

    # The spares and their tie nets are dont_touch until used. A used spare
    # keeps the mark once joined.
    def connect(inst, pin, net_name):
        touched = inst.isDoNotTouch()
        inst.setDoNotTouch(False)
        iterm = inst.findITerm(pin)
        previous = iterm.getNet()
        if previous is not None:
            changed_nets.add(previous.getName())
            previous_touched = previous.isDoNotTouch()
            previous.setDoNotTouch(False)
            iterm.disconnect()
            previous.setDoNotTouch(previous_touched)
        net = block.findNet(net_name)
        if net is None:
            net = odb.dbNet_create(block, net_name)
            net.setSigType("SIGNAL")
        net_touched = net.isDoNotTouch()
        net.setDoNotTouch(False)
        iterm.connect(net)
        net.setDoNotTouch(net_touched)
        inst.setDoNotTouch(touched)
        changed_nets.add(net.getName())

    for entry in plan["gates"]:
        inst = block.findInst(entry["spare"])
        for pin, net_name in entry["pins"].items():
            connect(inst, pin, net_name)
    for entry in plan["rewire"]:
        connect(block.findInst(entry["instance"]), entry["pin"], entry["net"])
    register = plan["register"]
    connect(spare_flop, "D", register["D"])
    connect(spare_flop, "QN", register["QN"])
    connect(spare_flop, "SE", register["scan_enable"])
    connect(spare_flop, "SI", register["scan_in"])
    connect(stitch, "SI", register["QN"])
    connect(spare_flop, "CLK", register["clock"])

    # the patched database against the netlist, on every endpoint
    patched_names = {}
    patched = database_netlist(block, cells, patched_names)
    overrides = {flop_spare: seed_words(("state", flop_name))}
    patched_state = state_values(patched, cells, seed_words, overrides)
    patched_values, _ = simulate(patched, cells, patched_state, constants)
    patched_endpoints = endpoints(patched, cells, options.inserted_port)
    misses = []
    for key, new_net in new_endpoints.items():
        target = (flop_spare, key[1]) if key[0] == flop_name else key
        if target not in patched_endpoints:
            raise PatchError(f"endpoint {key} is missing from the patched database")
        if patched_values[patched_endpoints[target]] != new_values[new_net]:
            misses.append(key)
    if misses:
        raise PatchError(f"{len(misses)} endpoints differ from the netlist after the patch, such as {misses[:5]}")
    print(f"metal patch: all {len(new_endpoints)} endpoints of the patched database equal the netlist "
          f"on {WIDTH} random states")

    # wires of the changed nets are made again
    for name in sorted(changed_nets):
        net = block.findNet(name)
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    plan["changed_nets"] = sorted(changed_nets)
    print(f"metal patch: spare flop {flop_spare} on {register['clock']}, ahead of {register['stitch_ahead_of']} "
          f"in its chain")
    for entry in plan["gates"]:
        print(f"metal patch: {entry['spare']} ({entry['cell']}) " +
              " ".join(f"{pin}={net}" for pin, net in sorted(entry["pins"].items())))
    print(f"metal patch: {len(changed_nets)} nets to route: {' '.join(sorted(changed_nets))}")

    odb.write_db(database, options.out)
    odb.write_def(block, options.def_out)
    with open(options.nets_out, "w") as file:
        file.write("\n".join(sorted(changed_nets)) + "\n")
    with open(options.plan_out, "w") as file:
        json.dump(plan, file, indent=2)
        file.write("\n")

    # the inventory with the used spares marked by the register input whose
    # logic they carry
    carried = {}
    for key, symbol in output_symbols.items():
        target = f"{flop_name}/D" if key[0] == "@flop" else f"{key[0]}/{key[1]}"
        waiting = [module["ports"][symbol]["bits"][0]]
        while waiting:
            bit = waiting.pop()
            if bit in gate_output:
                index = gate_output[bit]
                carried.setdefault(gate_spares[index], set()).add(target)
                waiting += [bits[0] for pin, bits in gates[index]["connections"].items() if pin != "Y"]
    used = {flop_spare: flop_name} | {spare: " ".join(sorted(targets)) for spare, targets in carried.items()}
    with open(options.inventory_out, "w", newline="") as file:
        fields = list(inventory[0].keys()) + ["used_by"]
        writer = csv.DictWriter(file, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        for row in inventory:
            row = dict(row)
            row["used_by"] = used.get(row["instance"], "")
            if row["instance"] in used:
                row["tied_low"] = ""
                row["open"] = ""
            writer.writerow(row)


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"ERROR metal patch: {error}")
        sys.exit(1)
