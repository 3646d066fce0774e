import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys

LEVELS = ("tce_source", "tce_top")
MODES = ("func", "scan_shift", "scan_capture")
CORNERS = ("SS", "TT", "FF")
RAMS = ("fakeram_256x64", "fakeregfile_128x64")
MACROS = RAMS + ("tce_source",)

# Sign-off times the same extraction on the routed database, the plain
# constraints give its reference arrivals to 0.001 ps, and its report gives
# slack to 0.001 ps. On the signed-off runs every figure agreed to 0.001 ps, so
# 0.05 ps leaves room for rounding only, while a changed delay, exception,
# Liberty view or parasitic shows.
TOLERANCE_PS = 0.05

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, type=pathlib.Path)
parser.add_argument("--lib-dir", required=True, type=pathlib.Path)
parser.add_argument("--platform", required=True, type=pathlib.Path)
parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT")
parser.add_argument("--scratch", required=True, type=pathlib.Path)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--only", action="append", choices=("link", "ports", "spares", "timing"))
parser.add_argument("--level", action="append", choices=LEVELS)
parser.add_argument("--mode", action="append", choices=MODES)
parser.add_argument("--corner", action="append", choices=CORNERS)
args = parser.parse_args()
args.scratch.mkdir(parents=True, exist_ok=True)
levels = args.level or LEVELS
results = []


def report(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}" + (f": {detail}" if detail else ""), flush=True)


def level_file(level, name):
    return args.handoff / level / name


# The kit's clock gates give their falling CLK to GCLK arc a condition, and
# with scan_en tied high OpenSTA then disables the default arc as well, so no
# clock passes a gate in scan shift. Sign-off reads copies without that
# condition, and so does this check.
def cell_libraries(corner):
    found = sorted(args.lib_dir.glob(f"asap7sc7p5t_*_*VT_{corner}_nldm_2[12]*.lib"))
    if len(found) != 15:
        raise RuntimeError(f"{len(found)} {corner} cell libraries in {args.lib_dir}, 15 expected")
    libraries = []
    for path in found:
        if "_SEQ_" in path.name:
            copy = args.scratch / "liberty" / path.name
            if not copy.is_file():
                text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1",
                                      path.read_text())
                if not count:
                    raise RuntimeError(f"{path}: no clock gate arc condition to remove")
                copy.parent.mkdir(exist_ok=True)
                copy.with_suffix(".new").write_text(text)
                copy.with_suffix(".new").rename(copy)
            path = copy
        libraries.append(path)
    return libraries


def ram_libraries():
    found = [args.platform / "lib" / "NLDM" / f"{ram}.lib" for ram in RAMS]
    for path in found:
        if not path.is_file():
            raise RuntimeError(f"{path} not found")
    return found


def require(*paths):
    for path in paths:
        if not path.is_file() or path.stat().st_size == 0:
            raise RuntimeError(f"{path} not found")


def tcl_list(paths):
    return " ".join("{" + str(path) + "}" for path in paths)


def run(name, command, script, suffix, timeout=1800):
    path = args.scratch / f"{name}{suffix}"
    path.write_text(script)
    try:
        completed = subprocess.run(command + [str(path)], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"no answer within {timeout} s")
    text = completed.stdout + completed.stderr
    (args.scratch / f"{name}.log").write_text(text)
    return completed.returncode, text


def sta(name, script):
    return run(name, ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit"], script, ".tcl")


# Each session prints STAGE lines, so a message is charged to the step that gave it.
def stages(text):
    found = {}
    stage = "start"
    for line in text.splitlines():
        if line.startswith("STAGE "):
            stage = line.split()[1]
            found.setdefault(stage, [])
            continue
        found.setdefault(stage, []).append(line)
    return found


def messages(lines):
    return [line for line in lines if re.match(r"\s*(\[?(Warning|WARNING|Error|ERROR))", line)]


def guarded(name, work):
    try:
        work()
    except Exception as error:
        report(name, False, str(error))


# link
def link_yosys():
    require(level_file("tce_source", "tce_source.v"), level_file("tce_top", "tce_top.v"))
    libraries = cell_libraries("SS") + ram_libraries()
    script = "".join(f"read_liberty -lib {path}\n" for path in libraries)
    script += (f"read_verilog {level_file('tce_source', 'tce_source.v')}\n"
               f"read_verilog {level_file('tce_top', 'tce_top.v')}\n"
               "hierarchy -check -top tce_top\n"
               "select -assert-count 4 tce_top/t:tce_source\n")
    code, text = run("link_yosys", ["yosys", "-q", "-l", str(args.scratch / "link_yosys.yosys.log"), "-s"],
                     script, ".ys")
    problems = [line for line in text.splitlines() if re.search(r"ERROR|Warning", line)]
    if code or problems:
        report("link yosys tce_top with 4 tce_source", False,
               "; ".join(problems[:3]) or f"yosys exited with {code}")
    else:
        report("link yosys tce_top with 4 tce_source", True, "hierarchy -check clean")


def link_sta():
    require(level_file("tce_source", "tce_source.v"), level_file("tce_top", "tce_top.v"))
    libraries = cell_libraries("SS") + ram_libraries()
    script = f"""suppress_msg 1212
foreach lib [list {tcl_list(libraries)}] {{
  read_liberty $lib
}}
puts "STAGE link"
read_verilog {level_file('tce_source', 'tce_source.v')}
read_verilog {level_file('tce_top', 'tce_top.v')}
puts "LINKED [link_design tce_top]"
puts "STAGE count"
puts "COPIES [llength [get_cells -filter "ref_name == tce_source" *]]"
set open 0
foreach instance [sta::network_leaf_instances] {{
  if {{[$instance liberty_cell] eq "NULL"}} {{
    incr open
  }}
}}
puts "UNRESOLVED $open"
puts "STAGE end"
"""
    code, text = sta("link_sta", script)
    found = stages(text)
    problems = messages(found.get("link", []))
    copies = re.search(r"^COPIES (\d+)$", text, re.M)
    unresolved = re.search(r"^UNRESOLVED (\d+)$", text, re.M)
    linked = re.search(r"^LINKED 1$", text, re.M)
    passed = (code == 0 and "end" in found and not problems and linked and copies and unresolved
              and copies.group(1) == "4" and unresolved.group(1) == "0")
    detail = (f"{copies.group(1) if copies else '?'} copies, {unresolved.group(1) if unresolved else '?'} "
              f"cells without a Liberty view, {len(problems)} warnings")
    if problems:
        detail += f" ({problems[0].strip()})"
    elif code or "end" not in found:
        detail += f", sta exited with {code}"
    report("link sta tce_top with 4 tce_source", bool(passed), detail)


# ports
def verilog_ports(path, module):
    text = path.read_text()
    match = re.search(rf"\bmodule\s+{module}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise RuntimeError(f"no module {module} in {path}")
    order = [item.strip() for item in match.group(1).split(",")]
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;"
    for direction, msb, lsb, name in re.findall(pattern, match.group(2), re.M):
        name = name.lstrip("\\")
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        if msb and min(int(msb), int(lsb)) != 0:
            raise RuntimeError(f"{path}: bus {name} does not start at bit 0")
        ports[name] = (direction, width)
    missing = [name for name in order if name.lstrip("\\").strip() not in ports]
    if missing:
        raise RuntimeError(f"{path}: no direction for {missing[0]}")
    if len(order) != len(ports):
        raise RuntimeError(f"{path}: {len(order)} ports in the header and {len(ports)} declared")
    return ports


def gathered(bits, origin):
    ports = {}
    buses = {}
    for name, direction in bits.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = direction
        else:
            ports[name] = (direction, 1)
    for name, members in buses.items():
        if sorted(members) != list(range(len(members))):
            raise RuntimeError(f"{origin}: bits of {name} are not 0 to {len(members) - 1}")
        if len(set(members.values())) != 1:
            raise RuntimeError(f"{origin}: bits of {name} differ in direction")
        if name in ports:
            raise RuntimeError(f"{origin}: {name} is a pin and a bus")
        ports[name] = (next(iter(members.values())), len(members))
    return ports


def lef_ports(path, module):
    text = path.read_text()
    match = re.search(rf"^MACRO\s+{module}\s*$(.*?)^END\s+{module}\s*$", text, re.S | re.M)
    if not match:
        raise RuntimeError(f"no macro {module} in {path}")
    bits = {}
    supplies = set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        if not direction:
            raise RuntimeError(f"{path}: pin {name} has no direction")
        bits[name] = direction.group(1).lower()
    if not bits:
        raise RuntimeError(f"{path}: no signal pins")
    return gathered(bits, path), supplies


def liberty_ports(path, module, supplies):
    text = path.read_text()
    start = re.search(rf'^\s*cell\s*\(\s*"?{module}"?\s*\)', text, re.M)
    if not start:
        raise RuntimeError(f"no cell {module} in {path}")
    widths = {name: int(width) for name, width in
              re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)', text)}
    ports = {}
    depth = 0
    stack = []
    pending = None
    for token in re.finditer(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;',
                             text[start.start():]):
        if token.group(1):
            depth += 1
            stack.append((token.group(1), token.group(2)))
        elif token.group(0) == "}":
            depth -= 1
            stack.pop()
            if depth == 0:
                break
        elif len(stack) == 2 and stack[1][0] in ("pin", "bus"):
            kind, name = stack[1]
            entry = ports.setdefault(name, {"kind": kind})
            entry[token.group(3)] = token.group(4).strip()
    found = {}
    for name, entry in ports.items():
        if name in supplies:
            continue
        if "direction" not in entry:
            raise RuntimeError(f"{path}: {entry['kind']} {name} has no direction")
        width = 1
        if entry["kind"] == "bus":
            if entry.get("bus_type") not in widths:
                raise RuntimeError(f"{path}: bus {name} has no bus type")
            width = widths[entry["bus_type"]]
        found[name] = (entry["direction"], width)
    if not found:
        raise RuntimeError(f"{path}: no pins in cell {module}")
    return found


def compare_ports(reference, other):
    differences = []
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            differences.append(f"{name} missing")
        elif name not in reference:
            differences.append(f"{name} extra")
        elif reference[name] != other[name]:
            differences.append(f"{name} {reference[name][0]}[{reference[name][1]}] against "
                               f"{other[name][0]}[{other[name][1]}]")
    return differences


def ports(level):
    netlist = level_file(level, f"{level}.v")
    lef = level_file(level, f"{level}.lef")
    require(netlist, lef, *[level_file(level, f"{level}_{corner}.lib") for corner in CORNERS])
    reference = verilog_ports(netlist, level)
    abstract, supplies = lef_ports(lef, level)
    differences = [f"LEF {item}" for item in compare_ports(reference, abstract)]
    for corner in CORNERS:
        view = liberty_ports(level_file(level, f"{level}_{corner}.lib"), level, supplies)
        differences += [f"{corner} Liberty {item}" for item in compare_ports(reference, view)]
    buses = sum(1 for direction, width in reference.values() if width > 1)
    detail = (f"{len(reference)} ports ({buses} buses) in the netlist, LEF and 3 Liberty views"
              if not differences else f"{len(differences)} differences: " + "; ".join(differences[:4]))
    report(f"ports {level} netlist, LEF and Liberty", not differences, detail)


# spare cells
# A netlist with spares comes with their inventory, which must name exactly
# the netlist's spares, with their cells, and each tied pin on its group's tie
# net. A netlist without spares has no inventory. An unused spare lists every
# input of its cell as tied and its open outputs are on no net. From release
# 1.3 the inventory has a used_by column, and a spare used there must have
# every pin on a net other than a spare tie net, and each output read by
# another pin or a port.
SPARE = re.compile(r"^\s*(\w+)\s+(spare_g(\d+)_\w+)\s*\((.*?)\);", re.M | re.S)
INVENTORY = "instance,cell,x_um,y_um,group,domain,tied_low,open"
SPARE_TIE = re.compile(r"^spare_g\d+_lo$")


def cell_pins(cells):
    flavours = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
    found = {}
    texts = {}
    for cell in cells:
        flavour = flavours.get(cell.rsplit("_", 1)[-1])
        if flavour is None:
            raise RuntimeError(f"{cell} is no cell of the kit's three flavours")
        for path in sorted(args.lib_dir.glob(f"asap7sc7p5t_*_{flavour}_SS_nldm_2[12]*.lib")):
            text = texts.setdefault(path, path.read_text())
            start = re.search(rf"\bcell \({cell}\)\s*\{{", text)
            if start is None:
                continue
            following = re.search(r"\bcell \(", text[start.end():])
            body = text[start.end():start.end() + following.start()] if following else text[start.end():]
            found[cell] = dict(re.findall(r"\bpin \((\w+)\)\s*\{[^{}]*?direction : (\w+)", body))
            break
        if not found.get(cell):
            raise RuntimeError(f"no SS Liberty pins for {cell} in {args.lib_dir}")
    return found


def spares(level):
    netlist = level_file(level, f"{level}.v")
    inventory = level_file(level, f"{level}_spares.csv")
    require(netlist)
    text = netlist.read_text()
    module = re.search(rf"^module {level}\b.*?^endmodule", text, re.M | re.S)
    if module is None:
        raise RuntimeError(f"{netlist.name} has no module {level}")
    found = {}
    for cell, name, group, connections in SPARE.findall(module.group(0)):
        found[name] = (cell, group, dict(re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", connections)))
    if not inventory.is_file():
        detail = f"no spare cell in {netlist.name} and no inventory" if not found else \
            f"{len(found)} spares in {netlist.name} and no {inventory.name}"
        report(f"spares {level} inventory", not found, detail)
        return
    lines = inventory.read_text().splitlines()
    if not lines or lines[0] not in (INVENTORY, INVENTORY + ",used_by"):
        raise RuntimeError(f"{inventory.name} has no header line")
    columns = lines[0].count(",") + 1
    rows = []
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != columns:
            raise RuntimeError(f"{inventory.name}: unparsed line '{line}'")
        rows.append(fields + [""] * (9 - columns))

    # loads of every net in the module, ports included
    loads = {}
    for net in re.findall(r"\.\w+\(\s*([^()\s]*)\s*\)", module.group(0)):
        loads[net] = loads.get(net, 0) + 1
    for net in re.findall(r"^\s*assign\s+\S+\s*=\s*([^;\s]+)\s*;", module.group(0), re.M):
        loads[net] = loads.get(net, 0) + 1
    ports = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", module.group(0), re.M))
    pins = cell_pins(sorted({found[fields[0]][0] for fields in rows if fields[0] in found}))

    differences = []
    listed = set()
    used = 0
    for name, cell, _, _, group, _, tied, unconnected, used_by in rows:
        listed.add(name)
        if name not in found:
            differences.append(f"{name} not in the netlist")
            continue
        if found[name][0] != cell:
            differences.append(f"{name} is {found[name][0]} in the netlist, {cell} in the inventory")
        connections = found[name][2]
        cell_inputs = [pin for pin, direction in pins[found[name][0]].items() if direction == "input"]
        if not used_by:
            for pin in tied.split():
                if connections.get(pin) != f"{group}_lo":
                    differences.append(f"{name}/{pin} is on {connections.get(pin)}, not {group}_lo")
            for pin in sorted(set(cell_inputs) - set(tied.split())):
                differences.append(f"{name}/{pin} is an input left out of tied_low, while {name} is unused")
            for pin in unconnected.split():
                if connections.get(pin):
                    differences.append(f"{name}/{pin} is listed open and is on {connections[pin]}")
            continue
        used += 1
        if tied or unconnected:
            differences.append(f"{name} is used by {used_by} and still lists tied or open pins")
        for pin, direction in sorted(pins[found[name][0]].items()):
            net = connections.get(pin) or None
            if net is None:
                differences.append(f"{name}/{pin} is unconnected, while {name} is used by {used_by}")
            elif SPARE_TIE.match(net):
                differences.append(f"{name}/{pin} is on {net}, while {name} is used by {used_by}")
            elif direction == "output" and loads.get(net, 0) < 2 and net.split("[")[0] not in ports:
                differences.append(f"{name}/{pin} drives {net}, which nothing reads")
    differences += [f"{name} not in the inventory" for name in sorted(set(found) - listed)]
    groups = len({group for _, group, _ in found.values()})
    detail = (f"{len(found)} spares in {groups} groups, {used} of them used, as the inventory lists them"
              if not differences else f"{len(differences)} differences: " + "; ".join(differences[:4]))
    report(f"spares {level} inventory", not differences, detail)


# timing
def signoff_figures(level):
    for item in args.signoff:
        name, _, path = item.partition("=")
        if name == level:
            return json.loads(pathlib.Path(path).read_text())["figures"]
    raise RuntimeError(f"no sign-off report named for {level}")


def timing_script(level, mode, corner):
    netlist = level_file(level, f"{level}.v")
    sdc = level_file(level, f"{level}_{mode}_{corner}.sdc")
    spef = level_file(level, f"{level}_{corner}.spef")
    if not spef.is_file():
        spef = level_file(level, f"{level}.spef")
    if not spef.is_file():
        raise RuntimeError(f"neither {level}_{corner}.spef nor {level}.spef in {args.handoff / level}")
    require(netlist, sdc, spef)
    libraries = cell_libraries(corner)
    if level == "tce_top":
        view = level_file("tce_source", f"tce_source_{corner}.lib")
        require(view)
        libraries += ram_libraries() + [view]
    divider = "/"
    with open(spef) as file:
        for line in file:
            match = re.match(r"\*DIVIDER\s+(\S)", line)
            if match:
                divider = match.group(1)
                break
            if line.startswith("*D_NET"):
                break
    return f"""suppress_msg 1212
foreach lib [list {tcl_list(libraries)}] {{
  read_liberty $lib
}}
puts "STAGE netlist"
read_verilog {{{netlist}}}
puts "LINKED [link_design {level}]"
puts "STAGE parasitics"
sta::set_path_divider {{{divider}}}
read_spef {{{spef}}}
sta::set_path_divider /
puts "STAGE constraints"
read_sdc {{{sdc}}}
puts "STAGE setup"
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
puts "STAGE spares"
foreach pin [get_pins -quiet spare_g*/CLK] {{
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  puts "SPARE_CLOCK [get_full_name $pin] [join [lmap driver $drivers {{get_property [get_cells -of_objects $driver] ref_name}}] ,]"
}}
puts "STAGE macros"
foreach instance [sta::network_leaf_instances] {{
  if {{[$instance liberty_cell] ne "NULL" && [[$instance liberty_cell] name] in {{{" ".join(MACROS)}}}}} {{
    puts "MACRO [get_full_name $instance]"
  }}
}}
foreach port [all_outputs] {{
  puts "FANIN [get_full_name $port] [get_full_name [get_fanin -to $port -startpoints_only -flat]]"
}}
puts "STAGE slack"
puts "SLACK max [sta::worst_slack_cmd max]"
puts "SLACK min [sta::worst_slack_cmd min]"
puts "STAGE end"
"""


# A pin on a macro is timed by that macro's own sign-off, and so is an output
# that only a macro drives. The partition's view is written in the functional
# mode, so in the scan modes its checks and its scan outputs have no clock at
# the top, and its reset pins carry no check in any mode.
# A spare flop's clock pin is held low by its group's tie cell and is on no
# clock (specification, section Spare cells), so it is unclocked by design:
# such a pin is counted apart only when its one driver is a TIELO cell. Any
# other unclocked pin, a spare's on a net without that driver included, fails.
SPARE_CLOCK = re.compile(r"^spare_g\d+_\w+/CLK$")


def tied_spare_clocks(spare_lines):
    tied = set()
    for line in spare_lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SPARE_CLOCK" and SPARE_CLOCK.match(fields[1]) \
                and re.fullmatch(r"TIELO\w*", fields[2]):
            tied.add(fields[1])
    return tied


def setup_findings(lines, macro_lines, spare_lines=()):
    macros = {line.split()[1] for line in macro_lines if line.startswith("MACRO ")}
    tied = tied_spare_clocks(spare_lines)
    driven = set()
    for line in macro_lines:
        if line.startswith("FANIN "):
            port, *starts = line.split()[1:]
            if starts and all("/" in start and start.rsplit("/", 1)[0] in macros for start in starts):
                driven.add(port)
    own = []
    inside = []
    heading = None
    members = []

    def close():
        if heading is None:
            return
        kind = re.sub(r"^Warning: There (are|is) \d+ ", "", heading).rstrip(".")
        spares = [pin for pin in members if "unclocked" in kind and pin in tied]
        rest = [pin for pin in members if pin not in spares]
        local = [pin for pin in rest if pin not in driven and ("/" not in pin or pin.rsplit("/", 1)[0] not in macros)]
        if local or not members:
            own.append(f"{len(local) if members else '?'} {kind}" + (f", first {local[0]}" if local else ""))
        if len(rest) > len(local):
            inside.append(f"{len(rest) - len(local)} {kind} at macro pins or driven by them alone, left to the macros' own timing")
        if spares:
            inside.append(f"{len(spares)} spare flop clocks tied low by their groups' TIELO cells, on no clock")

    for line in lines:
        if not line.strip():
            continue
        if line.startswith(" "):
            members.append(line.strip())
            continue
        close()
        heading = line.strip()
        members = []
    close()
    return own, inside


def timing(level, mode, corner):
    name = f"timing {level} {mode} {corner}"
    try:
        figures = signoff_figures(level)
        expected = {side: figures.get(f"{word}_slack_{mode}_{corner}_ns")
                    for side, word in (("max", "setup"), ("min", "hold"))}
        for side, value in expected.items():
            if value is None:
                raise RuntimeError(f"sign-off report has no {side} slack for {mode} {corner}")
        code, text = sta(f"timing_{level}_{mode}_{corner}", timing_script(level, mode, corner))
    except Exception as error:
        return [(name, False, str(error))]
    found = stages(text)
    lines = []
    if code or "end" not in found:
        return [(name, False, f"sta stopped in stage {list(found)[-1]} with {code}: "
                 + " ".join(messages(text.splitlines())[:2]))]
    if not re.search(r"^LINKED 1$", text, re.M) or messages(found.get("netlist", [])):
        lines.append((f"{name} link", False, " ".join(messages(found.get("netlist", []))[:2]) or "not linked"))
    problems = messages(found.get("parasitics", []))
    lines.append((f"{name} parasitics", not problems,
                  problems[0].strip() if problems else "read without a warning"))
    problems = messages(found.get("constraints", []))
    lines.append((f"{name} constraints", not problems,
                  f"{len(problems)} warnings: {problems[0].strip()}" if problems else "every object matched"))
    own, inside = setup_findings(found.get("setup", []), found.get("macros", []), found.get("spares", []))
    detail = "; ".join(own[:3]) if own else "no unconstrained endpoint or unclocked register in the design's own logic"
    if inside:
        detail += f" ({'; '.join(inside)})"
    lines.append((f"{name} check_setup", not own, detail))
    slacks = dict(re.findall(r"^SLACK (max|min) (\S+)$", text, re.M))
    for side, word in (("max", "setup"), ("min", "hold")):
        try:
            measured = float(slacks[side]) * 1e12
        except (KeyError, ValueError):
            lines.append((f"{name} {word}", False, "no slack printed"))
            continue
        signed_off = expected[side] * 1e3
        difference = measured - signed_off
        lines.append((f"{name} {word}", abs(difference) <= TOLERANCE_PS,
                      f"{measured:.3f} ps, sign-off {signed_off:.3f} ps, difference {difference:+.3f} ps"))
    return lines


items = args.only or ("link", "ports", "spares", "timing")
if "link" in items:
    guarded("link yosys tce_top with 4 tce_source", link_yosys)
    guarded("link sta tce_top with 4 tce_source", link_sta)
if "ports" in items:
    for level in levels:
        guarded(f"ports {level} netlist, LEF and Liberty", lambda level=level: ports(level))
if "spares" in items:
    for level in levels:
        guarded(f"spares {level} inventory", lambda level=level: spares(level))
if "timing" in items:
    runs = [(level, mode, corner) for level in levels for mode in (args.mode or MODES)
            for corner in (args.corner or CORNERS)]
    # the corrected copies are written once, ahead of the sessions that share them
    for corner in args.corner or CORNERS:
        guarded(f"liberty {corner}", lambda corner=corner: cell_libraries(corner))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for lines in pool.map(lambda run: timing(*run), runs):
            for line in lines:
                report(*line)

failed = results.count(False)
print(f"{'FAIL' if failed or not results else 'PASS'} hand-off: {len(results) - failed} of {len(results)} checks pass")
sys.exit(1 if failed or not results else 0)
