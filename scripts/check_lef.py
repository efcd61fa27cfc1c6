#!/usr/bin/env python3
import re
import sys

OBSTRUCTED = {"met1", "met2", "met3", "met4"}
OPEN = {"met5"}
EPSILON = 0.0005

# Corner of a shape after the pin's DEF orientation, about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


def read_lef(path):
    macro = {"pins": {}, "obstructions": set()}
    pin = None
    section = None
    layer = None
    with open(path) as file:
        lines = file.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        place = f"{path}:{number}"

        if section == "port":
            if head == "LAYER":
                layer = words[1]
            elif head == "RECT" and layer and len(words) == 6:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                pin["shapes"].append((layer, round(min(x1, x2), 3), round(min(y1, y2), 3),
                                      round(max(x1, x2), 3), round(max(y1, y2), 3)))
            elif head == "END":
                section = "pin"
            else:
                raise ParseError(f"{place}: cannot read in a port: {line.strip()}")
        elif section == "pin":
            if head == "PORT":
                section, layer = "port", None
            elif head == "END" and words[1:2] == [pin["name"]]:
                section = "macro"
            elif head in ("DIRECTION", "USE"):
                pin[head.lower()] = words[1]
            elif head.startswith("ANTENNA") or head == "SHAPE":
                pass
            else:
                raise ParseError(f"{place}: cannot read in a pin: {line.strip()}")
        elif section == "obstruction":
            if head == "LAYER":
                macro["obstructions"].add(words[1])
            elif head == "END":
                section = "macro"
            elif head != "RECT":
                raise ParseError(f"{place}: cannot read in an obstruction: {line.strip()}")
        elif section == "macro":
            if head == "SIZE" and len(words) >= 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "ORIGIN" and [float(word) for word in words[1:3]] != [0.0, 0.0]:
                raise ParseError(f"{place}: the block's origin is not at 0 0")
            elif head == "PIN":
                pin = {"name": words[1], "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif head == "OBS":
                section = "obstruction"
            elif head == "END" and words[1:2] == [macro["name"]]:
                section = "done"
            elif head not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                raise ParseError(f"{place}: cannot read in the macro: {line.strip()}")
        elif head == "MACRO":
            if "name" in macro:
                raise ParseError(f"{place}: a second macro {words[1]}")
            macro["name"] = words[1]
            section = "macro"
    if section not in ("done", None) or "name" not in macro or "size" not in macro:
        raise ParseError(f"{path}: no complete macro with a size")
    return macro


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    start = re.search(r"^PINS \d+ ;", text, re.M)
    end = re.search(r"^END PINS", text, re.M)
    if not (units and die and start and end):
        raise ParseError(f"{path}: no units, die area or pin section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    layout = {"size": ((x1 - x0) / scale, (y1 - y0) / scale), "pins": {}}

    for entry in text[start.end():end.start()].split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        if not entry.startswith("- "):
            raise ParseError(f"{path}: cannot read the pin entry: {entry[:80]}")
        fields = entry[2:].split(" + ")
        pin = {"name": fields[0].strip(), "shapes": []}
        ports = []
        for field in fields[1:]:
            words = field.split()
            if words[0] in ("NET", "SPECIAL"):
                continue
            if words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif words[0] == "PORT":
                ports.append({"rects": []})
            elif words[0] == "LAYER" and len(words) == 10:
                if not ports:
                    ports.append({"rects": []})
                ports[-1]["rects"].append((words[1], int(words[3]), int(words[4]), int(words[7]), int(words[8])))
            elif words[0] in ("FIXED", "PLACED", "COVER") and len(words) == 6 and words[5] in ORIENTATIONS:
                if not ports:
                    ports.append({"rects": []})
                ports[-1]["place"] = (int(words[2]), int(words[3]), words[5])
            else:
                raise ParseError(f"{path}: cannot read '+ {field}' of pin {pin['name']}")
        for port in ports:
            if "place" not in port:
                raise ParseError(f"{path}: pin {pin['name']} has a port without a place")
            x, y, orientation = port["place"]
            for layer, a, b, c, d in port["rects"]:
                corners = [ORIENTATIONS[orientation](a, b), ORIENTATIONS[orientation](c, d)]
                xs = [x + corner[0] - x0 for corner in corners]
                ys = [y + corner[1] - y0 for corner in corners]
                pin["shapes"].append((layer, round(min(xs) / scale, 3), round(min(ys) / scale, 3),
                                      round(max(xs) / scale, 3), round(max(ys) / scale, 3)))
        layout["pins"][pin["name"]] = pin
    return layout


def sides(pin, size):
    width, height = size
    found = set()
    for _, x1, y1, x2, y2 in pin["shapes"]:
        if x1 <= EPSILON:
            found.add("west")
        if x2 >= width - EPSILON:
            found.add("east")
        if y1 <= EPSILON:
            found.add("south")
        if y2 >= height - EPSILON:
            found.add("north")
    return "+".join(sorted(found)) or "inside"


def main():
    if len(sys.argv) != 3:
        print("usage: check_lef.py BLOCK.lef ROUTED.def", file=sys.stderr)
        return 2
    lef_file, def_file = sys.argv[1:]
    try:
        macro = read_lef(lef_file)
        layout = read_def(def_file)
    except (OSError, ValueError, IndexError, ParseError) as error:
        print(f"FAIL read           {error}")
        return 1

    failures = 0

    def verdict(name, ok, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name:<14} {text}")
        failures += not ok

    def listed(items):
        items = sorted(items)
        return ", ".join(items[:5]) + (f" and {len(items) - 5} more" if len(items) > 5 else "") if items else "none"

    # Size
    lef_size, def_size = macro["size"], layout["size"]
    verdict("die", all(abs(a - b) <= EPSILON for a, b in zip(lef_size, def_size)),
            f"abstract {lef_size[0]:g} x {lef_size[1]:g} um, layout {def_size[0]:g} x {def_size[1]:g} um")

    # Ports
    missing = set(layout["pins"]) - set(macro["pins"])
    extra = set(macro["pins"]) - set(layout["pins"])
    verdict("ports", not missing and not extra,
            f"{len(layout['pins'])} in the layout, {len(macro['pins'])} in the abstract; "
            f"missing: {listed(missing)}; extra: {listed(extra)}")
    common = sorted(set(layout["pins"]) & set(macro["pins"]))

    # Kind, side, layer and shapes of each port
    unlike = [name for name in common
              if (macro["pins"][name].get("direction"), macro["pins"][name].get("use", "SIGNAL"))
              != (layout["pins"][name].get("direction"), layout["pins"][name].get("use", "SIGNAL"))]
    verdict("directions", not unlike, f"{len(common)} ports compared; faults: {listed(unlike)}")

    moved = [f"{name} ({sides(layout['pins'][name], def_size)} in the layout, "
             f"{sides(macro['pins'][name], lef_size)} in the abstract)"
             for name in common if sides(macro["pins"][name], lef_size) != sides(layout["pins"][name], def_size)]
    inside = [name for name in common if sides(layout["pins"][name], def_size) == "inside"]
    verdict("sides", not moved and not inside, f"{len(common)} ports compared; faults: {listed(moved + inside)}")

    def layers(pin):
        return sorted({shape[0] for shape in pin["shapes"]})
    relayered = [f"{name} ({'/'.join(layers(layout['pins'][name]))} in the layout, "
                 f"{'/'.join(layers(macro['pins'][name]))} in the abstract)"
                 for name in common if layers(macro["pins"][name]) != layers(layout["pins"][name])]
    verdict("layers", not relayered, f"{len(common)} ports compared; faults: {listed(relayered)}")

    reshaped = [name for name in common
                if sorted(macro["pins"][name]["shapes"]) != sorted(layout["pins"][name]["shapes"])]
    verdict("shapes", not reshaped, f"{len(common)} ports compared rectangle by rectangle; faults: {listed(reshaped)}")

    # Obstructions
    lacking = OBSTRUCTED - macro["obstructions"]
    blocking = OPEN & macro["obstructions"]
    verdict("obstructions", not lacking and not blocking,
            f"on {listed(macro['obstructions'])}; lacking: {listed(lacking)}; over the supply pins: {listed(blocking)}")

    print(f"lef check: {failures} checks failed" if failures else "lef check: every check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
