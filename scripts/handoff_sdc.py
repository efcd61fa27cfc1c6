#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_clock_groups", "set_propagated_clock", "set_case_analysis",
    "set_driving_cell", "set_input_transition", "set_load", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_timing_derate", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_disable_timing", "set_input_delay",
    "set_output_delay",
}
HELPER = "signoff/sdc.tcl"


class SdcError(Exception):
    pass


def read_lines(path):
    lines = []
    pending = ""
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            lines.append((f"{path}:{number}", pending + line))
            pending = ""
    if pending:
        raise SdcError(f"{path}: the file ends inside a continued line")
    return lines


def load_clocks(path):
    clocks = {}
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise SdcError(f"{path}: no clock figures")
    for row in rows:
        clocks.setdefault(row["clock"], []).append(row)
    return clocks


def translate(path, clocks, leave_out, variables, output):
    dropped = False
    for place, line in read_lines(path):
        text = line.strip()
        if not text or text.startswith("#"):
            # A heading whose variables were dropped keeps no empty line under it.
            if text or not (dropped and output and re.fullmatch(r"# [A-Z0-9_ -]+", output[-1])):
                output.append(line)
            dropped = False
            continue

        # Includes
        words = text.split()
        if words[0] == "source":
            if len(words) != 2:
                raise SdcError(f"{place}: cannot read: {text}")
            if words[1].endswith(HELPER):
                output.append("# Each budget counts from the reference register of its clock (see CLOCK INSERTION DELAY).")
                dropped = False
                continue
            if not (words[1].endswith(".sdc") and os.path.isfile(words[1])):
                raise SdcError(f"{place}: source of an unknown file: {words[1]}")
            translate(words[1], clocks, leave_out, variables, output)
            dropped = False
            continue

        # Variables
        match = re.fullmatch(r"set\s+(\w+)\s+(\[.*\])", text)
        if match:
            name, value = match.groups()
            helper = re.fullmatch(r"\[at_mean_arrival\s+(\w+)\]", value)
            if helper:
                clock = helper.group(1)
                if clock not in clocks:
                    raise SdcError(f"{place}: no figures of {clock} on the routed layout")
                references = {row["reference"] for row in clocks[clock]}
                if len(references) != 1 or not references.pop():
                    raise SdcError(f"{place}: {clock} has no single reference register")
                value = f"-clock {clock} -reference_pin [get_pins {{{clocks[clock][0]['reference']}}}]"
            elif "arrival" in value:
                raise SdcError(f"{place}: helper call without a plain equivalent: {text}")
            variables[name] = value
            dropped = True
            continue
        if words[0] == "set":
            raise SdcError(f"{place}: cannot read: {text}")

        # Commands
        if words[0] not in COMMANDS:
            raise SdcError(f"{place}: command without a plain equivalent here: {words[0]}")
        if words[0] in leave_out:
            dropped = True
            continue
        dropped = False

        def substitute(match):
            name = match.group(2)
            if name not in variables:
                raise SdcError(f"{place}: unknown variable ${name}")
            return variables[name]

        output.append(re.sub(r"(\{\*\})?\$(\w+)", substitute, line))


def insertion_block(clocks):
    rows = [row for name in sorted(clocks) for row in clocks[name]]
    lines = [
        "# CLOCK INSERTION DELAY",
        "# Arrival of the rising clock edge at the block's registers on the routed layout with extracted",
        "# parasitics, midway between early and late, in ns from the clock port. Every port budget counts from",
        "# the reference register of its clock. The registers that face the block at the top level must be",
        "# clocked at that arrival, or the skew comes out of the budgets.",
        "#",
    ]
    header = ["clock", "corner", "registers", "mean", "earliest", "latest", "reference register"]
    table = [header] + [[row[key] for key in header[:-1]] + [row["reference_arrival"]] for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    for line in table:
        lines.append("#   " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append("#")
    for name in sorted(clocks):
        lines.append(f"# reference register of {name}: {clocks[name][0]['reference']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the project's constraints of one mode as plain SDC.")
    parser.add_argument("--sdc", required=True, help="the project's constraints of the mode")
    parser.add_argument("--clocks", required=True, help="clock figures of the routed layout (TSV)")
    parser.add_argument("--layout", required=True, help="the routed layout, named in the header")
    parser.add_argument("--leave-out", action="append", default=[], metavar="COMMAND")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        clocks = load_clocks(args.clocks)
        body = []
        translate(args.sdc, clocks, set(args.leave_out), {}, body)
    except (SdcError, OSError, KeyError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1

    # The trees are built, so the clocks are propagated once they are all created.
    clock_lines = [index for index, line in enumerate(body) if line.startswith(("create_clock", "set_clock_uncertainty"))]
    if not clock_lines:
        print(f"handoff_sdc: {args.sdc} creates no clock", file=sys.stderr)
        return 1
    body.insert(clock_lines[-1] + 1, "set_propagated_clock [all_clocks]")

    header = [f"# Generated by scripts/handoff_sdc.py from {args.sdc} and the routed layout {args.layout}."]
    if args.leave_out:
        header.append(f"# Left out: {', '.join(sorted(args.leave_out))}.")
    with open(args.out, "w") as file:
        file.write("\n".join(header + [""] + insertion_block(clocks) + [""] + body) + "\n")
    print(f"handoff_sdc: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
