#!/usr/bin/env python3
import re
import sys

MOVED_PIN = "adc_test_data[0]"
DROPPED_PIN = "s_axi_rvalid"


def damage_lef(lines):
    width = None
    damaged = []
    pin = None
    moved = dropped = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            width = float(words[1])
        if words[:1] == ["PIN"]:
            pin = words[1]
        if pin == DROPPED_PIN:
            dropped = 1
            if words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
            continue
        # One ADC pin mirrored from the west edge to the east edge
        if pin == MOVED_PIN and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            line = f"        RECT  {width - x2:g} {y1:g} {width - x1:g} {y2:g} ;"
            moved += 1
        if words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
        damaged.append(line)
    if not (moved and dropped):
        raise SystemExit(f"damage_views: {MOVED_PIN} or {DROPPED_PIN} not found")
    print(f"damage_views: {MOVED_PIN} moved to the east edge, {DROPPED_PIN} dropped")
    return damaged


def damage_sdc(lines):
    damaged = []
    changed = None
    for line in lines:
        # One input budget made 0.5 ns shorter
        match = re.match(r"(set_input_delay .*-max )([0-9.]+)( .*)$", line)
        if match and changed is None:
            changed = line
            line = f"{match.group(1)}{float(match.group(2)) - 0.5:g}{match.group(3)}"
        damaged.append(line)
    if changed is None:
        raise SystemExit("damage_views: no input budget with -max found")
    print(f"damage_views: 0.5 ns taken off: {changed[:100]}")
    return damaged


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("lef", "sdc"):
        print("usage: damage_views.py lef|sdc GOOD DAMAGED", file=sys.stderr)
        return 2
    kind, good, bad = sys.argv[1:]
    with open(good) as file:
        lines = file.read().splitlines()
    lines = damage_lef(lines) if kind == "lef" else damage_sdc(lines)
    with open(bad, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
