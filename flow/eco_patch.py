import argparse
import fnmatch
import glob
import os
import random
import re
import sys

import odb

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# scan and clock pins play no part in the functional comparison
SCAN_PINS = {"SE", "SI", "CLK"}


class PatchError(Exception):
    pass


# cell functions
def liberty_blocks(text, keyword):
    for match in re.finditer(r"\b%s\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        position = match.end()
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if closing < 0:
                raise PatchError(f"unbalanced {keyword} group {match.group(1)}")
            if 0 <= opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        yield match.group(1), text[match.end():position - 1]


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"(\w+)'", r"(~\1)", expression)
    if re.search(r"[^\w\s&|^~()]", expression):
        raise PatchError(f"function not understood: {function}")
    return expression.strip()


def read_cells(lib_dir, flavors):
    cells = {}
    for flavor in flavors:
        for path in sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{flavor}_SS_nldm_*.lib"))):
            text = open(path).read()
            for cell, body in liberty_blocks(text, "cell"):
                sequential = bool(re.search(r"\b(ff|latch)\s*\(", body)) or "clock_gating_integrated_cell" in body
                inputs = []
                outputs = {}
                for pin, pin_body in liberty_blocks(body, "pin"):
                    direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                    if not direction:
                        continue
                    if direction.group(1) == "input":
                        inputs.append(pin)
                    elif direction.group(1) == "output":
                        function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                        outputs[pin] = function.group(1) if function else None
                compiled = {}
                if not sequential:
                    for pin, function in outputs.items():
                        if function is None:
                            raise PatchError(f"{cell}/{pin} has no function")
                        compiled[pin] = compile(python_expression(function), f"{cell}/{pin}", "eval")
                cells[cell] = {"sequential": sequential, "inputs": inputs, "outputs": list(outputs),
                               "functions": compiled}
    if not cells:
        raise PatchError(f"no cell libraries in {lib_dir}")
    return cells


class Netlist:
    def __init__(self):
        self.instances = {}
        self.inputs = []
        self.outputs = []

    def add(self, name, master, pins):
        self.instances[name] = {"master": master, "pins": dict(pins)}

    def drivers(self, cells):
        result = {}
        for name, instance in self.instances.items():
            cell = cells[instance["master"]]
            for pin in cell["outputs"]:
                net = instance["pins"].get(pin)
                if net is not None:
                    result[net] = (name, pin)
        return result

    def loads(self, cells):
        result = {}
        for name, instance in self.instances.items():
            cell = cells[instance["master"]]
            for pin in cell["inputs"]:
                net = instance["pins"].get(pin)
                if net is not None:
                    result.setdefault(net, []).append((name, pin))
        return result


# release database
# The database escapes brackets in hierarchical names, the netlist does not.
def plain(name):
    return name.replace("\\", "")


def database_netlist(block, cells, names):
    netlist = Netlist()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master not in cells:
            if any(iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL"
                   for iterm in inst.getITerms()):
                raise PatchError(f"{inst.getName()} ({master}) is not in the libraries")
            continue
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() in ("SIGNAL", "CLOCK"):
                pins[iterm.getMTerm().getName()] = plain(net.getName())
                names[plain(net.getName())] = net.getName()
        names[plain(inst.getName())] = inst.getName()
        netlist.add(plain(inst.getName()), master, pins)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        names[plain(net.getName())] = net.getName()
        if bterm.getIoType() == "INPUT":
            netlist.inputs.append((plain(bterm.getName()), plain(net.getName())))
        else:
            netlist.outputs.append((plain(bterm.getName()), plain(net.getName())))
    return netlist


# synthesized netlist
def identifier(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def verilog_netlist(path, cells):
    text = open(path).read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        raise PatchError(f"{path}: one flat module expected")
    if re.search(r"^\s*assign\b", text, re.M):
        raise PatchError(f"{path}: assign statements are not handled")
    netlist = Netlist()
    widths = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            widths[name] = bits
            for bit in bits:
                (netlist.inputs if direction == "input" else netlist.outputs).append((bit, bit))
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        if master not in cells:
            raise PatchError(f"{path}: cell {master} is not in the libraries")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^)]*?)\s*\)", body):
            net = net.strip()
            if not net:
                continue
            if re.fullmatch(r"\d+'[bh][01]", net):
                raise PatchError(f"{path}: constant {net} on {name}/{pin}")
            pins[pin] = identifier(net)
        netlist.add(identifier(name), master, pins)
    if not netlist.instances:
        raise PatchError(f"{path}: no cell instances")
    return netlist


# simulation by random words
def simulate(netlist, cells, values, constants):
    values = dict(values)
    values.update(constants)
    drivers = netlist.drivers(cells)
    waiting = {}
    ready = []
    for name, instance in netlist.instances.items():
        cell = cells[instance["master"]]
        if cell["sequential"]:
            continue
        missing = 0
        for pin in cell["inputs"]:
            net = instance["pins"].get(pin)
            if net is None:
                raise PatchError(f"{name}/{pin} is unconnected")
            if net not in values:
                if net not in drivers:
                    raise PatchError(f"{net} at {name}/{pin} has no driver")
                missing += 1
                waiting.setdefault(net, []).append(name)
        instance["_missing"] = missing
        if missing == 0:
            ready.append(name)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        instance = netlist.instances[name]
        cell = cells[instance["master"]]
        scope = {pin: values[instance["pins"][pin]] for pin in cell["inputs"]}
        for pin in cell["outputs"]:
            net = instance["pins"].get(pin)
            if net is None:
                continue
            values[net] = eval(cell["functions"][pin], {}, scope) & MASK
            for follower in waiting.pop(net, []):
                netlist.instances[follower]["_missing"] -= 1
                if netlist.instances[follower]["_missing"] == 0:
                    ready.append(follower)
    if waiting:
        raise PatchError(f"{len(waiting)} nets are never computed, a combinational loop or an undriven net")
    return values, order


def state_values(netlist, cells, seed_words, overrides=None):
    values = {}
    for port, net in netlist.inputs:
        values[net] = seed_words(("port", port))
    for name, instance in netlist.instances.items():
        cell = cells[instance["master"]]
        if not cell["sequential"]:
            continue
        word = seed_words(("state", name))
        if overrides and name in overrides:
            word = overrides[name]
        for pin in cell["outputs"]:
            net = instance["pins"].get(pin)
            if net is None:
                continue
            values[net] = word if pin.endswith("N") else ~word & MASK
    return values


def endpoints(netlist, cells, inserted=()):
    result = {}
    for name, instance in netlist.instances.items():
        cell = cells[instance["master"]]
        if not cell["sequential"]:
            continue
        for pin in cell["inputs"]:
            if pin not in SCAN_PINS and pin in instance["pins"]:
                result[(name, pin)] = instance["pins"][pin]
    for port, net in netlist.outputs:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted):
            result[("port", port)] = net
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--flavors", default="LVT RVT SLVT")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inserted-port", action="append", default=[], metavar="PATTERN",
                        help="an output port that scan insertion drives, left out of the comparison")
    parser.add_argument("--release-state", action="append", default=[], metavar="REGISTER=VALUE",
                        help="a new register's value under which the netlist behaves as the database")
    options = parser.parse_args()

    cells = read_cells(options.lib_dir, options.flavors.split())
    database = odb.dbDatabase.create()
    odb.read_db(database, options.database)
    block = database.getChip().getBlock()
    names = {}
    old = database_netlist(block, cells, names)
    new = verilog_netlist(options.netlist, cells)

    generator = random.Random(20261224)
    words = {}

    def seed_words(key):
        if key not in words:
            words[key] = generator.getrandbits(WIDTH)
        return words[key]

    # functional mode: scan shift off
    constants = {"scan_en": 0}
    old_ports = {port for port, _ in old.inputs}
    new_ports = {port for port, _ in new.inputs}
    if old_ports != new_ports or {p for p, _ in old.outputs} != {p for p, _ in new.outputs}:
        raise PatchError("the ports differ between the database and the netlist")

    old_flops = {name for name, inst in old.instances.items() if cells[inst["master"]]["sequential"]}
    new_flops = {name for name, inst in new.instances.items() if cells[inst["master"]]["sequential"]}
    added_flops = sorted(new_flops - old_flops)
    removed_flops = sorted(name for name in old_flops - new_flops if not name.startswith("scan_lockup_"))
    if removed_flops:
        raise PatchError(f"registers of the database missing from the netlist: {removed_flops[:5]}")
    print(f"eco patch: {len(old.instances)} cells in the database, {len(new.instances)} in the netlist, "
          f"new registers {added_flops}")

    old_values, old_order = simulate(old, cells, state_values(old, cells, seed_words), constants)
    new_values, new_order = simulate(new, cells, state_values(new, cells, seed_words), constants)
    # the release behaviour: every new register held at the value given for it
    release_state = {}
    for setting in options.release_state:
        name, value = setting.rsplit("=", 1)
        release_state[name] = 0 if value == "1" else MASK
    if sorted(release_state) != added_flops:
        raise PatchError(f"--release-state must name exactly the new registers {added_flops}")
    release_values, _ = simulate(new, cells, state_values(new, cells, seed_words, release_state), constants)

    old_endpoints = endpoints(old, cells, options.inserted_port)
    new_endpoints = endpoints(new, cells, options.inserted_port)
    changed = []
    release_misses = []
    for key, new_net in sorted(new_endpoints.items()):
        if key[0] in added_flops:
            continue
        if key not in old_endpoints:
            raise PatchError(f"endpoint {key} of the netlist is not in the database")
        old_word = old_values[old_endpoints[key]]
        if release_values[new_net] != old_word:
            release_misses.append(key)
        if new_values[new_net] != old_word:
            changed.append(key)
    if release_misses:
        raise PatchError(f"{len(release_misses)} endpoints differ even with the new registers at reset, "
                         f"such as {release_misses[:5]}")
    print(f"eco patch: {len(new_endpoints)} endpoints compared, {len(changed)} changed")

    # old nets by value, either polarity
    by_value = {}
    old_drivers = old.drivers(cells)
    old_loads = old.loads(cells)
    old_level = {}
    for position, name in enumerate(old_order):
        for pin in cells[old.instances[name]["master"]]["outputs"]:
            net = old.instances[name]["pins"].get(pin)
            if net is not None:
                old_level[net] = position
    for net, word in old_values.items():
        # constant nets, scan_en among them, are never matched: a rare function of the
        # netlist would look equal to them
        if word == 0 or word == MASK:
            continue
        driver = old_drivers.get(net)
        if driver and cells[old.instances[driver[0]]["master"]]["sequential"]:
            if not old.instances[driver[0]]["master"].startswith(("DFF", "SDF")):
                continue
        by_value.setdefault(word, []).append(net)

    def old_match(word):
        for polarity, key in ((0, word), (1, ~word & MASK)):
            nets = by_value.get(key)
            if nets:
                return min(nets, key=lambda net: old_level.get(net, -1)), polarity
        return None, None

    new_drivers = new.drivers(cells)
    affected = set()
    for name in added_flops:
        for pin in cells[new.instances[name]["master"]]["outputs"]:
            net = new.instances[name]["pins"].get(pin)
            if net is not None:
                affected.add(net)
    for name in new_order:
        instance = new.instances[name]
        cell = cells[instance["master"]]
        if any(instance["pins"][pin] in affected for pin in cell["inputs"]):
            for pin in cell["outputs"]:
                net = instance["pins"].get(pin)
                if net is not None and new_values[net] != release_values[net]:
                    affected.add(net)

    patch = {"instances": [], "rewire": [], "remove": [], "flops": []}
    realized = {}
    counter = [0]

    net_names = {}

    def new_net_name(net):
        if net not in net_names:
            net_names[net] = f"{options.prefix}net_{len(net_names) + 1}"
        return net_names[net]

    def inverter(net):
        counter[0] += 1
        output = f"{options.prefix}net_inverted_{counter[0]}"
        patch["instances"].append({"name": f"{options.prefix}cell_{counter[0]}",
                                   "master": "INVx2_ASAP7_75t_L", "pins": {"A": net, "Y": output}})
        return output

    def realize(net):
        if net in realized:
            return realized[net]
        if net not in affected and new_values[net] not in (0, MASK):
            match, polarity = old_match(new_values[net])
            if match is not None:
                realized[net] = match if polarity == 0 else inverter(match)
                return realized[net]
        driver = new_drivers.get(net)
        if driver is None:
            raise PatchError(f"net {net} of the netlist has no driver and no match in the database")
        name, _ = driver
        instance = new.instances[name]
        cell = cells[instance["master"]]
        if cell["sequential"]:
            if name not in added_flops:
                raise PatchError(f"register output {net} has no match in the database")
            realized[net] = instance["pins"][_]
            return realized[net]
        pins = {}
        for pin in cell["inputs"]:
            pins[pin] = realize(instance["pins"][pin])
        for pin in cell["outputs"]:
            if pin in instance["pins"]:
                pins[pin] = new_net_name(instance["pins"][pin])
                realized[instance["pins"][pin]] = pins[pin]
        counter[0] += 1
        patch["instances"].append({"name": f"{options.prefix}cell_{counter[0]}", "master": instance["master"],
                                   "pins": pins, "source": name})
        return realized[net]

    # new registers, with their inputs built
    for name in added_flops:
        instance = new.instances[name]
        cell = cells[instance["master"]]
        for pin in cell["outputs"]:
            if pin in instance["pins"]:
                realized[instance["pins"][pin]] = instance["pins"][pin]
    for name in added_flops:
        instance = new.instances[name]
        cell = cells[instance["master"]]
        pins = {}
        for pin in cell["inputs"] + cell["outputs"]:
            net = instance["pins"].get(pin)
            if net is None:
                continue
            pins[pin] = net if pin in cell["outputs"] or pin == "CLK" else realize(net)
        # The new register takes the clock net of the database register that
        # shares its clock in the netlist and most of its name.
        clock = instance["pins"].get("CLK")
        peers = [other for other in old_flops if other in new.instances
                 and new.instances[other]["pins"].get("CLK") == clock]
        if not peers:
            raise PatchError(f"no register of the database shares the clock of {name}")
        peer = max(sorted(peers), key=lambda other: len(os.path.commonprefix([other, name])))
        patch["flops"].append({"name": name, "master": instance["master"], "pins": pins, "peer": peer})

    # substitution at the first nets of each path that the database already computes
    below = set()
    frontier = []
    for name in new_order:
        instance = new.instances[name]
        cell = cells[instance["master"]]
        for pin in cell["outputs"]:
            net = instance["pins"].get(pin)
            if net is None or net not in affected:
                continue
            match, polarity = old_match(release_values[net])
            if match is not None:
                frontier.append((net, match, polarity))
                below.add(net)

    patched = Netlist()
    patched.inputs = list(old.inputs)
    patched.outputs = list(old.outputs)
    for name, instance in old.instances.items():
        patched.add(name, instance["master"], instance["pins"])
    ports_at = {net for _, net in old.outputs}

    def apply_instances():
        for entry in patch["instances"] + patch["flops"]:
            if entry["name"] not in patched.instances:
                patched.add(entry["name"], entry["master"], entry["pins"])

    def patched_values():
        apply_instances()
        values, order = simulate(patched, cells, state_values(patched, cells, seed_words), constants)
        return values, order

    def differences(values):
        result = {}
        for key, new_net in new_endpoints.items():
            net = patched_endpoints[key] if key in patched_endpoints else None
            if net is None:
                raise PatchError(f"endpoint {key} missing after the patch")
            word = values[net] ^ new_values[new_net]
            if word:
                result[key] = bin(word).count("1")
        return result

    patched_endpoints = {}

    def refresh_endpoints():
        patched_endpoints.clear()
        apply_instances()
        patched_endpoints.update(endpoints(patched, cells, options.inserted_port))

    refresh_endpoints()
    values, _ = patched_values()
    current = differences(values)
    print(f"eco patch: {len(current)} endpoints differ before substitution")
    for net, match, polarity in frontier:
        print(f"eco patch: {net} is {'the inverse of ' if polarity else ''}{match} in the release, "
              f"{len(old_loads.get(match, []))} loads")

    # Each load of a matched net is moved to the new function on its own, and
    # kept only where no endpoint gets worse and the differing bits decrease,
    # because the database can share that net with logic that keeps its
    # release function.
    substituted = 0
    for net, match, polarity in frontier:
        if match in ports_at or not current:
            continue
        snapshot = (len(patch["instances"]), dict(realized), counter[0])
        source = realize(net)
        if polarity:
            source = inverter(source)
        refresh_endpoints()
        kept = 0
        for load, pin in old_loads.get(match, []):
            if load.startswith(options.prefix) or load not in patched.instances:
                continue
            if pin in SCAN_PINS and cells[old.instances[load]["master"]]["sequential"]:
                continue
            previous = patched.instances[load]["pins"][pin]
            patched.instances[load]["pins"][pin] = source
            refresh_endpoints()
            try:
                trial = differences(patched_values()[0])
            except PatchError:
                trial = None
            better = trial is not None and all(key in current and trial[key] <= current[key] for key in trial) \
                and sum(trial.values()) < sum(current.values())
            if better:
                current = trial
                patch["rewire"].append({"instance": load, "pin": pin, "net": source})
                kept += 1
            else:
                patched.instances[load]["pins"][pin] = previous
                refresh_endpoints()
        if kept:
            substituted += 1
        else:
            for entry in patch["instances"][snapshot[0]:]:
                patched.instances.pop(entry["name"], None)
            del patch["instances"][snapshot[0]:]
            realized.clear()
            realized.update(snapshot[1])
            counter[0] = snapshot[2]
            refresh_endpoints()
    print(f"eco patch: {len(affected)} nets depend on the new registers, {len(frontier)} meet the database "
          f"first, {substituted} substituted, {len(current)} endpoints still differ")

    # the rest take the netlist's cones, matched against the patched database
    values, order = patched_values()
    by_value.clear()
    old_level.clear()
    for position, name in enumerate(order):
        for pin in cells[patched.instances[name]["master"]]["outputs"]:
            net = patched.instances[name]["pins"].get(pin)
            if net is not None:
                old_level[net] = position
    patched_drivers = patched.drivers(cells)
    for net, word in values.items():
        if word == 0 or word == MASK:
            continue
        driver = patched_drivers.get(net)
        if driver and cells[patched.instances[driver[0]]["master"]]["sequential"]:
            if not patched.instances[driver[0]]["master"].startswith(("DFF", "SDF")):
                continue
        by_value.setdefault(word, []).append(net)
    for net in list(realized):
        if values.get(realized[net]) != new_values.get(net):
            del realized[net]
    for key in sorted(current):
        if key[0] == "port":
            raise PatchError(f"output port {key[1]} differs and ports are not rewired")
        source = realize(new_endpoints[key])
        patched.instances[key[0]]["pins"][key[1]] = source
        patch["rewire"].append({"instance": key[0], "pin": key[1], "net": source})
    refresh_endpoints()
    misses = differences(patched_values()[0])
    if misses:
        raise PatchError(f"{len(misses)} endpoints still differ after the patch, such as {sorted(misses)[:5]}")

    # gates left without a load
    loads = patched.loads(cells)
    removed = set()
    changed_list = True
    while changed_list:
        changed_list = False
        for name, instance in patched.instances.items():
            if name in removed or name.startswith(options.prefix):
                continue
            cell = cells[instance["master"]]
            if cell["sequential"] or not cell["outputs"]:
                continue
            nets = [instance["pins"].get(pin) for pin in cell["outputs"]]
            if any(net is None for net in nets):
                continue
            if all(net not in ports_at and not any(load not in removed for load, _ in loads.get(net, []))
                   for net in nets):
                was_loaded = any(old_loads.get(net) for net in nets)
                if was_loaded:
                    removed.add(name)
                    changed_list = True
    patch["remove"] = sorted(removed)
    for name in removed:
        del patched.instances[name]
    refresh_endpoints()
    misses = differences(patched_values()[0])
    if misses:
        raise PatchError(f"{len(misses)} endpoints differ once the dead gates are removed")

    print(f"eco patch: {len(patch['instances'])} cells and {len(patch['flops'])} registers added, "
          f"{len(patch['rewire'])} pins rewired, {len(patch['remove'])} cells removed; "
          f"all {len(new_endpoints)} endpoints equal the netlist on {WIDTH} random states")
    write_tcl(patch, options.out, names)


def write_tcl(patch, path, names):
    def tcl_quote(text):
        return "{" + names.get(text, text) + "}"

    lines = ["# generated by flow/eco_patch.py"]
    nets = set()
    for entry in patch["instances"] + patch["flops"]:
        nets.update(entry["pins"].values())
    for entry in patch["rewire"]:
        nets.add(entry["net"])
    lines.append("set eco_cells {}")
    lines.append("set eco_flops {}")
    lines.append("set eco_nets {}")
    for net in sorted(nets):
        lines.append(f"eco_net {tcl_quote(net)}")
    for entry in patch["instances"]:
        pins = " ".join(f"{pin} {tcl_quote(net)}" for pin, net in sorted(entry["pins"].items()))
        if "source" in entry:
            lines.append(f"# {entry['name']} is {entry['source']} of the netlist")
        lines.append(f"eco_cell {tcl_quote(entry['name'])} {entry['master']} {{{pins}}}")
    for entry in patch["flops"]:
        pins = " ".join(f"{pin} {tcl_quote(net)}" for pin, net in sorted(entry["pins"].items()) if pin != "CLK")
        lines.append(f"eco_flop {tcl_quote(entry['name'])} {entry['master']} {{{pins}}} {tcl_quote(entry['peer'])}")
    for entry in patch["rewire"]:
        lines.append(f"eco_rewire {tcl_quote(entry['instance'])} {entry['pin']} {tcl_quote(entry['net'])}")
    for name in patch["remove"]:
        lines.append(f"eco_remove {tcl_quote(name)}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"ERROR eco patch: {error}")
        sys.exit(1)
