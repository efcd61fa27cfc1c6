#!/usr/bin/env python3
import argparse
import difflib
import hashlib
import re
import sys
from pathlib import Path

EDGE_ORDER = ("west", "north", "east", "south")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")
NUMBER = re.compile(r"^-?\d+$")

# Orientations as maps of a shape offset about the pin's placement point.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


class DefError(Exception):
    pass


def fail(message):
    sys.exit(f"pin_table: {message}")


# DEF READING
def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise DefError("no UNITS, DIEAREA or PINS section")
    die_box = tuple(int(value) for value in die.groups())
    pins = [parse_pin(statement) for statement in section.group(2).split(";") if statement.strip()]
    if len(pins) != int(section.group(1)):
        raise DefError(f"PINS declares {section.group(1)} pins, {len(pins)} were read")
    return int(units.group(1)), die_box, pins


def take_point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"expected a point at {' '.join(tokens[index:index + 4])}")
    x, y = tokens[index + 1], tokens[index + 2]
    if not (NUMBER.match(x) and NUMBER.match(y)):
        raise DefError(f"expected integer coordinates, found {x} {y}")
    return (int(x), int(y)), index + 4


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"cannot read the pin statement '{statement.strip()[:80]}'")
    pin = {"name": tokens[1], "special": False, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"pin {pin['name']}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            layer = tokens[index]
            first, index = take_point(tokens, index + 1)
            second, index = take_point(tokens, index)
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            port["shapes"].append((layer, first, second))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            point, index = take_point(tokens, index)
            orientation = tokens[index]
            if orientation not in ORIENTATIONS:
                raise DefError(f"pin {pin['name']}: orientation {orientation} is not handled")
            index += 1
            if port is None or port["place"] is not None:
                raise DefError(f"pin {pin['name']}: a placement without its own PORT")
            port["place"] = (point, orientation)
        else:
            raise DefError(f"pin {pin['name']}: the keyword {keyword} is not handled")
    for port in pin["ports"]:
        if port["place"] is None or not port["shapes"]:
            raise DefError(f"pin {pin['name']}: a port without placement or shapes")
    if not pin["ports"] or "direction" not in pin:
        raise DefError(f"pin {pin['name']}: no port or no direction")
    return pin


# GEOMETRY
def placed_shapes(pin):
    for port in pin["ports"]:
        (origin_x, origin_y), orientation = port["place"]
        transform = ORIENTATIONS[orientation]
        for layer, first, second in port["shapes"]:
            corners = [transform(*first), transform(*second)]
            xs = sorted(origin_x + x for x, _ in corners)
            ys = sorted(origin_y + y for _, y in corners)
            yield layer, (xs[0], ys[0], xs[1], ys[1])


def edges_touched(box, die):
    touched = []
    if box[0] == die[0]:
        touched.append("west")
    if box[2] == die[2]:
        touched.append("east")
    if box[1] == die[1]:
        touched.append("south")
    if box[3] == die[3]:
        touched.append("north")
    return touched


def along_edge(box, edge, die):
    if edge in ("west", "east"):
        return (box[1] + box[3]) / 2 - die[1]
    return (box[0] + box[2]) / 2 - die[0]


def pin_spots(pin, die):
    """Every end shape of a pin as (edge, layer, position, box). Shapes that cross the die
    from edge to edge (the supply straps) carry no position of their own."""
    spots = []
    for layer, box in placed_shapes(pin):
        touched = edges_touched(box, die)
        if len(touched) == 1:
            spots.append((touched[0], layer, along_edge(box, touched[0], die), box))
        elif sorted(touched) in (["east", "west"], ["north", "south"]) and pin["special"]:
            continue
        else:
            raise DefError(f"pin {pin['name']}: a {layer} shape at {box} touches the edges {touched or 'none'}")
    if not spots:
        raise DefError(f"pin {pin['name']}: no shape on a die edge")
    return spots


# ROWS
def bus_row(base, bits, units):
    """One row for a bus whose bits share edge and layer at a fixed pitch, else None."""
    if any(len(spots) != 1 for _, _, spots in bits):
        return None
    edges = {spots[0][0] for _, _, spots in bits}
    layers = {spots[0][1] for _, _, spots in bits}
    directions = {direction for _, direction, _ in bits}
    if len(edges) != 1 or len(layers) != 1 or len(directions) != 1 or len(bits) < 2:
        return None
    ordered = sorted(bits, key=lambda bit: bit[0])
    positions = [spots[0][2] for _, _, spots in ordered]
    steps = {positions[i + 1] - positions[i] for i in range(len(positions) - 1)}
    if len(steps) != 1 or 0 in steps:
        return None
    step = steps.pop()
    return {
        "port": f"{base}[{ordered[-1][0]}:{ordered[0][0]}]",
        "direction": directions.pop(),
        "edge": edges.pop(),
        "layer": layers.pop(),
        "position": positions[0] / units,
        "last": positions[-1] / units,
        "pitch": abs(step) / units,
        "count": len(bits),
    }


def supply_rows(pin, spots, units):
    rows = []
    for edge in EDGE_ORDER:
        for layer in sorted({layer for spot_edge, layer, _, _ in spots if spot_edge == edge}):
            positions = sorted(p for e, l, p, _ in spots if e == edge and l == layer)
            steps = {positions[i + 1] - positions[i] for i in range(len(positions) - 1)}
            rows.append({
                "port": pin["name"],
                "direction": DIRECTIONS[pin["direction"]],
                "edge": edge,
                "layer": layer,
                "position": positions[0] / units,
                "last": positions[-1] / units if len(positions) > 1 else None,
                "pitch": steps.pop() / units if len(steps) == 1 else None,
                "count": len(positions),
            })
            if len(steps) > 1:
                raise DefError(f"pin {pin['name']}: {edge} {layer} ends are not at a fixed pitch")
    return rows


def build_rows(pins, die, units):
    rows = []
    buses = {}
    for pin in pins:
        spots = pin_spots(pin, die)
        if pin["special"]:
            rows.extend(supply_rows(pin, spots, units))
            continue
        match = BIT.match(pin["name"])
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), DIRECTIONS[pin["direction"]], spots))
            continue
        if len(spots) != 1:
            raise DefError(f"pin {pin['name']}: {len(spots)} shapes on the die edges, expected one")
        rows.append(single_row(pin["name"], DIRECTIONS[pin["direction"]], spots[0], units))
    for base, bits in buses.items():
        row = bus_row(base, bits, units)
        if row:
            rows.append(row)
            continue
        for index, direction, spots in bits:
            if len(spots) != 1:
                raise DefError(f"pin {base}[{index}]: {len(spots)} shapes on the die edges, expected one")
            rows.append(single_row(f"{base}[{index}]", direction, spots[0], units))
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), min(row["position"], row["last"] or row["position"]), row["port"]))
    return rows


def single_row(name, direction, spot, units):
    edge, layer, position, _ = spot
    return {"port": name, "direction": direction, "edge": edge, "layer": layer,
            "position": position / units, "last": None, "pitch": None, "count": 1}


# OUTPUT
def shape_sizes(pins, die, units):
    sizes = {}
    for pin in pins:
        kind = "supply strap ends" if pin["special"] else "signal pins"
        for edge, layer, _, box in pin_spots(pin, die):
            width = (box[2] - box[0]) / units
            height = (box[3] - box[1]) / units
            sizes.setdefault((edge, layer, kind), set()).add((width, height))
    return sizes


def simple_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return out


def microns(value):
    return f"{value:,.3f}".rstrip("0").rstrip(".")


def render(def_path, run, title, units, die, pins, rows):
    digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()[:12]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    signal_count = sum(1 for pin in pins if not pin["special"])
    lines = [
        f".. Generated by scripts/pin_table.py from {def_path} (run {run},",
        f"   DEF sha256 {digest}). Regenerate it instead of editing it.",
        "",
        title,
        "=" * len(title),
        "",
        "This table is generated by ``scripts/pin_table.py`` from the routed DEF of run",
        f"``{run}``. The die is {microns(width)} x {microns(height)} um with {signal_count} signal pins and",
        "the two supply pins. Every position is the centre of a pin shape along its",
        "edge, in um from the south-west corner of the die, so it is y on the west and",
        "east edges and x on the north and south edges.",
        "",
        "A bus takes one row when every bit lies on one edge and layer at a fixed",
        "pitch. Its position is then that of the lowest bit, and the last two columns",
        "give the highest bit and the pitch. Otherwise each bit has a row of its own.",
        "A supply row gives the first and last strap end on that edge and the strap",
        "pitch.",
        "",
    ]
    for (edge, layer, kind), sizes in sorted(shape_sizes(pins, die, units).items(), key=lambda item: (EDGE_ORDER.index(item[0][0]), item[0][2])):
        text = " and ".join(f"{w:.3f} x {h:.3f} um" for w, h in sorted(sizes))
        lines.append(f"* {edge.capitalize()} edge: {layer} {kind} of {text} (x by y).")
    lines.append("")
    header = ["Port", "Dir", "Edge", "Layer", "Position (um)", "Last (um)", "Pitch (um)"]
    table = []
    for row in rows:
        last = f"{row['last']:.3f}" if row["last"] is not None else ""
        pitch = f"{row['pitch']:.3f}" if row["pitch"] is not None else ""
        table.append([row["port"], row["direction"], row["edge"], row["layer"], f"{row['position']:.3f}", last, pitch])
    lines += simple_table(header, table)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--run", required=True, help="run name of the layout, as in runs/runs.csv")
    parser.add_argument("--title", default="Tahr-TRK pin order")
    parser.add_argument("-o", "--output", help="write the table here instead of standard output")
    parser.add_argument("--check", metavar="FILE", help="fail if FILE differs from the table of this DEF")
    arguments = parser.parse_args()

    if not Path(arguments.def_file).is_file():
        fail(f"{arguments.def_file} is missing")
    try:
        units, die, pins = read_def(arguments.def_file)
        rows = build_rows(pins, die, units)
    except DefError as error:
        fail(f"{arguments.def_file}: {error}")
    text = render(arguments.def_file, arguments.run, arguments.title, units, die, pins, rows)

    if arguments.check:
        if not Path(arguments.check).is_file():
            fail(f"{arguments.check} is missing")
        committed = Path(arguments.check).read_text()
        if committed != text:
            diff = list(difflib.unified_diff(committed.splitlines(), text.splitlines(), arguments.check, "generated", lineterm="", n=0))
            print("\n".join(diff[:40]))
            fail(f"{arguments.check} differs from the table of {arguments.def_file} ({len(diff)} diff lines)")
        print(f"pin_table: {arguments.check} matches {arguments.def_file}")
        return
    if arguments.output:
        Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
