#!/usr/bin/env python3

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
LOCKUP_LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class CannotRun(Exception):
    pass


# NETLIST
# Structural Verilog as the synthesis and layout tools write it, with
# declarations, assigns and instances with named connections.
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for escaped, name, number, other in TOKEN.findall(text):
        if escaped:
            yield ("name", escaped)
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", other)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise CannotRun("netlist ends early")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise CannotRun(f"netlist: '{expected}' expected, '{value}' found")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("parameter", "localparam", "defparam"):
                self.skip_to(";")
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if bits is not None:
                module.ranges[name] = bits
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() == ".":
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression(module) if self.peek() != ")" else []
                self.take(")")
        self.take(")")
        self.take(";")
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
        if re.match(r"\d", word):
            return [f"constant {word}"] * constant_width(word)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        if word in module.ranges:
            high, low = module.ranges[word]
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)]
        return [word]


def constant_width(word):
    return int(word.split("'")[0]) if "'" in word else 32


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]
    return [port]


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


# CHAINS
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.memo = {}

    def module_loads(self, module):
        if module.name not in self.loads:
            loads = {}
            for index, (cell, name, pins) in enumerate(module.instances):
                child = self.modules.get(cell)
                for pin, bits in pins.items():
                    if child is not None:
                        targets = port_bits(child, pin)
                        if len(targets) != len(bits):
                            raise CannotRun(f"{name}.{pin}: {len(bits)} bits for a port of {len(targets)}")
                        for bit, target in zip(bits, targets):
                            loads.setdefault(bit, []).append(("instance", index, target))
                    elif len(bits) == 1:
                        loads.setdefault(bits[0], []).append(("instance", index, pin))
            for left, right in module.assigns:
                for target, source in zip(left, right):
                    loads.setdefault(source, []).append(("assign", None, target))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def scan_flops(self, module):
        count = 0
        for cell, _, _ in module.instances:
            if cell in self.modules:
                count += self.scan_flops(self.modules[cell])
            elif SCAN_FLOP.match(base_cell(cell)):
                count += 1
        return count

    # The next stages that a net reaches through buffers, inverters and
    # assigns. A stage is a scan input, a lockup latch, a chain of a lower
    # level or the scan output itself.
    def next_stages(self, module, net, end):
        loads = self.module_loads(module)
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inverted = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == end:
                found.append(("end", None, None, inverted))
            for kind, index, pin in loads.get(current, []):
                if kind == "assign":
                    pending.append((pin, inverted))
                    continue
                cell, name, pins = module.instances[index]
                if cell in self.modules:
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        found.append(("chain", index, int(match.group(1)), inverted))
                    continue
                base = base_cell(cell)
                if SCAN_FLOP.match(base) and pin == "SI":
                    found.append(("flop", index, None, inverted))
                elif LOCKUP_LATCH.match(base) and pin == "D":
                    found.append(("latch", index, None, inverted))
                elif (BUFFER.match(base) or INVERTER.match(base)) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"][0], inverted ^ (1 if INVERTER.match(base) else 0)))
        return found

    # Follows one chain of a module from scan_in[chain] to scan_out[chain]
    # and gives its length in scan flip-flops and whether it inverts.
    def chain(self, module, chain):
        key = (module.name, chain)
        if key in self.memo:
            return self.memo[key]
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        length, inverted, latches = 0, 0, 0
        while True:
            stages = self.next_stages(module, net, end)
            if len(stages) != 1:
                where = "ends" if not stages else f"forks into {len(stages)} stages"
                raise CannotRun(f"{module.name} chain {chain} {where} at net {net} after {length} flip-flops")
            kind, index, lower_chain, flips = stages[0]
            inverted ^= flips
            if kind == "end":
                break
            cell, name, pins = module.instances[index]
            if kind == "flop":
                length += 1
                output = "QN" if "QN" in pins else "Q"
                inverted ^= 1 if output == "QN" else 0
                net = pins[output][0]
            elif kind == "latch":
                latches += 1
                net = pins["Q"][0]
            else:
                child = self.modules[cell]
                lower_length, lower_inverted, lower_latches = self.chain(child, lower_chain)
                length += lower_length
                inverted ^= lower_inverted
                latches += lower_latches
                targets = port_bits(child, "scan_out")
                bits = pins.get("scan_out", [])
                net = bits[targets.index(f"scan_out[{lower_chain}]")]
        self.memo[key] = (length, inverted, latches)
        return self.memo[key]


# BENCH SETUP
def write_setup(path, top, chains, arguments):
    inputs = [port for port in top.ports if top.directions.get(port) == "input"]
    tied = {port: "1'b1" for port in arguments.high}
    connections = []
    for port in top.ports:
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in arguments.clocks:
            connections.append(f".{port}(clock)")
        elif port in tied:
            connections.append(f".{port}({tied[port]})")
        elif port in inputs:
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lengths = ", ".join(str(length) for length, _, _ in chains)
    inversions = ", ".join(str(inverted) for _, inverted, _ in chains)
    with open(path, "w") as setup:
        setup.write(f"localparam int CHAINS = {len(chains)};\n")
        setup.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        setup.write(f"localparam bit INVERTS [CHAINS] = '{{{inversions}}};\n")
        setup.write(f"localparam string LEVEL = \"{top.name}\";\n")
        setup.write("`define SCAN_DESIGN \\\n")
        setup.write(f"  {top.name} dut ({', '.join(connections)});\n")


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist, for the shift simulation")
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--setup", required=True, help="bench setup to write")
    parser.add_argument("--clocks", nargs="+", required=True, help="ports driven by the shift clock")
    parser.add_argument("--high", nargs="+", default=[], help="ports held at 1 in shift")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlists:
            with open(path) as handle:
                modules.update(Parser(handle.read()).modules())
        if arguments.top not in modules:
            raise CannotRun(f"no module {arguments.top} in the netlists")
        top = modules[arguments.top]
        if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
            raise CannotRun(f"{arguments.top} has no scan_in and scan_out buses")
        high, low = top.ranges["scan_in"]
        tracer = Tracer(modules)
        chains = [tracer.chain(top, chain) for chain in range(min(high, low), max(high, low) + 1)]
        on_chains = sum(length for length, _, _ in chains)
        flops = tracer.scan_flops(top)
        if on_chains != flops:
            raise CannotRun(f"{on_chains} of the {flops} scan flip-flops lie on the chains")
    except (CannotRun, OSError) as error:
        print(f"scan shift {arguments.top}: cannot run ({error}): FAIL")
        sys.exit(1)

    write_setup(arguments.setup, top, chains, arguments)
    latches = sum(latch for _, _, latch in chains)
    print(f"traced {len(chains)} chains of {min(c[0] for c in chains)} to {max(c[0] for c in chains)} "
          f"flip-flops, {on_chains} in all, {latches} lockup latches")


if __name__ == "__main__":
    main()
