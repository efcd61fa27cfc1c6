#!/usr/bin/env python3
"""Routing demand across the channels and gaps of a routed layout.

usage: channel_demand.py ROUTED.def [CUTS]

Counts the signal nets whose routed wires cross each cut line, by layer, and sets the count against
the tracks of the routing layers that run along the cut's channel. A cut is a line across one channel:
'v NAME X Y0 Y1' is a vertical line at x = X from Y0 to Y1 (nets crossing it run east-west through a
gap between macro rows), 'h NAME Y X0 X1' a horizontal line (nets crossing it run north-south through
a channel between macro columns). Coordinates are um from the die's south-west corner. Without CUTS
the cuts are derived from the memories' positions in the DEF.
"""

import re
import sys
from collections import defaultdict

# Track pitch (um) of the signal layers, and the layers that run across each kind of cut.
PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
ACROSS = {"v": ("met1", "met3"), "h": ("met2", "met4")}


def read_def(path):
    units = 1000
    macros = []
    nets = {}
    die = None
    section = None
    current = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = [value / units for value in numbers]
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS") and section != "special":
                section = "nets"
            elif text.startswith("SPECIALNETS"):
                section = "special"
            elif text.startswith("END "):
                section = None
            elif section == "components" and "sky130_sram" in text:
                match = re.search(r"- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    macros.append((match.group(1), match.group(2), int(match.group(3)) / units,
                                   int(match.group(4)) / units))
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1]
                    nets[current] = []
                    layer = None
                    continue
                if current is None:
                    continue
                tokens = text.replace("(", " ( ").replace(")", " ) ").split()
                index = 0
                while index < len(tokens):
                    token = tokens[index]
                    if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                        layer = tokens[index + 1]
                        last = None
                        index += 2
                        continue
                    if token in ("RECT", "VIRTUAL"):
                        # A patch or a virtual point, not a wire to follow.
                        index = tokens.index(")", index) + 1
                        continue
                    if token == "(":
                        close = tokens.index(")", index)
                        x, y = tokens[index + 1], tokens[index + 2]
                        if layer is None or not re.fullmatch(r"-?\d+|\*", x):
                            index = close + 1
                            continue
                        point = (last[0] if x == "*" else int(x) / units,
                                 last[1] if y == "*" else int(y) / units)
                        if last is not None and layer in PITCH:
                            nets[current].append((layer, last, point))
                        last = point
                        index = close + 1
                        continue
                    if token.startswith("+") or token == ";":
                        if token == ";":
                            current = None
                        last = None if token == ";" else last
                    index += 1
    return die, macros, nets


def crossings(nets, kind, position, low, high):
    count = defaultdict(set)
    for name, segments in nets.items():
        for layer, (x0, y0), (x1, y1) in segments:
            if kind == "v":
                if min(x0, x1) < position <= max(x0, x1) and low <= y0 <= high:
                    count[layer].add(name)
            else:
                if min(y0, y1) < position <= max(y0, y1) and low <= x0 <= high:
                    count[layer].add(name)
    return count


def cluster(boxes, axis):
    """Groups the memories whose lower-left coordinate on the axis lies within 50 um."""
    groups = []
    for box in sorted(boxes, key=lambda item: item[axis]):
        if groups and box[axis] - groups[-1][-1][axis] < 50.0:
            groups[-1].append(box)
        else:
            groups.append([box])
    return groups


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    die, macros, nets = read_def(sys.argv[1])
    if not macros or not nets:
        sys.exit("channel_demand: no memories or no routed nets in " + sys.argv[1])
    sizes = {"sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5),
             "sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54)}
    cuts = []
    if len(sys.argv) == 3:
        with open(sys.argv[2]) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 5:
                    cuts.append((fields[0], fields[1], *map(float, fields[2:])))
    else:
        boxes = [(name, x, y, x + sizes[master][0], y + sizes[master][1]) for name, master, x, y in macros]
        column_boxes = cluster(boxes, 1)
        row_boxes = cluster(boxes, 2)
        columns, rows = column_boxes, row_boxes
        lefts = [min(box[1] for box in group) for group in column_boxes]
        rights = [max(box[3] for box in group) for group in column_boxes]
        bottoms = [min(box[2] for box in group) for group in row_boxes]
        tops = [max(box[4] for box in group) for group in row_boxes]
        # Channels between columns and the strips beside them, cut at each macro row's middle.
        edges = [die[0]] + [value for pair in zip(lefts, rights) for value in pair] + [die[2]]
        names = ["west strip"] + [f"channel {chr(65 + i)}" for i in range(len(columns) - 1)] + ["east strip"]
        for i, name in enumerate(names):
            x0, x1 = edges[2 * i], edges[2 * i + 1]
            for row, (bottom, top) in enumerate(zip(bottoms, tops)):
                cuts.append(("h", f"{name} row {row + 1}", (bottom + top) / 2, x0, x1))
        # Gaps between rows and the bands above and below them, cut at each column's middle.
        edges = [die[1]] + [value for pair in zip(bottoms, tops) for value in pair] + [die[3]]
        names = ["south gap"] + [f"gap {i + 1}-{i + 2}" for i in range(len(rows) - 1)] + ["north gap"]
        for i, name in enumerate(names):
            y0, y1 = edges[2 * i], edges[2 * i + 1]
            for column, (left, right) in enumerate(zip(lefts, rights)):
                cuts.append(("v", f"{name} column {column + 1}", (left + right) / 2, y0, y1))
    # Only wires on the layers that run along the channel use its tracks; the others are jogs.
    print(f"{'cut':28} {'span um':>8} " + " ".join(f"{layer:>6}" for layer in PITCH)
          + f" {'along':>6} {'tracks':>7} {'use %':>6}")
    for kind, name, position, low, high in cuts:
        count = crossings(nets, kind, position, low, high)
        along = set().union(*(count.get(layer, set()) for layer in ACROSS[kind]))
        tracks = sum((high - low) / PITCH[layer] for layer in ACROSS[kind])
        print(f"{name:28} {high - low:8.1f} "
              + " ".join(f"{len(count.get(layer, ())):6d}" for layer in PITCH)
              + f" {len(along):6d} {tracks:7.0f} {100.0 * len(along) / tracks:6.1f}")


if __name__ == "__main__":
    main()
