#!/usr/bin/env python3

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_order.py LEVEL.def")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (die and units and section):
        sys.exit(f"{sys.argv[1]}: no DIEAREA, UNITS or PINS section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = []
    for entry in section.group(2).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\w+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not (direction and layer and place):
            sys.exit(f"{sys.argv[1]}: pin {name.group(1)} has no direction, layer or place")
        x, y = (int(value) for value in place.groups())
        edge = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
        along = y if edge in ("west", "east") else x
        pins.append((edge, along, name.group(1), direction.group(1), layer.group(1), x, y))
    if len(pins) != int(section.group(1)):
        sys.exit(f"{sys.argv[1]}: read {len(pins)} pins of the {section.group(1)} declared")
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    print("# edge position_um pin direction layer x_um y_um")
    for edge, along, name, direction, layer, x, y in sorted(pins, key=lambda pin: (order[pin[0]], pin[1], pin[2])):
        print(f"{edge} {along / scale:.3f} {name} {direction} {layer} {x / scale:.3f} {y / scale:.3f}")


if __name__ == "__main__":
    main()
