import argparse
import fnmatch
import pathlib
import random
import re
import subprocess
import sys
import time

# pins held in shift, by level
# The partition's clk_core pin is fed from the top's core tree, which carries
# clk_scan in test mode, so the partition takes the scan clock on both pins.
LEVELS = {
    "tce_source": {"clocks": ["clk_scan", "clk_core"], "high": ["test_mode", "scan_en", "rst_*_n"]},
    "tce_top": {"clocks": ["clk_scan"], "high": ["test_mode", "scan_en", "rst_*_n"]},
}
EXTRA_CYCLES = 100
PERIOD_PS = 5000
SIMULATION_TIMEOUT_S = 1200

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
LOCKUP = re.compile(r"^DLL")
SCAN_FLOP = re.compile(r"^SDFH")
MUXED_FLOP = re.compile(r"^DFFASRHQN")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
MUX = re.compile(r"^AO22x")
TIE = re.compile(r"^TIE(LO|HI)")
SPARE_NAME = re.compile(r"^spare_g\d+_")
SPARE_TIED_PINS = ("CLK", "SE", "SI", "D")

errors = []


def error(message):
    errors.append(message)
    print(f"ERROR {message}")


class ParseError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}


def bits_of(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise ParseError(f"{path}: expected '{expected}', found '{token}' at token {position}")
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def identifier():
        token = take()
        return token[1:] if token.startswith("\\") else token

    def bit_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def expression(module):
        if peek() == ")":
            return []
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression(module))
                if take() == "}":
                    return bits
        token = take()
        if "'" in token:
            width, value = token.split("'")
            value = value[1:].replace("_", "")
            number = int(value, {"b": 2, "h": 16, "d": 10}[token.split("'")[1][0].lower()])
            return [f"const{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
        name = token[1:] if token.startswith("\\") else token
        if peek() == "[":
            take("[")
            first = int(take())
            if peek() == ":":
                take(":")
                last = int(take())
                take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            take("]")
            return [f"{name}[{first}]"]
        return bits_of(name, module.ranges)

    while position < len(tokens):
        take("module")
        module = Module(identifier())
        take("(")
        while take() != ")":
            pass
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                span = bit_range() if peek() == "[" else None
                while True:
                    name = identifier()
                    if span is not None:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.ports[name] = keyword
                        module.port_order.append(name)
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise ParseError(f"{path}: assign of unequal widths in {module.name}")
                for index, (target, source) in enumerate(zip(left, right)):
                    module.instances[f"assign {target}"] = ("assign", {"A": [source], "Y": [target]})
            else:
                cell = keyword[1:] if keyword.startswith("\\") else keyword
                if peek() == "#":
                    raise ParseError(f"{path}: parameterized instance of {cell} in {module.name}")
                name = identifier()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = identifier()
                    take("(")
                    pins[pin] = expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[name] = (cell, pins)
        take("endmodule")
        modules[module.name] = module
    return modules


def read_cell_pins(path):
    cells = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            current = cells.setdefault(match.group(1), {})
            continue
        match = re.match(r"\s*(input|output)\s+(?:reg\s+|wire\s+|logic\s+)?(\[[^\]]*\]\s*)?(\w+)\s*[;,]?", line)
        if match and current is not None:
            current[match.group(3)] = match.group(1)
    return cells


def read_model_pins(path):
    text = pathlib.Path(path).read_text()
    module = re.search(r"module\s+(\w+)", text).group(1)
    pins = {name: direction for direction, name in
            re.findall(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", text)}
    return module, pins


class Design:
    def __init__(self, module, modules, cell_pins):
        self.module = module
        self.modules = modules
        self.cell_pins = cell_pins
        self.driver = {}
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in bits_of(name, module.ranges):
                    self.driver[bit] = ("port", name, bit)
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                if self.direction(cell, pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if bit.startswith("const"):
                        continue
                    if bit in self.driver:
                        error(f"{module.name}: net {bit} has two drivers")
                    self.driver[bit] = ("pin", name, pin, index)
        self.resolved = {}

    def direction(self, cell, pin):
        if cell == "assign":
            return "output" if pin == "Y" else "input"
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        pins = self.cell_pins.get(cell)
        if pins is None:
            raise ParseError(f"no model for cell {cell}")
        return pins.get(pin)

    def pin(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def resolve(self, bit):
        # source of a control net behind buffers and inverters, with its parity
        if bit in self.resolved:
            return self.resolved[bit]
        parity = 0
        current = bit
        seen = set()
        while current not in seen:
            seen.add(current)
            if current is None or current.startswith("const"):
                break
            source = self.driver.get(current)
            if source is None:
                break
            if source[0] == "port":
                self.resolved[bit] = (source[1], parity)
                return self.resolved[bit]
            cell = self.module.instances[source[1]][0]
            if cell == "assign" or BUFFER.match(cell):
                current = self.pin(source[1], "A")
            elif INVERTER.match(cell):
                current = self.pin(source[1], "A")
                parity ^= 1
            else:
                break
        self.resolved[bit] = (current, parity)
        return self.resolved[bit]

    def on_scan_enable(self, bit, parity=0):
        return self.resolve(bit) == ("scan_en", parity)

    def on_tie(self, bit):
        source = self.driver.get(bit)
        return source is not None and source[0] == "pin" and TIE.match(self.module.instances[source[1]][0]) is not None


class Chain:
    def __init__(self, output):
        self.output = output
        self.input = None
        self.flops = []
        self.latches = 0
        self.parity = 0
        self.segments = []


def trace_module(name, modules, cell_pins, traced):
    # each chain is followed back from its scan output bit to a scan input bit
    if name in traced:
        return traced[name]
    module = modules[name]
    design = Design(module, modules, cell_pins)
    for instance, (cell, pins) in module.instances.items():
        if cell in modules:
            trace_module(cell, modules, cell_pins, traced)

    chains = {}
    count = {}
    for port in module.port_order:
        if module.ports[port] != "output" or not port.startswith("scan_out"):
            continue
        for bit in bits_of(port, module.ranges):
            chain = Chain(bit)
            chains[bit] = chain
            current = bit
            seen = set()
            while True:
                if current in seen:
                    error(f"{name}: chain {bit} loops at net {current}")
                    chain.input = None
                    break
                seen.add(current)
                source = design.driver.get(current)
                if source is None:
                    error(f"{name}: chain {bit} stops at undriven net {current}")
                    break
                if source[0] == "port":
                    if not source[1].startswith("scan_in"):
                        error(f"{name}: chain {bit} reaches input port {source[2]}, not a scan input")
                    else:
                        chain.input = source[2]
                    break
                instance, pin = source[1], source[2]
                cell = module.instances[instance][0]
                if cell == "assign" or BUFFER.match(cell):
                    current = design.pin(instance, "A")
                elif INVERTER.match(cell):
                    chain.parity ^= 1
                    current = design.pin(instance, "A")
                elif LOCKUP.match(cell):
                    chain.latches += 1
                    count[instance] = count.get(instance, 0) + 1
                    current = design.pin(instance, "D")
                elif SCAN_FLOP.match(cell) and pin == "QN":
                    if not design.on_scan_enable(design.pin(instance, "SE")):
                        error(f"{name}: {instance} has SE on {design.resolve(design.pin(instance, 'SE'))[0]}, not scan_en")
                    chain.flops.append(instance)
                    chain.parity ^= 1
                    current = design.pin(instance, "SI")
                elif MUXED_FLOP.match(cell) and pin == "QN":
                    data = design.pin(instance, "D")
                    mux = design.driver.get(data)
                    while mux is not None and mux[0] == "pin" and BUFFER.match(module.instances[mux[1]][0]):
                        mux = design.driver.get(design.pin(mux[1], "A"))
                    if mux is None or mux[0] != "pin" or not MUX.match(module.instances[mux[1]][0]):
                        error(f"{name}: {instance} has a clear and no scan mux on D")
                        break
                    mux_name = mux[1]
                    if not design.on_scan_enable(design.pin(mux_name, "B1")) \
                            or not design.on_scan_enable(design.pin(mux_name, "A1"), 1):
                        error(f"{name}: scan mux {mux_name} is not selected by scan_en")
                    chain.flops.append(instance)
                    chain.parity ^= 1
                    current = design.pin(mux_name, "B2")
                elif cell in modules:
                    sub_bit = bits_of(pin, modules[cell].ranges)[source[3]]
                    sub_chain = traced[cell].get(sub_bit)
                    if sub_chain is None or sub_chain.input is None:
                        error(f"{name}: chain {bit} reaches {instance}/{sub_bit}, which is no traced chain")
                        break
                    for check_pin in ("scan_en", "test_mode"):
                        pin_bit = design.pin(instance, check_pin)
                        if design.resolve(pin_bit) != (check_pin, 0):
                            error(f"{name}: {instance}/{check_pin} is not on port {check_pin}")
                    chain.segments.append((instance, sub_bit))
                    chain.flops.extend(f"{instance}/{flop}" for flop in reversed(sub_chain.flops))
                    chain.latches += sub_chain.latches
                    chain.parity ^= sub_chain.parity
                    in_name = sub_chain.input.split("[")[0]
                    position = bits_of(in_name, modules[cell].ranges).index(sub_chain.input)
                    connection = module.instances[instance][1].get(in_name, [])
                    if position >= len(connection):
                        error(f"{name}: {instance}/{sub_chain.input} is unconnected")
                        break
                    current = connection[position]
                else:
                    error(f"{name}: chain {bit} reaches {instance} ({cell}/{pin}), which is no chain element")
                    break
            chain.flops.reverse()
            if chain.input is not None and chain.input != bit.replace("scan_out", "scan_in", 1):
                error(f"{name}: chain {bit} starts at {chain.input}, not at its own scan input")

    # every scan element on exactly one chain, and every unused spare flop on none
    # A spare flop with clock, scan enable and inputs all tied is unused, and one
    # with none of them tied is in use and is scanned like any other flop. The
    # netlist decides, not the inventory, and a mix of the two is an error.
    place = {}
    for bit, chain in chains.items():
        for position, flop in enumerate(chain.flops):
            if "/" not in flop:
                count[flop] = count.get(flop, 0) + 1
                place[flop] = (bit, position + 1, len(chain.flops))
    unchained = []
    spares = []
    used_spares = []
    for instance, (cell, pins) in module.instances.items():
        if cell != "assign" and SEQUENTIAL.match(cell):
            if SPARE_NAME.match(instance):
                tied = [pin for pin in SPARE_TIED_PINS if design.on_tie(design.pin(instance, pin))]
                untied = [pin for pin in SPARE_TIED_PINS if pin not in tied]
                if not untied:
                    if instance in count:
                        error(f"{name}: spare flop {instance} is on a chain with clock, scan enable and inputs tied")
                    else:
                        spares.append(instance)
                    continue
                if tied:
                    nets = ", ".join(f"{pin} on {design.pin(instance, pin) or 'no net'}" for pin in untied)
                    error(f"{name}: spare flop {instance} has {nets}, which no tie cell drives, "
                          f"and {', '.join(tied)} still tied")
                elif instance in count:
                    used_spares.append(instance)
            if not (SCAN_FLOP.match(cell) or MUXED_FLOP.match(cell) or LOCKUP.match(cell)):
                error(f"{name}: {instance} ({cell}) is no scan flop")
            elif count.get(instance, 0) > 1:
                error(f"{name}: {instance} is on {count[instance]} chains")
            elif instance not in count:
                unchained.append(instance)
    if unchained:
        error(f"{name}: {len(unchained)} scan flops and latches are on no chain, among them {', '.join(sorted(unchained)[:5])}")
    if spares:
        print(f"{name}: {len(spares)} spare flops outside the chains")
    for instance in sorted(spares):
        nets = sorted({design.pin(instance, pin) for pin in SPARE_TIED_PINS})
        print(f"{name}: spare flop {instance} is kept outside the chains, with clock, scan enable and inputs "
              f"tied ({', '.join(nets)})")
    if spares or used_spares:
        print(f"{name}: {len(used_spares)} used spare flops on the chains")
    for instance in sorted(used_spares):
        bit, position, length = place[instance]
        print(f"{name}: used spare flop {instance} is element {position} of {length} from the input of chain {bit}, "
              f"clocked from {design.pin(instance, 'CLK')}")
    used = {}
    for chain in chains.values():
        for segment in chain.segments:
            used[segment] = used.get(segment, 0) + 1
    for instance, (cell, pins) in module.instances.items():
        if cell in modules:
            for sub_bit in traced[cell]:
                if used.get((instance, sub_bit), 0) != 1:
                    error(f"{name}: chain {instance}/{sub_bit} is on {used.get((instance, sub_bit), 0)} top chains")
    inputs = [chain.input for chain in chains.values() if chain.input is not None]
    for duplicate in sorted({bit for bit in inputs if inputs.count(bit) > 1}):
        error(f"{name}: {duplicate} starts more than one chain")
    traced[name] = chains
    return chains


def liberty_expression(text):
    # juxtaposed operands are ANDed, as in Liberty
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|\S", text)
    result = []
    previous = None
    for token in tokens:
        if not re.match(r"\w", token) and token not in "!()*+&|^":
            raise ParseError(f"Liberty function '{text}' has an operator that is not modelled")
        operand_start = token in "(!" or re.match(r"\w", token)
        if operand_start and previous is not None and (previous == ")" or re.match(r"\w", previous)):
            result.append("&")
        result.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return " ".join(result)


def cell_model(name, body):
    pins = {}
    functions = {}
    for match in re.finditer(r"\bpin \((\w+)\)\s*\{", body):
        following = re.search(r"\bpin \(|\bff \(|\blatch \(|\bstatetable \(", body[match.end():])
        segment = body[match.end():match.end() + following.start()] if following else body[match.end():]
        direction = re.search(r"direction : (\w+)", segment)
        if direction is None or direction.group(1) not in ("input", "output"):
            continue
        pins[match.group(1)] = direction.group(1)
        function = re.search(r"(?<!\w)function : \"([^\"]*)\"", segment)
        if function:
            functions[match.group(1)] = liberty_expression(function.group(1))
    lines = [f"module {name}({', '.join(pins)});"]
    lines += [f"  {direction} {pin};" for pin, direction in pins.items()]
    flop = re.search(r"\bff \((\w+),(\w+)\)\s*\{([^}]*)\}", body)
    latch = re.search(r"\blatch \((\w+),(\w+)\)\s*\{([^}]*)\}", body)
    for group, kind in ((flop, "ff"), (latch, "latch")):
        if group is None:
            continue
        state, inverse, attributes = group.groups()
        values = dict(re.findall(r"(\w+) : \"([^\"]*)\"", attributes))
        lines.append(f"  reg {state};")
        if any(re.search(rf"\b{inverse}\b", function) for function in functions.values()):
            lines.append(f"  wire {inverse} = ~{state};")
        if kind == "ff":
            clock = liberty_expression(values["clocked_on"])
            if not re.fullmatch(r"\w+", clock):
                lines.append(f"  wire clock = {clock};")
                clock = "clock"
            events = [f"posedge {clock}"]
            actions = []
            for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if control in values:
                    lines.append(f"  wire {control} = {liberty_expression(values[control])};")
                    events.append(f"posedge {control}")
                    actions.append(f"if ({control}) {state} <= {value};")
            actions.append(f"{state} <= {liberty_expression(values['next_state'])};")
            lines.append(f"  always @({' or '.join(events)})")
            lines.append("    " + "\n    else ".join(actions))
        else:
            lines.append(f"  wire enable = {liberty_expression(values['enable'])};")
            lines.append(f"  always @*\n    if (enable) {state} = {liberty_expression(values['data_in'])};")
    for pin, direction in pins.items():
        if direction == "output":
            if pin not in functions:
                return None
            lines.append(f"  assign {pin} = {functions[pin]};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def cell_models(lib_dir, out, used):
    libraries = sorted(pathlib.Path(lib_dir).glob("*_TT_*.lib"))
    if not libraries:
        raise ParseError(f"no TT Liberty in {lib_dir}")
    models = []
    gates = []
    for library in libraries:
        text = library.read_text()
        starts = [match for match in re.finditer(r"\bcell \((\w+)\)\s*\{", text)]
        for index, match in enumerate(starts):
            if match.group(1) not in used:
                continue
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            if "statetable" in body:
                gates.append(match.group(1))
                continue
            model = cell_model(match.group(1), body)
            if model is not None:
                models.append(model)

    # The clock gates' state is a statetable, so their model is written here:
    # a latch open while CLK is low, ANDed with CLK.
    for gate in gates:
        models.append(f"module {gate}(CLK, ENA, SE, GCLK);\n"
                      "  input CLK;\n  input ENA;\n  input SE;\n  output GCLK;\n  reg enable;\n"
                      "  always @*\n    if (!CLK) enable = ENA | SE;\n"
                      "  assign GCLK = CLK & enable;\nendmodule\n")
    path = out / "cells.v"
    path.write_text("".join(models))
    return [path]


def harness(module, level, chains, cycles, out):
    clocks = level["clocks"]
    high = level["high"]
    order = sorted(chains, key=lambda bit: [int(part) if part.isdigit() else part
                                            for part in re.split(r"(\d+)", bit)])
    index = {bit: position for position, bit in enumerate(order)}
    width = len(order)

    # each scan input takes the stream of the chain traced from it, or else of
    # the chain with its name
    source = {}
    for bit, chain in chains.items():
        source.setdefault(bit.replace("scan_out", "scan_in", 1), index[bit])
    for bit, chain in chains.items():
        if chain.input is not None:
            source[chain.input] = index[bit]
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        bits = bits_of(port, module.ranges)
        if direction == "output":
            if port.startswith("scan_out"):
                connections.append(f"    .{port}({{{', '.join(f'scan_out_bits[{index[bit]}]' for bit in bits)}}})")
            continue
        if port.startswith("scan_in"):
            value = [f"scan_in_bits[{source[bit]}]" if bit in source else "1'b0" for bit in bits]
            connections.append(f"    .{port}({{{', '.join(value)}}})")
        elif port in clocks:
            connections.append(f"    .{port}(clock)")
        elif any(fnmatch.fnmatchcase(port, pattern) for pattern in high):
            connections.append(f"    .{port}({len(bits)}'b{'1' * len(bits)})")
        else:
            connections.append(f"    .{port}({len(bits)}'b0)")
    text = f"""`timescale 1ps/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{width - 1}:0] stream [0:{cycles - 1}];
  reg [{width - 1}:0] scan_in_bits;
  wire [{width - 1}:0] scan_out_bits;
  integer cycle;
  integer file;

  {module.name} dut (
{(',' + chr(10)).join(connections)}
  );

  initial begin
    $readmemb("{out / 'stream.mem'}", stream);
    file = $fopen("{out / 'scan_out.txt'}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in_bits = stream[cycle];
      #{PERIOD_PS // 4} $fwrite(file, "%b\\n", scan_out_bits);
      #{PERIOD_PS // 4} clock = 1'b1;
      #{PERIOD_PS // 2} clock = 1'b0;
    end
    $fclose(file);
    $finish;
  end
endmodule
"""
    path = out / "scan_shift_tb.v"
    path.write_text(text)
    return order, path


def delay_of(stream, observed, parity, cycles):
    for delay in range(0, cycles - 64):
        if all(observed[cycle] == str(stream[cycle - delay] ^ parity) for cycle in range(delay, cycles)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    figure = f"scan_shift_chains_{args.top}"
    start = time.time()

    try:
        for path in args.netlist + args.model:
            if not pathlib.Path(path).is_file():
                raise ParseError(f"missing file {path}")
        modules = {}
        for path in args.netlist:
            modules.update(read_netlist(path))
        used = {cell for module in modules.values() for cell, pins in module.instances.values()}
        models = cell_models(args.lib_dir, out, used)
        cell_pins = read_cell_pins(models[0])
        for path in args.model:
            name, pins = read_model_pins(path)
            cell_pins[name] = pins
        if args.top not in modules:
            raise ParseError(f"no module {args.top} in {' '.join(args.netlist)}")
        chains = trace_module(args.top, modules, cell_pins, {})
    except (ParseError, OSError, subprocess.TimeoutExpired) as failure:
        error(str(failure))
        print(f"FIGURE {figure} 0")
        print(f"FAIL {figure} the netlist could not be read")
        return 1
    if not chains:
        error(f"{args.top} has no scan output port")
        print(f"FIGURE {figure} 0")
        print(f"FAIL {figure} no chain")
        return 1
    print(f"{args.top}: {len(chains)} chains traced in {time.time() - start:.1f} s")
    with open(out / "chains.txt", "w") as file:
        for bit, chain in chains.items():
            file.write(f"chain {bit} from {chain.input} {len(chain.flops)} flops parity {chain.parity}\n")
            file.writelines(f"  {flop}\n" for flop in chain.flops)

    # stream of random bits, one column per chain
    lengths = [len(chain.flops) for chain in chains.values()]
    cycles = max(lengths) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    order, bench = harness(modules[args.top], LEVELS[args.top], chains, cycles, out)
    streams = {bit: [generator.getrandbits(1) for _ in range(cycles)] for bit in order}
    with open(out / "stream.mem", "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(streams[bit][cycle]) for bit in reversed(order)) + "\n")

    # shift on the gate netlist
    (out / "scan_out.txt").unlink(missing_ok=True)
    simulation = out / "scan_shift.vvp"
    sources = [str(path) for path in models] + args.model + args.netlist + [str(bench)]
    compile_start = time.time()
    observed = []
    try:
        completed = subprocess.run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_shift_tb", *sources],
                                   capture_output=True, text=True, timeout=SIMULATION_TIMEOUT_S)
        (out / "iverilog.log").write_text(completed.stdout + completed.stderr)
        if completed.returncode != 0:
            error(f"iverilog failed: {completed.stderr.strip()[-2000:]}")
        else:
            simulate_start = time.time()
            completed = subprocess.run(["vvp", "-n", str(simulation)], capture_output=True, text=True,
                                       timeout=SIMULATION_TIMEOUT_S)
            (out / "vvp.log").write_text(completed.stdout + completed.stderr)
            if completed.returncode != 0:
                error(f"vvp failed: {completed.stderr.strip()[-2000:]}")
            path = out / "scan_out.txt"
            observed = path.read_text().split() if path.is_file() else []
            print(f"{args.top}: {cycles} shift cycles, compiled in {simulate_start - compile_start:.1f} s, "
                  f"simulated in {time.time() - simulate_start:.1f} s")
            if len(observed) != cycles or any(len(line) != len(order) for line in observed):
                error(f"simulation wrote {len(observed)} of {cycles} cycles")
                observed = []
    except subprocess.TimeoutExpired:
        error(f"simulation ran past {SIMULATION_TIMEOUT_S} s")
    except OSError as failure:
        error(f"simulation could not run: {failure}")

    # compare each output with its input, delayed by the chain length
    passed = 0
    for position, bit in enumerate(order):
        chain = chains[bit]
        length = len(chain.flops)
        column = [line[len(order) - 1 - position] for line in observed]
        stream = streams[bit]
        if chain.input is None:
            result = "FAIL untraced"
            if column:
                unknown = sum(1 for value in column[-64:] if value not in "01")
                found = delay_of(stream, column, 0, cycles) if unknown == 0 else None
                if found is None and unknown == 0:
                    found = delay_of(stream, column, 1, cycles)
                if unknown:
                    result += f", {unknown} unknown bits in the last 64 cycles"
                elif found is None:
                    result += ", output follows the input at no delay"
                else:
                    result += f", output follows the input by {found} cycles"
        elif not column:
            result = "FAIL not simulated"
        else:
            unknown = sum(1 for cycle in range(length, cycles) if column[cycle] not in "01")
            wrong = sum(1 for cycle in range(length, cycles)
                        if column[cycle] in "01" and column[cycle] != str(stream[cycle - length] ^ chain.parity))
            if unknown == 0 and wrong == 0:
                result = "PASS"
                passed += 1
            else:
                result = f"FAIL {wrong} wrong and {unknown} unknown bits of {cycles - length}"
                found = delay_of(stream, column, chain.parity, cycles) if unknown == 0 else None
                if found is not None:
                    result += f", output follows the input by {found} cycles"
        polarity = "inverted" if chain.parity else "true"
        first = chain.flops[0] if chain.flops else "-"
        last = chain.flops[-1] if chain.flops else "-"
        print(f"chain {bit}: from {chain.input}, {length} flops, {chain.latches} lockup latches, "
              f"{polarity}, {first} to {last}: {result}")
        if result != "PASS":
            error(f"{args.top}: chain {bit} {result}")

    print(f"FIGURE {figure} {passed}")
    total_flops = sum(lengths)
    verdict = "PASS" if not errors and passed == len(chains) else "FAIL"
    print(f"{verdict} {figure} {passed} of {len(chains)} chains shift, {total_flops} flops, longest {max(lengths)}, "
          f"{len(errors)} errors, {time.time() - start:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
