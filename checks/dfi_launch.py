#!/usr/bin/env python3

import argparse
import os
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
FALLING_FLOP = re.compile(r"^(DFFL|SDFL)")
LATCH = re.compile(r"^D[HL]L")
KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
DATA_PINS = {"D", "SI"}
ASYNC_PINS = ("RESETN", "SETN", "RESET", "SET")
TOKEN = re.compile(
    r"\\(\S+)"
    r"|(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([()\[\]{}.,;:=#])"
    r"|(\s+)"
    r"|(.)",
    re.S,
)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
BEHAVIOURAL = {"always", "initial", "reg", "integer", "real", "genvar", "generate", "function", "task",
               "specify", "defparam", "begin", "if", "case", "for", "module", "primitive"}
LIMIT = 8
CONE_CELLS = 500


class CannotRun(Exception):
    pass


def base_cell(cell):
    return KIT_CELL.sub("", cell)


def kind_of(cell):
    if not KIT_CELL.search(cell):
        return "unknown"
    base = base_cell(cell)
    for kind, pattern in (("buffer", BUFFER), ("inverter", INVERTER), ("clock_gate", CLOCK_GATE),
                          ("flop", FLOP), ("latch", LATCH)):
        if pattern.match(base):
            return kind
    return "logic"


# NETLIST
# Flat structural Verilog. Only the checked module is read statement by
# statement, and a statement in it that is not a declaration, an assign or an
# instance with named connections stops the check.
def tokens(text):
    found = []
    for match in TOKEN.finditer(text):
        escaped, comment, name, number, symbol, space, other = match.groups()
        if escaped is not None:
            found.append(("name", escaped if SIMPLE_NAME.fullmatch(escaped) else "\\" + escaped, match.start()))
        elif name is not None:
            found.append(("name", name, match.start()))
        elif number is not None:
            found.append(("number", number, match.start()))
        elif symbol is not None:
            found.append(("symbol", symbol, match.start()))
        elif other is not None:
            found.append(("other", other, match.start()))
    return found


def display(net):
    return net.lstrip("\\")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


class NetlistParser:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.items = tokens(text)
        self.position = 0

    def offset(self):
        index = min(self.position, len(self.items) - 1)
        return self.items[index][2] if self.items else 0

    def fail(self, message, offset=None):
        offset = self.offset() if offset is None else offset
        line = self.text.count("\n", 0, offset) + 1
        raise CannotRun(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            self.fail("netlist ends early")
        kind, value, _ = self.items[self.position]
        if kind == "other":
            self.fail(f"'{value}' is not read")
        if expected is not None and value != expected:
            self.fail(f"'{expected}' expected, '{value}' found")
        self.position += 1
        return value

    def number(self):
        word = self.take()
        if not word.isdigit():
            self.fail(f"number expected, '{word}' found")
        return int(word)

    # Other modules are passed over unread
    def module(self, top):
        while self.peek() is not None:
            self.position += 1
            if self.items[self.position - 1][1] == "module" and self.peek() == top:
                self.take()
                return self.body(Module(top))
        raise CannotRun(f"{self.path}: no module {top}")

    def body(self, module):
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    self.fail("ports declared in the header are not read")
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail(f"assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif word in ("parameter", "localparam"):
                while self.take() != ";":
                    pass
            elif SIMPLE_NAME.fullmatch(word) and word not in BEHAVIOURAL and self.peek() not in (";", "=", "("):
                self.instance(module, word)
            else:
                self.fail(f"statement starting '{word}' is not read")

    def declaration(self, module, kind):
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            elif kind.startswith("supply"):
                module.assigns.append((name, f"1'b{kind[-1]}"))
            if bits is not None:
                module.ranges[name] = bits
            if self.peek() not in (",", ";"):
                self.fail(f"declaration of {display(name)} is not read")
            if self.take() == ";":
                return

    def instance(self, module, cell):
        start = self.offset()
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(self.take(), 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            word = self.take()
            if word == ",":
                continue
            if word != ".":
                self.fail(f"{display(name)}: connection by position is not read")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        for pin, bits in pins.items():
            if len(bits) > 1 and KIT_CELL.search(cell):
                self.fail(f"{display(name)}.{pin} takes {len(bits)} bits", start)
        module.instances.append((cell, name, pins))

    # An expression becomes its list of one-bit nets, most significant first
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        word = self.take()
        if word[0].isdigit():
            return constant_bits(word)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            return [f"{word}[{index}]" for index in bit_range(high, low)]
        if word in module.ranges:
            return [f"{word}[{index}]" for index in bit_range(*module.ranges[word])]
        return [word]


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def constant_bits(word):
    if "'" not in word:
        return [f"1'b{bit}" for bit in format(int(word), "032b")]
    width, value = word.split("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
    digits = value.lstrip("sS")[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * int(width)
    return [f"1'b{bit}" for bit in format(int(digits, base), f"0{width}b")[-int(width):]]


def is_constant(net):
    return net.startswith("1'b")


# CONNECTIVITY
class Netlist:
    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)

        self.drivers = {}
        self.loads = {}
        self.unknown = {}
        self.cells = []
        for cell, name, pins in module.instances:
            kind = kind_of(cell)
            index = len(self.cells)
            connected = {}
            for pin, bits in pins.items():
                if not bits:
                    continue
                if kind == "unknown":
                    for bit in bits:
                        self.unknown.setdefault(self.find(bit), []).append(index)
                    continue
                net = self.find(bits[0])
                connected[pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers.setdefault(net, []).append((index, pin))
                else:
                    self.loads.setdefault(net, []).append((index, pin))
            self.cells.append((cell, display(name), kind, connected))

        self.port_nets = {}
        for port, direction in module.directions.items():
            bits = [f"{port}[{index}]" for index in bit_range(*module.ranges[port])] \
                if port in module.ranges else [port]
            self.port_nets[port] = [self.find(bit) for bit in bits]
            for bit in self.port_nets[port]:
                if direction == "input":
                    self.drivers.setdefault(bit, []).append((None, port))
                else:
                    self.loads.setdefault(bit, []).append((None, port))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if is_constant(first):
            first, second = second, first
        self.parent[first] = second

    # One driver of a net: (index, pin), (None, port), a constant, or the
    # reason why none can be named
    def driver(self, net):
        if is_constant(net):
            return None, f"tied to {net}"
        found = self.drivers.get(net, [])
        if net in self.unknown:
            cell = self.cells[self.unknown[net][0]]
            return None, f"net {display(net)} meets {cell[0]} {cell[1]}, whose pins are not known"
        if len(found) != 1:
            return None, f"net {display(net)} has {len(found)} drivers"
        return found[0], None

    def describe(self, index):
        cell, name, _, _ = self.cells[index]
        return f"{base_cell(cell)} {name}"


# CLOCK DIVIDER FROM THE RTL
# The divider is the module, instantiated in the partition, that toggles a
# register and gates its input clock with it. Its gated output, and the leg of
# any clock mux that it passes, are located here by name and then checked in
# the netlist by structure.
class RtlModule:
    def __init__(self, name, header, body):
        self.name = name
        self.directions = {}
        for direction, port in re.findall(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)",
                                          header + body):
            self.directions[port] = direction
        self.toggles = set(re.findall(r"\b(\w+)\s*<=\s*~\s*(\w+)\s*;", body))
        self.toggles = {left for left, right in self.toggles if left == right}
        self.assigns = re.findall(r"\bassign\s+(\w+)\s*=\s*(\w+)\s*;", body)
        self.instances = []
        for match in re.finditer(r"(?m)^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(\s*\.", body):
            close = body.find(");", match.end())
            connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body[match.end() - 1:close + 1]))
            self.instances.append((match.group(1), match.group(2), connections))


def read_rtl(folder):
    modules = {}
    if not os.path.isdir(folder):
        raise CannotRun(f"no RTL folder {folder}")
    for root, _, files in os.walk(folder):
        for file in sorted(files):
            if not file.endswith(".v"):
                continue
            with open(os.path.join(root, file)) as handle:
                text = handle.read()
            text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
            text = re.sub(r"//[^\n]*", " ", text)
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?\);)(.*?)\bendmodule", text, re.S):
                modules[match.group(1)] = RtlModule(match.group(1), match.group(2), match.group(3))
    return modules


class Divider:
    pass


def find_divider(modules, top):
    if top not in modules:
        raise CannotRun(f"no RTL module {top}")

    # Clock gate wrappers: a kit clock gate and the wrapper ports on its pins
    wrappers = {}
    for module in modules.values():
        for cell, name, connections in module.instances:
            if KIT_CELL.search(cell) and CLOCK_GATE.match(base_cell(cell)):
                wrappers[module.name] = (name, dict(connections))

    found = []
    for module_name, instance, connections in modules[top].instances:
        module = modules.get(module_name)
        if module is None:
            continue
        for gate_module, gate, gate_connections in module.instances:
            if gate_module not in wrappers:
                continue
            cell, pins = wrappers[gate_module]
            register = gate_connections.get(pins.get("ENA"))
            if register in module.toggles:
                divider = Divider()
                divider.instance = instance
                divider.module = module
                divider.register = f"{instance}.{register}"
                divider.gate = f"{instance}.{gate}.{cell}"
                divider.divided = gate_connections.get(pins.get("GCLK"))
                divider.connections = connections
                found.append(divider)
    if len(found) != 1:
        raise CannotRun(f"{len(found)} clock dividers found in the RTL of {top}, one expected")
    divider = found[0]

    # A clock mux between the gate and the divider's output is followed on
    # the leg that carries the divided clock, which the functional mode
    # selects with test_mode low.
    divider.mux = None
    output = divider.divided
    for mux_module, mux, mux_connections in divider.module.instances:
        legs = [port for port, net in mux_connections.items() if net == divider.divided]
        child = modules.get(mux_module)
        if not legs or child is None or mux_module in wrappers:
            continue
        outputs = [port for port in mux_connections if child.directions.get(port) == "output"]
        cells = [(cell, name, pins) for cell, name, pins in child.instances if KIT_CELL.search(cell)]
        for cell, name, pins in cells:
            leg_pins = [pin for pin, net in pins.items() if net == legs[0]]
            out_pins = [pin for pin, net in pins.items() if outputs and net == outputs[0]]
            if leg_pins and out_pins:
                divider.mux = (f"{divider.instance}.{mux}.{name}", leg_pins[0], out_pins[0])
                output = mux_connections[outputs[0]]
    if divider.module.directions.get(output) != "output":
        raise CannotRun(f"the divided clock of {divider.instance} leaves by no output port")
    divider.clock = divider.connections.get(output)

    # Ports that carry the divided clock itself rather than data
    divider.forwarded = {port: net for port, net in modules[top].assigns if net == divider.clock}
    return divider


# TRACES
class Checker:
    def __init__(self, netlist, divider):
        self.netlist = netlist
        self.divider = divider
        names = {name: index for index, (_, name, _, _) in enumerate(netlist.cells)}

        register = re.compile(re.escape(divider.register) + r"(\[\d+\])?(\$.*|_reg)?$")
        registers = [index for index, (_, name, kind, _) in enumerate(netlist.cells)
                     if kind == "flop" and register.match(name)]
        if len(registers) != 1:
            raise CannotRun(f"{len(registers)} flip-flops named {divider.register} in the netlist, one expected")
        self.register = registers[0]

        # Every clock gate whose enable comes from the register through
        # buffers and inverters is a root of the divided clock, so a gate
        # cloned in layout is still one.
        self.roots = set()
        for index, (_, _, kind, pins) in enumerate(netlist.cells):
            if kind == "clock_gate" and "ENA" in pins and self.source_cell(pins["ENA"]) == self.register:
                self.roots.add(index)
        if divider.gate not in names:
            raise CannotRun(f"no clock gate {divider.gate} in the netlist")
        if names[divider.gate] not in self.roots:
            raise CannotRun(f"{divider.gate} is not enabled by {divider.register} in the netlist")

        self.mux = None
        if divider.mux:
            name, leg, output = divider.mux
            if name not in names:
                raise CannotRun(f"no clock mux cell {name} in the netlist")
            self.mux = (names[name], leg, output)

        # Both must see the same clock edges at the port, so that clk_dfi
        # rises only on rising clk_mc edges.
        master = self.clock_source(netlist.cells[self.register][3].get("CLK"))
        gate = self.clock_source(netlist.cells[names[divider.gate]][3].get("CLK"))
        if master[0] != "port" or gate[0] != "port" or master[1] != gate[1] or master[3] or gate[3]:
            raise CannotRun(f"the divider register and gate are not both clocked, uninverted, from one port "
                            f"({master[1]}, {gate[1]})")
        self.master = master[1]

    # The cell behind a net through buffers and inverters
    def source_cell(self, net):
        for _ in range(64):
            found, reason = self.netlist.driver(net) if net else (None, "open")
            if reason or found[0] is None:
                return None
            index = found[0]
            _, _, kind, pins = self.netlist.cells[index]
            if kind not in ("buffer", "inverter"):
                return index
            net = pins.get("A")
        return None

    # Where a clock pin's clock comes from: ("clk_dfi", None), ("port", name)
    # or ("stop", reason), with the gates crossed and whether the clock is
    # inverted on the way
    def clock_source(self, net):
        inverted = False
        gates = []
        seen = set()
        while True:
            if net is None:
                return "stop", "open clock pin", gates, inverted
            if net in seen:
                return "stop", f"clock loop at {display(net)}", gates, inverted
            seen.add(net)
            found, reason = self.netlist.driver(net)
            if reason:
                return "stop", reason, gates, inverted
            index, pin = found
            if index is None:
                return "port", pin, gates, inverted
            _, name, kind, pins = self.netlist.cells[index]
            if kind == "buffer":
                net = pins.get("A")
            elif kind == "inverter":
                inverted = not inverted
                net = pins.get("A")
            elif kind == "clock_gate" and index in self.roots:
                return "clk_dfi", None, gates, inverted
            elif kind == "clock_gate":
                gates.append(name)
                net = pins.get("CLK")
            elif self.mux and index == self.mux[0] and pin == self.mux[2]:
                net = pins.get(self.mux[1])
            else:
                return "stop", f"clock through {self.netlist.describe(index)}", gates, inverted

    # None when the flip-flop runs on the rising edge of clk_dfi, or else the
    # reason why not. A falling edge of clk_dfi falls at a falling clk_mc
    # edge, so an inverted clock fails as well.
    def clk_dfi_flop(self, index, gates):
        cell, name, _, pins = self.netlist.cells[index]
        source, detail, crossed, inverted = self.clock_source(pins.get("CLK"))
        gates.update(crossed)
        if source == "port":
            return f"{base_cell(cell)} {name} is clocked from port {detail}"
        if source == "stop":
            return f"{base_cell(cell)} {name}: {detail}"
        if inverted != bool(FALLING_FLOP.match(base_cell(cell))):
            return f"{base_cell(cell)} {name} takes the falling edge of clk_dfi"
        return None

    # Where the asynchronous set and clear pins of launching flip-flops come
    # from, ties left out
    def clears(self, flops):
        sources = set()
        for index in flops:
            pins = self.netlist.cells[index][3]
            for pin in ASYNC_PINS:
                if pin not in pins or is_constant(pins[pin]):
                    continue
                source = self.source_cell(pins[pin])
                if source is None:
                    sources.add(f"net {display(pins[pin])}")
                elif not base_cell(self.netlist.cells[source][0]).startswith("TIE"):
                    sources.add(self.netlist.cells[source][1])
        return sorted(sources)

    # The registers behind a logic cell, by clock, to show what launches
    # through it
    def cone(self, start):
        clocks = {}
        pending = [start]
        seen = set()
        while pending and len(seen) < CONE_CELLS:
            index = pending.pop()
            if index in seen:
                continue
            seen.add(index)
            _, name, kind, pins = self.netlist.cells[index]
            if kind == "flop" and index != start:
                source, detail, _, _ = self.clock_source(pins.get("CLK"))
                clocks.setdefault("clk_dfi" if source == "clk_dfi" else str(detail), name)
                continue
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                found, reason = self.netlist.driver(net)
                if not reason and found[0] is not None:
                    pending.append(found[0])
        if not clocks:
            return ""
        return " from " + ", ".join(f"{name} on {clock}" for clock, name in sorted(clocks.items()))

    def output_bit(self, bit, net, flops, gates):
        for _ in range(64):
            found, reason = self.netlist.driver(net)
            if reason:
                return f"{bit}: {reason}"
            index, pin = found
            if index is None:
                return f"{bit}: fed straight from input port {pin}"
            _, _, kind, pins = self.netlist.cells[index]
            if kind in ("buffer", "inverter"):
                net = pins.get("A")
                continue
            if kind != "flop":
                return f"{bit}: driven through {self.netlist.describe(index)}{self.cone(index)}"
            problem = self.clk_dfi_flop(index, gates)
            if problem:
                return f"{bit}: {problem}"
            flops.add(index)
            return None
        return f"{bit}: more than 64 buffers and inverters"

    def input_bit(self, bit, net, flops, gates):
        problems = []
        reached = 0
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.netlist.unknown:
                cell = self.netlist.cells[self.netlist.unknown[net][0]]
                problems.append(f"{bit}: reaches {cell[0]} {cell[1]}, whose pins are not known")
            for index, pin in self.netlist.loads.get(net, []):
                if index is None:
                    problems.append(f"{bit}: reaches output port {pin}")
                    continue
                _, _, kind, pins = self.netlist.cells[index]
                if kind in ("buffer", "inverter") and pin == "A":
                    pending.append(pins.get("Y"))
                elif kind == "flop" and pin in DATA_PINS:
                    reached += 1
                    problem = self.clk_dfi_flop(index, gates)
                    if problem:
                        problems.append(f"{bit}: {problem}")
                    else:
                        flops.add(index)
                else:
                    problems.append(f"{bit}: reaches pin {pin} of {self.netlist.describe(index)}")
        if not reached and not problems:
            problems.append(f"{bit}: taken by no flip-flop")
        return problems


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def bit_names(netlist, port):
    module = netlist.module
    if port in module.ranges:
        return [f"{port}[{index}]" for index in bit_range(*module.ranges[port])]
    return [port]


def check_port(checker, port):
    netlist = checker.netlist
    direction = netlist.module.directions[port]
    nets = netlist.port_nets[port]
    names = bit_names(netlist, port)
    width = plural(len(nets), "bit")
    problems = []
    flops = set()
    gates = set()

    if port in checker.divider.forwarded:
        source, detail, _, inverted = checker.clock_source(nets[0])
        if source != "clk_dfi" or inverted:
            reason = detail or "inverted"
            problems.append(f"{port}: forwarded clock is not clk_dfi ({reason})")
        summary = f"{port:<18} forwarded clk_dfi, carries no data"
    elif direction == "output":
        for name, net in zip(names, nets):
            problem = checker.output_bit(name, net, flops, gates)
            if problem:
                problems.append(problem)
        summary = f"{port:<18} output {width:>8}, launched by {plural(len(flops), 'clk_dfi flip-flop')}"
    elif direction == "input":
        for name, net in zip(names, nets):
            problems.extend(checker.input_bit(name, net, flops, gates))
        summary = f"{port:<18} input  {width:>8}, captured by {plural(len(flops), 'clk_dfi flip-flop')}"
    else:
        problems.append(f"{port}: {direction} port")
        summary = f"{port:<18} {direction}"

    if gates and not problems:
        listed = sorted(gates)
        more = f" and {len(listed) - 2} more" if len(listed) > 2 else ""
        summary += f" behind {', '.join(listed[:2])}{more}"
    print(f"{summary}: {'FAIL' if problems else 'pass'}")
    clears = checker.clears(flops) if direction == "output" else []
    if clears:
        print(f"  note: set or cleared asynchronously from {', '.join(clears)}")
    for problem in problems[:LIMIT]:
        print(f"  {problem}")
    if len(problems) > LIMIT:
        print(f"  and {len(problems) - LIMIT} more")
    return len(problems)


def main():
    parser = argparse.ArgumentParser(description="DFI ports launched and captured on clk_dfi alone")
    parser.add_argument("top")
    parser.add_argument("netlist")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, searched for the clock divider")
    parser.add_argument("--prefix", default="dfi_", help="start of the DFI port names")
    arguments = parser.parse_args()

    try:
        divider = find_divider(read_rtl(arguments.rtl), arguments.top)
        with open(arguments.netlist) as handle:
            text = handle.read()
        netlist = Netlist(NetlistParser(arguments.netlist, text).module(arguments.top))
        checker = Checker(netlist, divider)
        ports = sorted(port for port in netlist.module.directions if port.startswith(arguments.prefix))
        if not ports:
            raise CannotRun(f"{arguments.top} has no {arguments.prefix} ports")
        missing = [port for port in divider.forwarded if port not in netlist.module.directions]
        if missing:
            raise CannotRun(f"forwarded clock port {', '.join(missing)} missing from the netlist")
    except (CannotRun, OSError) as error:
        print(f"dfi launch {arguments.top}: cannot run ({error}): FAIL")
        sys.exit(1)

    root = netlist.cells[min(checker.roots)][1]
    mux = f", passed through {divider.mux[0]}/{divider.mux[1]}" if divider.mux else ""
    print(f"clk_dfi: {root}/GCLK enabled by {netlist.cells[checker.register][1]}, "
          f"both on port {checker.master}{mux}")
    problems = sum(check_port(checker, port) for port in ports)
    verdict = f"FAIL ({plural(problems, 'problem')})" if problems else "PASS"
    print(f"dfi launch {arguments.top}: {len(ports)} ports: {verdict}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
