#!/usr/bin/env python3

import argparse
import sys


class CannotRun(Exception):
    pass


def read_line(figures, words):
    if words[0] == "cannot_run":
        raise CannotRun(words[1])
    if words[0] == "corner":
        figures["corner"] = words[1]
    elif words[0] == "parasitics":
        figures["parasitics"] = words[1]
    elif words[0] == "tree":
        figures["leaves"], figures["buffered"], figures["largest_fanout"] = (int(word) for word in words[1:4])
    elif words[0] == "multi_clock_pins":
        figures["multi_clock_pins"] = int(words[1])
    elif words[0] == "clock":
        figures["clocks"][words[1]] = {"sinks": int(words[2]), "min": float(words[3]), "max": float(words[4]),
                                       "first": words[5], "last": words[6]}
    elif words[0] == "copy":
        figures["copies"][words[1]] = float(words[2])
    elif words[0] == "untraced":
        figures["untraced"][words[1]] = words[2]
    else:
        raise KeyError(words[0])


def read_figures(path):
    figures = {"clocks": {}, "copies": {}, "untraced": {}}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"{path} was not written ({error.strerror})")
    for line in lines:
        if line:
            try:
                read_line(figures, line.split("\t"))
            except (ValueError, IndexError, KeyError):
                raise CannotRun(f"{path}: unread line '{line}'")
    if "leaves" not in figures or "corner" not in figures:
        raise CannotRun(f"{path} is incomplete")
    return figures


def tree_built(figures, leaf_fanout):
    return figures["buffered"] > 0 and figures["largest_fanout"] <= leaf_fanout


# Arrivals of each clock at one corner. At the top each partition's internal
# arrivals are added to the arrival at its pin. Skew is taken over the whole
# block, or within each partition where the limit is set per partition.
def spread(level, partition, clock, scope):
    own = level["clocks"].get(clock)
    inside = partition["clocks"].get(clock) if partition else None
    if own is None and inside is None:
        return None
    low, high, last = None, None, None
    if own:
        low, high, last = own["min"], own["max"], own["last"]
    if inside:
        for copy, arrival in level["copies"].items():
            if low is None or arrival + inside["min"] < low:
                low = arrival + inside["min"]
            if high is None or arrival + inside["max"] > high:
                high, last = arrival + inside["max"], f"{copy}/{inside['last']}"
    skew = high - low
    if scope == "partition" and inside:
        skew = inside["max"] - inside["min"]
    return low, high, last, skew


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew against the limits")
    parser.add_argument("level")
    parser.add_argument("--figures", nargs="+", required=True, help="the level's figures, one file a corner")
    parser.add_argument("--partition-figures", nargs="*", default=[], help="the partition's, in the same corner order")
    parser.add_argument("--limits", nargs="+", required=True, help="CLOCK:INSERTION:SKEW:SCOPE, in ps, scope block or partition")
    parser.add_argument("--leaf-fanout", type=int, required=True)
    arguments = parser.parse_args()

    limits = []
    for item in arguments.limits:
        clock, insertion, skew, scope = item.split(":")
        limits.append((clock, float(insertion), float(skew), scope))

    try:
        corners = [read_figures(path) for path in arguments.figures]
        partitions = [read_figures(path) for path in arguments.partition_figures] or [None] * len(corners)
        if len(partitions) != len(corners):
            raise CannotRun("the partition's figures do not cover the same corners")
    except CannotRun as error:
        for clock, *_ in limits:
            print(f"{clock} insertion and skew {arguments.level}: cannot run ({error}): FAIL")
        sys.exit(1)

    # TREE
    # Every level and corner must show a built tree. A generated clock whose
    # path from its master is lost cannot have its insertion measured.
    built = True
    untraced = {}
    for level, partition in zip(corners, partitions):
        for name, figures in ((arguments.level, level), ("partition", partition)):
            if figures is None:
                continue
            if not tree_built(figures, arguments.leaf_fanout):
                built = False
            for clock, pin in figures["untraced"].items():
                untraced[clock] = f"{name} {pin}"
            if figures.get("multi_clock_pins"):
                print(f"note: {name} {figures['corner']}: {figures['multi_clock_pins']} register clock pins "
                      f"are reached by more than one clock")
    for clock, where in sorted(untraced.items()):
        print(f"note: {clock} shows no source latency at {where}, so the path from its master is not timed")
    first = corners[0]
    print(f"clock tree {arguments.level}: largest leaf net {first['largest_fanout']} sinks (limit {arguments.leaf_fanout}), "
          f"{first['buffered']} of {first['leaves']} leaf nets driven by buffers, {first['parasitics']}: "
          f"{'pass' if built else 'FAIL, no built tree'}")

    # FIGURES BY CORNER
    print(f"{'corner':8} {'clock':10} {'sinks':>8} {'earliest ps':>12} {'latest ps':>12} {'skew ps':>10}")
    worst = {}
    for level, partition in zip(corners, partitions):
        for clock, _, _, scope in limits:
            found = spread(level, partition, clock, scope)
            if found is None:
                continue
            low, high, last, skew = found
            sinks = level["clocks"].get(clock, {}).get("sinks", 0)
            if partition is not None and clock in partition["clocks"]:
                sinks += len(level["copies"]) * partition["clocks"][clock]["sinks"]
            print(f"{level['corner']:8} {clock:10} {sinks:8d} {low:12.1f} {high:12.1f} {skew:10.1f}")
            entry = worst.setdefault(clock, {"insertion": (-1, None, None), "skew": (-1, None)})
            if high > entry["insertion"][0]:
                entry["insertion"] = (high, level["corner"], last)
            if skew > entry["skew"][0]:
                entry["skew"] = (skew, level["corner"])

    # LIMITS
    passed = built
    for clock, insertion_limit, skew_limit, scope in limits:
        if clock not in worst:
            print(f"{clock} insertion and skew {arguments.level}: no sink found: FAIL")
            passed = False
            continue
        insertion, corner, pin = worst[clock]["insertion"]
        skew, skew_corner = worst[clock]["skew"]
        for name, figure, limit, where in (("insertion", insertion, insertion_limit, f"{corner}, {pin}"),
                                           ("skew", skew, skew_limit, f"{skew_corner}, per {scope}")):
            if not built:
                verdict = "FAIL, no built tree"
            elif name == "insertion" and clock in untraced:
                verdict = "FAIL, source latency not traced"
            else:
                verdict = "pass" if figure <= limit else "FAIL"
            print(f"{clock} {name} {arguments.level}: {figure:.1f} ps ({where}), limit {limit:g} ps: {verdict}")
            passed = passed and verdict == "pass"
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
