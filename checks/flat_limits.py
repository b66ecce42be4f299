#!/usr/bin/env python3

import argparse
import sys


class CannotRun(Exception):
    pass


def read_scenario(path):
    figures = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"{path} was not written ({error.strerror})")
    for line in lines:
        words = line.split("\t")
        try:
            if words[0] == "cannot_run":
                raise CannotRun(words[1])
            if words[0] == "scenario":
                figures["mode"], figures["corner"] = words[1], words[2]
            elif words[0] == "tree":
                figures["leaves"], figures["buffered"], figures["largest_fanout"] = (int(word) for word in words[1:4])
            elif words[0] == "annotation":
                figures["unannotated"] = int(words[1])
            elif words[0] in ("setup", "hold"):
                figures[words[0]] = (float(words[1]), float(words[2]))
            elif line:
                raise ValueError(line)
        except (ValueError, IndexError):
            raise CannotRun(f"{path}: unread line '{line}'")
    if not {"mode", "leaves", "unannotated", "setup", "hold"} <= figures.keys():
        raise CannotRun(f"{path} is incomplete")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Flat timing across the hierarchy against the limits")
    parser.add_argument("level")
    parser.add_argument("figures", nargs="+", help="one file for each mode and corner")
    parser.add_argument("--leaf-fanout", type=int, required=True)
    arguments = parser.parse_args()

    try:
        scenarios = [read_scenario(path) for path in arguments.figures]
    except CannotRun as error:
        print(f"flat timing {arguments.level}: cannot run ({error}): FAIL")
        sys.exit(1)

    print(f"{'mode':6} {'corner':6} {'setup WNS ps':>13} {'setup TNS ps':>14} {'hold WNS ps':>12} {'hold TNS ps':>13}")
    for figures in scenarios:
        print(f"{figures['mode']:6} {figures['corner']:6} {figures['setup'][0]:13.1f} {figures['setup'][1]:14.1f} "
              f"{figures['hold'][0]:12.1f} {figures['hold'][1]:13.1f}")

    untreed = [figures for figures in scenarios if figures["buffered"] == 0 or figures["largest_fanout"] > arguments.leaf_fanout]
    unannotated = [figures for figures in scenarios if figures["unannotated"]]
    problems = []
    if untreed:
        largest = max(figures["largest_fanout"] for figures in untreed)
        problems.append(f"no built tree in {len(untreed)} of {len(scenarios)} scenarios (largest leaf net {largest} sinks)")
    if unannotated:
        largest = max(figures["unannotated"] for figures in unannotated)
        problems.append(f"up to {largest} loaded nets without parasitics in {len(unannotated)} of {len(scenarios)} scenarios")
    setup = min(scenarios, key=lambda figures: figures["setup"][0])
    hold = min(scenarios, key=lambda figures: figures["hold"][0])
    passed = not problems and setup["setup"][0] >= 0 and hold["hold"][0] >= 0
    for problem in problems:
        print(f"note: {problem}")
    print(f"flat timing {arguments.level}: worst setup slack {setup['setup'][0]:.1f} ps ({setup['mode']} {setup['corner']}), "
          f"worst hold slack {hold['hold'][0]:.1f} ps ({hold['mode']} {hold['corner']}), limit 0 ps, "
          f"{len(scenarios)} scenarios: {'pass' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
