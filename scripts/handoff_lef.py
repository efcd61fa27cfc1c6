#!/usr/bin/env python3
import re
import sys

# The block's own met5 is the supply straps alone, which are its pins, so met5 gets no obstruction and
# the top level can route between the straps. li1 stays obstructed with met1 to met4, since the cells'
# li1 covers the core.
KEPT_OBSTRUCTIONS = {"li1", "met1", "met2", "met3", "met4"}
SUPPLY_PINS = {"vccd1": "POWER", "vssd1": "GROUND"}


def main():
    if len(sys.argv) != 3:
        print("usage: handoff_lef.py ABSTRACT.lef OUT.lef", file=sys.stderr)
        return 2
    source, target = sys.argv[1:]
    with open(source) as file:
        lines = file.read().splitlines()

    # Supply pins
    supply_layers = {}
    pin = None
    for line in lines:
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        elif pin in SUPPLY_PINS and re.match(r"\s*USE\s+(\w+)", line):
            if line.split()[1] != SUPPLY_PINS[pin]:
                print(f"handoff_lef: {pin} is no {SUPPLY_PINS[pin]} pin", file=sys.stderr)
                return 1
        elif pin in SUPPLY_PINS and re.match(r"\s*LAYER\s+(\S+)", line):
            supply_layers.setdefault(pin, set()).add(line.split()[1])
        elif re.match(r"\s*END\s+(\S+)", line) and line.split()[1] == pin:
            pin = None
    for name in SUPPLY_PINS:
        if supply_layers.get(name) != {"met5"}:
            print(f"handoff_lef: {name} has ports on {sorted(supply_layers.get(name, []))}, not on met5 alone", file=sys.stderr)
            return 1

    # Obstructions
    kept = []
    dropped = set()
    obstructed = set()
    in_obstruction = False
    layer = None
    for line in lines:
        words = line.split()
        if words == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
            layer = None
        elif in_obstruction and words[:1] == ["LAYER"]:
            layer = words[1]
        if in_obstruction and layer and layer not in KEPT_OBSTRUCTIONS:
            dropped.add(layer)
            continue
        if in_obstruction and layer:
            obstructed.add(layer)
        kept.append(line)
    missing = {"met1", "met2", "met3", "met4"} - obstructed
    if missing:
        print(f"handoff_lef: no obstruction on {sorted(missing)}", file=sys.stderr)
        return 1

    with open(target, "w") as file:
        file.write("\n".join(kept) + "\n")
    print(f"handoff_lef: wrote {target}, obstructions dropped on {sorted(dropped) or 'no layer'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
