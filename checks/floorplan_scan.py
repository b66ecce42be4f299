#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tomllib

# TARGETS
# From the specification's floorplan, scan and routing sections
PARTITION = {
    "utilization": 58.0,            # starting utilization, percent
    "aspect": 1.5,                  # core width over height
    "m6_bands": 3,
    "m6_share": 1 / 3,              # M6 tracks left to the top's spine
    "chains": 8,
    "outer_pins": "dfi_",
    "inner_pins": ("req_", "wdat_", "rdat_", "fwd_", "fetch_", "cfg_", "scan_"),
    "centre_pin": "clk_mc",
}
TOP = {
    "chains": 9,                    # eight clk_mc chains and one pclk chain
    "chain_ports": range(64, 73),
    "west_pins": ("axi0_", "axi1_", "apb_", "scan_"),
    "partitions": 8,
    "memories": 16,
    "enables": 2,
}
REPEATERS = ("BUF", "HB", "INV")    # cells that timing repair strings onto a chain
TOLERANCE = {"utilization": 1.0, "aspect": 0.01, "m6_share": 0.01, "chain_spread": 0.05}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


# READERS
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "straps": [], "rows": []}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / units for value in box.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, orient)
        else:
            named = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if named:
                design["components"][named.group(1)] = (named.group(2), None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and not re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            design["pins"][name.group(1)] = (
                (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
                layer.group(1) if layer else None)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            connections = entry.split("+")[0]
            design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            layer, *coords = match.groups()
            design["blockages"].append((layer, *[int(value) / units for value in coords]))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for wire in re.finditer(r"(M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", section.group(1) if section else ""):
        layer, width, x1, y1, x2, y2 = wire.groups()
        design["straps"].append((layer, int(width) / units, int(x1) / units, int(y1) / units,
                                 int(x1 if x2 == "*" else x2) / units, int(y1 if y2 == "*" else y2) / units))
    return design


def setting(name):
    if name not in os.environ:
        raise SystemExit(f"setting {name} is not in the environment; run this through make")
    return os.environ[name]


def pin_side(design, name):
    (x, y), _ = design["pins"][name]
    x0, y0, x1, y1 = design["die"]
    distances = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
    return min(distances, key=distances.get)


def ports_with(design, prefixes):
    return [name for name in design["pins"] if name.startswith(prefixes)]


# SCAN CHAINS
# Each chain is followed from its scan_in port through scan inputs, and
# through lockup latches, to its scan_out port.
def trace_chains(design, ports, report):
    loads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
    pin_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    # The next stage is the one scan input, or lockup latch, that the net
    # reaches, also through the buffers and inverter pairs that timing
    # repair put on it.
    def next_stage(net):
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                master = design["components"].get(inst, ("",))[0]
                if pin == "SI" and master.startswith("SDF"):
                    found.append((inst, "QN"))
                elif pin == "D" and master.startswith("DLL"):
                    found.append((inst, "Q"))
                elif pin == "A" and master.startswith(REPEATERS):
                    pending.append(pin_net.get((inst, "Y")))
        return found[0] if len(found) == 1 else None

    def reaches(net, port):
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if (inst, pin) == ("PIN", port):
                    return True
                master = design["components"].get(inst, ("",))[0]
                if pin == "A" and master.startswith(REPEATERS):
                    pending.append(pin_net.get((inst, "Y")))
        return False

    chains = []
    for port in ports:
        net = pin_net.get(("PIN", f"scan_in[{port}]"))
        chain = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            successor = next_stage(net)
            if successor is None:
                break
            if successor[1] == "QN":
                chain.append(successor[0])
            net = pin_net.get(successor)
        chains.append((port, chain, net is not None and reaches(net, f"scan_out[{port}]")))
    return chains


def check_chains(design, ports, expected, first_stage, report):
    chains = trace_chains(design, ports, report)
    complete = [chain for chain in chains if chain[2] and chain[1]]
    report.check(len(complete) == expected,
                 f"scan: {len(complete)} chains run from scan_in to scan_out, target {expected}")
    for port, chain, ends in chains:
        if chain and ends:
            report.check(not re.search(rf"\.{first_stage}\$", chain[-1]),
                         f"scan: chain {port} ends on {chain[-1]}, no synchronizer first stage")
    on_chains = {inst for _, chain, _ in chains for inst in chain}
    asynchronous = [name for name, (master, *_) in design["components"].items() if master.startswith("DFFASR")]
    report.check(not on_chains.intersection(asynchronous),
                 f"scan: none of the {len(asynchronous)} flip-flops with an asynchronous set or clear is on a chain")
    return [chain for _, chain, ends in chains if ends]


# PARTITION
def check_partition(design, floorplan, sizes, limits, report):
    targets = PARTITION
    report.check(float(setting("CORE_UTILIZATION")) == targets["utilization"],
                 f"settings: CORE_UTILIZATION {setting('CORE_UTILIZATION')}, target {targets['utilization']}")
    report.check(abs(float(setting("CORE_ASPECT_RATIO")) - targets["aspect"]) < 1e-9,
                 f"settings: CORE_ASPECT_RATIO {setting('CORE_ASPECT_RATIO')}, target {targets['aspect']}")
    report.check(int(setting("SCAN_CHAINS")) == targets["chains"],
                 f"settings: SCAN_CHAINS {setting('SCAN_CHAINS')}, target {targets['chains']}")
    report.check(setting("MAX_ROUTING_LAYER") == limits["routing"]["top_layer"],
                 f"settings: MAX_ROUTING_LAYER {setting('MAX_ROUTING_LAYER')}, "
                 f"the specification's top layer {limits['routing']['top_layer']}")

    # Core shape and starting utilization, from the floorplan
    xs = [row[0] for row in floorplan["rows"]] + [row[2] for row in floorplan["rows"]]
    ys = [row[1] for row in floorplan["rows"]]
    core_width = max(xs) - min(xs)
    core_height = max(ys) + 0.27 - min(ys)
    aspect = core_width / core_height
    report.check(abs(aspect - targets["aspect"]) <= TOLERANCE["aspect"] * targets["aspect"],
                 f"floorplan: core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}")
    cell_area = sum(sizes[master][0] * sizes[master][1]
                    for master, *_ in floorplan["components"].values() if not master.startswith("TAPCELL"))
    utilization = 100 * cell_area / (core_width * core_height)
    report.check(abs(utilization - targets["utilization"]) <= TOLERANCE["utilization"],
                 f"floorplan: starting utilization {utilization:.1f}%, target {targets['utilization']}%")

    # M6 bands: three routing blockages across the die, a third of the core
    # height, symmetric about mid-height, and no supply strap in them
    bands = sorted((b[2], b[4]) for b in design["blockages"] if b[0] == "M6")
    x0, y0, x1, y1 = design["die"]
    full_width = all(b[1] <= x0 + 1e-6 and b[3] >= x1 - 1e-6 for b in design["blockages"] if b[0] == "M6")
    report.check(len(bands) == targets["m6_bands"] and full_width,
                 f"M6 bands: {len(bands)} blockages across the die, target {targets['m6_bands']}")
    share = sum(top - bottom for bottom, top in bands) / core_height
    report.check(abs(share - targets["m6_share"]) <= TOLERANCE["m6_share"],
                 f"M6 bands: {100 * share:.1f}% of the core height, target {100 * targets['m6_share']:.1f}%")
    middle = (y0 + y1) / 2
    mirrored = sorted((2 * middle - top, 2 * middle - bottom) for bottom, top in bands)
    symmetric = all(abs(a[0] - b[0]) < 0.01 and abs(a[1] - b[1]) < 0.01 for a, b in zip(bands, mirrored))
    report.check(symmetric, "M6 bands: symmetric about mid-height")
    crossing = [s for s in design["straps"] if s[0] == "M6" and s[3] == s[5] and
                any(bottom < s[3] + s[1] / 2 and s[3] - s[1] / 2 < top for bottom, top in bands)]
    report.check(not crossing, f"M6 bands: {len(crossing)} supply straps inside them")

    # Pin sides
    outer = ports_with(design, targets["outer_pins"])
    inner = ports_with(design, targets["inner_pins"])
    wrong_outer = [name for name in outer if pin_side(design, name) != "north"]
    wrong_inner = [name for name in inner if pin_side(design, name) != "south"]
    report.check(outer and not wrong_outer, f"pins: {len(outer)} DFI pins on the north edge, {len(wrong_outer)} elsewhere")
    report.check(inner and not wrong_inner, f"pins: {len(inner)} top interface pins on the south edge, {len(wrong_inner)} elsewhere")
    (cx, cy), _ = design["pins"][targets["centre_pin"]]
    centre = (x0 + x1) / 2
    report.check(pin_side(design, targets["centre_pin"]) == "south" and abs(cx - centre) < 1.0,
                 f"pins: {targets['centre_pin']} at x {cx:.2f} um, the south edge's centre {centre:.2f} um")
    check_layers(design, limits, report)

    chains = check_chains(design, range(targets["chains"]), targets["chains"], setting("SCAN_SYNC_STAGES").split()[0], report)
    check_spread(chains, report)


# TOP
def check_top(design, limits, report):
    targets = TOP
    report.check(int(setting("SCAN_CHAINS")) + len(setting("SCAN_OWN_CLOCKS").split()) == targets["chains"],
                 f"settings: {setting('SCAN_CHAINS')} chains and own chains for {setting('SCAN_OWN_CLOCKS')}, target {targets['chains']}")
    report.check(setting("MAX_ROUTING_LAYER") == limits["routing"]["top_layer"],
                 f"settings: MAX_ROUTING_LAYER {setting('MAX_ROUTING_LAYER')}, "
                 f"the specification's top layer {limits['routing']['top_layer']}")
    partition = setting("PARTITION_NAME")
    x0, y0, x1, y1 = design["die"]
    middle = (y0 + y1) / 2

    # Partitions: channels 0 to 3 north in R0, 4 to 7 south mirrored about x
    found = 0
    for name, (master, x, y, orient) in design["components"].items():
        match = re.fullmatch(r"u_channel(\d+)", name)
        if master == partition and match:
            channel = int(match.group(1))
            row, expected = ("north", "N") if channel < 4 else ("south", "FS")
            ok = orient == expected and ((y > middle) == (channel < 4))
            report.check(ok, f"partitions: u_channel{channel} in the {row} row, orientation {orient}")
            found += 1
    report.check(found == targets["partitions"], f"partitions: {found} placed, target {targets['partitions']}")

    # Memories: the two halves of each bank face each other, write-buffer
    # banks above reorder-buffer banks in the same column
    memories = {}
    for name, (master, x, y, orient) in design["components"].items():
        match = re.match(r"u_(wbuf|rob)\.g_bank\\?\[(\d+)\\?\]\..*u_half_(a|b)\.", name)
        if master == "fakeram7_64x256" and match:
            memories[match.groups()] = (x, y, orient)
    report.check(len(memories) == targets["memories"], f"memories: {len(memories)} placed, target {targets['memories']}")
    for (buffer, bank, half), (x, y, orient) in sorted(memories.items()):
        expected = "FN" if half == "a" else "N"
        report.check(orient == expected, f"memories: {buffer} bank {bank} half {half} orientation {orient}, target {expected}")
    for bank in "0123":
        if all((buffer, bank, half) in memories for buffer in ("wbuf", "rob") for half in "ab"):
            west = memories[("wbuf", bank, "a")][0] < memories[("wbuf", bank, "b")][0]
            above = memories[("wbuf", bank, "a")][1] > memories[("rob", bank, "a")][1]
            column = abs(memories[("wbuf", bank, "a")][0] - memories[("rob", bank, "a")][0]) < 0.01
            report.check(west and above and column, f"memories: bank {bank} write buffer above reorder buffer in one column")
    enables = [c for c in design["components"].values() if c[0] == "fakeregfile_128x64"]
    report.check(len(enables) == targets["enables"], f"register files: {len(enables)} placed, target {targets['enables']}")

    # Pin sides: each channel's DFI pins on its own die edge, the rest west
    for channel in range(8):
        pins = ports_with(design, f"dfi{channel}_")
        side = "north" if channel < 4 else "south"
        wrong = [name for name in pins if pin_side(design, name) != side]
        report.check(pins and not wrong, f"pins: {len(pins)} dfi{channel} pins on the {side} edge, {len(wrong)} elsewhere")
    west = ports_with(design, targets["west_pins"])
    wrong = [name for name in west if pin_side(design, name) != "west"]
    report.check(west and not wrong, f"pins: {len(west)} AXI, APB and scan pins on the west edge, {len(wrong)} elsewhere")
    check_layers(design, limits, report)

    chains = check_chains(design, targets["chain_ports"], targets["chains"], setting("SCAN_SYNC_STAGES").split()[0], report)
    check_spread(chains[:-1], report)


def check_layers(design, limits, report):
    top = int(limits["routing"]["top_layer"][1:])
    high = [name for name, (_, layer) in design["pins"].items() if layer and layer.startswith("M") and int(layer[1:]) > top]
    report.check(not high, f"layers: {len(high)} signal pins above {limits['routing']['top_layer']}")


def check_spread(chains, report):
    lengths = [len(chain) for chain in chains]
    if lengths:
        mean = sum(lengths) / len(lengths)
        spread = max(abs(length - mean) for length in lengths) / mean
        report.check(spread <= TOLERANCE["chain_spread"],
                     f"scan: chain lengths {min(lengths)} to {max(lengths)}, within {100 * TOLERANCE['chain_spread']:.0f}% of the mean")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks of a placed level")
    parser.add_argument("design")
    parser.add_argument("placed_def")
    parser.add_argument("floorplan_def")
    arguments = parser.parse_args()

    with open(f"signoff/{arguments.design}.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)
    lefs = setting("SC_LEF").split() + setting("EXTRA_LEF").split()
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.placed_def)
    floorplan = read_def(arguments.floorplan_def)
    report = Report()
    unplaced = [name for name, (_, x, *_) in design["components"].items() if x is None]
    report.check(not unplaced, f"placement: {len(unplaced)} of {len(design['components'])} instances unplaced")
    if arguments.design == "ersatz_dmc":
        check_top(design, limits, report)
    else:
        check_partition(design, floorplan, sizes, limits, report)
    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
