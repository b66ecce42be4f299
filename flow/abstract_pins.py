#!/usr/bin/env python3
"""Give a block's LEF pins the metal of their own nets that touches them.

The abstract writer puts every wire of the block into OBS, the pin's own
stub too, so a pin's shape ends where an obstruction begins. A checker that
reads the LEF then sees the top's wire end on the pin next to a shape of no
net, and reports end-of-line faults that the drawn layout, where the stub
and the pin are one piece of metal, does not have (1,331 on M5 in one strip
of the top, run 019). This moves each obstruction rectangle that overlaps or
abuts a pin's shape on the same layer, or another rectangle so moved, into
that pin's port.

Usage: abstract_pins.py LEF (rewritten in place)
"""

import re
import sys
from collections import defaultdict

RECT = re.compile(r'^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$')
LAYER = re.compile(r'^\s*LAYER\s+(\S+)\s*;')
BUCKET = 1.0  # um


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def buckets(rect):
    for i in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
        for j in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
            yield i, j


def main(path):
    with open(path) as handle:
        lines = handle.read().split('\n')

    # Pins: the rectangles of each pin's ports by layer, and the line after
    # which a pin's new rectangles go (the end of its last port)
    pin_rects = defaultdict(list)   # layer -> [(rect, pin)]
    pin_port_end = {}               # pin -> index of its last port's END line
    obs = []                        # (index, layer, rect)
    obs_start = obs_end = None
    pin = None
    in_port = False
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == 'PIN' and len(words) == 2 and obs_start is None:
            pin = words[1]
            continue
        if pin is not None:
            if words[0] == 'PORT':
                in_port = True
                layer = None
            elif in_port and words[0] == 'END' and len(words) == 1:
                in_port = False
                pin_port_end[pin] = index
            elif in_port and LAYER.match(line):
                layer = LAYER.match(line).group(1)
            elif in_port and words[0] == 'RECT':
                match = RECT.match(line)
                if not match or layer is None:
                    sys.exit(f'abstract_pins: unread pin line {index + 1}: {line}')
                pin_rects[layer].append((tuple(float(v) for v in match.groups()), pin))
            elif in_port and words[0] in ('POLYGON', 'VIA'):
                sys.exit(f'abstract_pins: unsupported pin shape at line {index + 1}: {line}')
            elif words[0] == 'END' and len(words) == 2 and words[1] == pin:
                pin = None
            continue
        if words[0] == 'OBS' and len(words) == 1:
            obs_start = index
            layer = None
            continue
        if obs_start is not None and obs_end is None:
            if words[0] == 'END' and len(words) == 1:
                obs_end = index
            elif LAYER.match(line):
                layer = LAYER.match(line).group(1)
            elif words[0] == 'RECT':
                match = RECT.match(line)
                if not match or layer is None:
                    sys.exit(f'abstract_pins: unread obstruction line {index + 1}: {line}')
                obs.append((index, layer, tuple(float(v) for v in match.groups())))
            else:
                sys.exit(f'abstract_pins: unread obstruction line {index + 1}: {line}')
    if obs_start is None or obs_end is None or not pin_rects:
        sys.exit('abstract_pins: no pins or no OBS section found')

    # Spread the pins' metal over the obstructions that it touches
    grid = defaultdict(list)  # (layer, i, j) -> obstruction numbers
    for number, (_, layer, rect) in enumerate(obs):
        for cell in buckets(rect):
            grid[(layer,) + cell].append(number)
    owner = {}
    for layer, shapes in pin_rects.items():
        frontier = list(shapes)
        while frontier:
            rect, name = frontier.pop()
            for cell in buckets(rect):
                for number in grid.get((layer,) + cell, ()):
                    other = obs[number][2]
                    if not touches(rect, other):
                        continue
                    if number in owner:
                        if owner[number] != name:
                            sys.exit(f'abstract_pins: {layer} obstruction {other} touches pins '
                                     f'{owner[number]} and {name}')
                        continue
                    owner[number] = name
                    frontier.append((other, name))

    moved = defaultdict(list)  # pin -> [(layer, rect text)]
    dropped = set()
    for number, name in owner.items():
        index, layer, _ = obs[number]
        moved[name].append((layer, lines[index].strip()))
        dropped.add(index)

    out = []
    for index, line in enumerate(lines):
        if index in dropped:
            continue
        if index in pin_port_end.values():
            names = [name for name, end in pin_port_end.items() if end == index]
            for name in names:
                for layer, text in sorted(moved.get(name, ())):
                    out.append(f'      LAYER {layer} ;')
                    out.append(f'        {text}')
        out.append(line)
    with open(path, 'w') as handle:
        handle.write('\n'.join(out))
    print(f'abstract_pins: {len(dropped)} obstruction rectangles moved into {len(moved)} pins')


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
