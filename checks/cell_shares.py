#!/usr/bin/env python3

import argparse
import re
import sys

HOLD_BUFFER_NAME = re.compile(r"(^|[./])hold\d+$")    # as the timing repair names its hold buffers
DELAY_CELL = re.compile(r"^HB\d")                       # the kit's hold and delay cells
SLVT_CELL = re.compile(r"_SL$")


class CannotRun(Exception):
    pass


# READERS
def read_lef_cells(paths):
    cells = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"class": None, "size": None}
                elif macro and words and words[0] == "CLASS":
                    cells[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return cells


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise CannotRun(f"{path}: read {len(components)} components of the {section.group(1)} declared")
    return [(name.replace("\\", ""), master) for name, master in components]


# COUNTS
# Fillers, decaps and taps have no logic and are left out, as are macros,
# which no cell LEF describes.
def count_cells(components, cells):
    counts = {"cells": 0, "area": 0.0, "slvt": 0, "hold_buffers": [], "delay_cells": [], "hold_area": 0.0, "macros": {}}
    for name, master in components:
        cell = cells.get(master)
        if cell is None or cell["class"] is None or not cell["class"].startswith("CORE"):
            counts["macros"][master] = counts["macros"].get(master, 0) + 1
            continue
        if cell["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        if cell["size"] is None:
            raise CannotRun(f"{master} has no SIZE in the cell LEFs")
        area = cell["size"][0] * cell["size"][1]
        counts["cells"] += 1
        counts["area"] += area
        if SLVT_CELL.search(master):
            counts["slvt"] += 1
        if HOLD_BUFFER_NAME.search(name):
            counts["hold_buffers"].append((name, master))
            counts["hold_area"] += area
        elif DELAY_CELL.match(master):
            counts["delay_cells"].append((name, master))
            counts["hold_area"] += area
    if counts["cells"] == 0:
        raise CannotRun("no standard cells found")
    return counts


def verdict(figure, limit):
    return "pass" if figure <= limit else "FAIL"


def write_report(path, level, counts, cells):
    with open(path, "w") as report:
        share = 100 * counts["hold_area"] / counts["area"]
        report.write(f"{level}: hold buffers and delay cells, {share:.2f}% of {counts['area']:.2f} um2 of cell area\n\n")
        report.write(f"{'instance':60} {'cell':28} {'kind':12} {'um2':>8}\n")
        for kind, entries in (("hold buffer", counts["hold_buffers"]), ("delay cell", counts["delay_cells"])):
            for name, master in sorted(entries):
                width, height = cells[master]["size"]
                report.write(f"{name:60} {master:28} {kind:12} {width * height:8.4f}\n")


def run(arguments):
    cells = read_lef_cells(arguments.lef)
    counts = count_cells(read_components(arguments.def_file), cells)
    macros = ", ".join(f"{count} {master}" for master, count in sorted(counts["macros"].items()))
    if macros:
        print(f"note: {arguments.level} macros left out of the counts: {macros}")

    if arguments.check == "hold":
        share = 100 * counts["hold_area"] / counts["area"]
        result = verdict(share, arguments.limit)
        print(f"hold cells {arguments.level}: {share:.2f}% of cell area "
              f"({len(counts['hold_buffers'])} hold buffers, {len(counts['delay_cells'])} delay cells, "
              f"{counts['hold_area']:.2f} of {counts['area']:.2f} um2), limit {arguments.limit:g}%: {result}")
        if arguments.report:
            write_report(arguments.report, arguments.level, counts, cells)
        return result == "pass"

    share = 100 * counts["slvt"] / counts["cells"]
    result = verdict(share, arguments.limit)
    print(f"SLVT {arguments.level}: {share:.2f}% of cells ({counts['slvt']} of {counts['cells']}), "
          f"limit {arguments.limit:g}%: {result}")
    passed = result == "pass"

    # The whole block counts each copy of the partition once
    if arguments.partition_def:
        copies = counts["macros"].get(arguments.partition, 0)
        if copies == 0:
            raise CannotRun(f"no instance of {arguments.partition} in {arguments.def_file}")
        partition = count_cells(read_components(arguments.partition_def), cells)
        slvt = counts["slvt"] + copies * partition["slvt"]
        total = counts["cells"] + copies * partition["cells"]
        share = 100 * slvt / total
        result = verdict(share, arguments.limit)
        print(f"SLVT whole block: {share:.2f}% of cells ({slvt} of {total}, {copies} partitions), "
              f"limit {arguments.limit:g}%: {result}")
        passed = passed and result == "pass"
    return passed


def main():
    parser = argparse.ArgumentParser(description="Hold-cell and SLVT shares of a placed level")
    parser.add_argument("check", choices=("hold", "slvt"))
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell LEFs")
    parser.add_argument("--limit", type=float, required=True, help="percent")
    parser.add_argument("--partition-def", help="the partition's DEF, for the whole block's SLVT share")
    parser.add_argument("--partition", help="the partition's cell name at the top")
    parser.add_argument("--report", help="list of the hold buffers and delay cells")
    arguments = parser.parse_args()

    label = "hold cells" if arguments.check == "hold" else "SLVT"
    try:
        passed = run(arguments)
    except (CannotRun, OSError) as error:
        print(f"{label} {arguments.level}: cannot run ({error}): FAIL")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
