#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import os
import re
import sys
import textwrap

LIBRARY = "sky130_fd_sc_hd__"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_COLUMNS = COLUMNS[2:]
TOLERANCE_MW = 0.01

# The kit's Liberty tables hold a few negative internal energies, so an idle nand2 or diode can show
# some pW below zero. Internal and total power may go that far below zero and no further.
NEGATIVE_FLOOR_W = -1e-9

# Groups of the synthesis cell budget, in its order
UNIT_GROUPS = [
    ("CIC decimators and gain trim", ["u_cic_*"]),
    ("FFT", ["u_fft"]),
    ("Mixers", ["u_mixer_*"]),
    ("Ratio", ["u_ratio"]),
    ("Registers", ["u_registers"]),
    ("Loop", ["u_loop"]),
    ("Spectrum", ["u_spectrum_unit"]),
    ("Sample FIFO and configuration crossing", ["u_sample_fifo", "u_config_sync"]),
    ("Sequencer, capture and result stream", ["u_sequencer", "u_capture", "u_result_stream"]),
    ("NCO and clock and reset controller", ["u_nco", "u_clock_reset"]),
    ("Memory wrappers", ["u_nco_table", "u_fft_bank*", "u_twiddle", "u_capture_*", "u_spectrum",
                         "u_result_lo", "u_result_hi"]),
]
TREE_ROW = "Clock tree"
TOP_ROW = "Top-level glue and port buffers"
UNIT_ROWS = [label for label, _ in UNIT_GROUPS] + [TREE_ROW, TOP_ROW]

KINDS = ["memory", "flop", "clock gate", "clock tree", "other"]
KIND_TITLES = {"memory": "Memory", "flop": "Flop", "clock gate": "Clock gate",
               "clock tree": "Clock tree", "other": "Other"}

TREE_FAMILIES = {
    "buf", "bufbuf", "bufinv", "clkbuf", "inv", "clkinv", "clkinvlp",
    "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25", "clkdlybuf4s50",
    "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s", "dlymetal6s4s", "dlymetal6s6s",
    "mux2", "mux2i", "mux4",
}
TREE_OUTPUTS = {"X", "Y"}
GATE_FAMILIES = {"dlclkp", "sdlclkp"}
FLOP_FAMILY = re.compile(r"(s?e?df|dl[xr])")


class BadInput(Exception):
    pass


def family(cell):
    return re.sub(r"_\d+$", "", cell[len(LIBRARY):])


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def finite(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BadInput(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise BadInput(f"{where}: {text} is not a finite number")
    return value


# SIGN-OFF FILES
def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise BadInput(f"{path} does not exist")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise BadInput(f"{path} is not JSON: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict) or "power_mw" not in figures:
        raise BadInput(f"{path} has no figure power_mw")
    power = figures["power_mw"]
    if isinstance(power, bool) or not isinstance(power, (int, float)) or not math.isfinite(power) or power < 0:
        raise BadInput(f"{path}: power_mw is {power!r}, not a power")
    macro = figures.get("macro_power_mw")
    if macro is not None and (isinstance(macro, bool) or not isinstance(macro, (int, float))
                              or not math.isfinite(macro) or macro < 0):
        raise BadInput(f"{path}: macro_power_mw is {macro!r}, not a power")
    return report.get("name") or os.path.basename(os.path.abspath(folder)), power, macro


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise BadInput(f"{path} does not exist")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BadInput(f"{path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]

        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BadInput(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            instance, cell, *powers = (fields[position] for position in index)
            if instance in rows:
                raise BadInput(f"{path} line {number}: instance {instance} is listed twice")
            where = f"{path} line {number} ({instance})"
            values = [finite(text, f"{where} {column}") for text, column in zip(powers, POWER_COLUMNS)]
            internal, switching, leakage, total = values
            if switching < 0 or leakage < 0 or internal < NEGATIVE_FLOOR_W or total < NEGATIVE_FLOOR_W:
                raise BadInput(f"{where}: negative power {min(values):.6g} W")
            if abs(total - internal - switching - leakage) > 1e-9 + 1e-6 * abs(total):
                raise BadInput(f"{where}: total_w {total:.6g} is not the sum of its parts")
            rows[instance] = (cell, internal, switching, leakage, total)

    if not rows:
        raise BadInput(f"{path} has no instances")
    return rows


# ROUTED DEF
def read_def(path):
    if not os.path.isfile(path):
        raise BadInput(f"{path} does not exist")
    cells = {}
    clock_pins = []
    section = None
    statement = []
    seen = set()

    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS ") or text.startswith("NETS "):
                    section = text.split()[0]
                    seen.add(section)
                continue
            if text == f"END {section}":
                section = None
                continue

            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)", text)
                if match:
                    cells[unescape(match.group(1))] = match.group(2)
                continue

            statement.append(text)
            if not text.endswith(";"):
                continue
            net = " ".join(statement)
            statement = []
            if not re.search(r"\+\s+USE\s+CLOCK\b", net):
                continue
            header = net.split(" + ")[0].rstrip(" ;")
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
                if instance != "PIN":
                    clock_pins.append((unescape(instance), pin))

    for name in ("COMPONENTS", "NETS"):
        if name not in seen:
            raise BadInput(f"{path} has no {name} section")
    if not cells:
        raise BadInput(f"{path} has no components")
    if not clock_pins:
        raise BadInput(f"{path} has no net marked USE CLOCK")

    tree = set()
    for instance, pin in clock_pins:
        cell = cells.get(instance)
        if cell is None:
            raise BadInput(f"{path}: clock net pin {instance} {pin} is on no component")
        if cell.startswith(LIBRARY) and family(cell) in TREE_FAMILIES and pin in TREE_OUTPUTS:
            tree.add(instance)
    if not tree:
        raise BadInput(f"{path}: no buffer, inverter, delay cell or mux drives a clock net")
    return cells, tree


# FIXED MACRO POWER
def parse_macro_options(pairs):
    fixed = {}
    for pair in pairs:
        cell, _, value = pair.partition("=")
        if not cell or not value:
            raise BadInput(f"--macro-mw {pair}: expected CELL=MW")
        power = finite(value, f"--macro-mw {pair}")
        if power < 0:
            raise BadInput(f"--macro-mw {pair}: negative power")
        fixed[cell] = power
    return fixed


def read_limits(path):
    try:
        import tomllib
    except ImportError:
        raise BadInput("--limits needs Python 3.11 or later (tomllib)")
    if not os.path.isfile(path):
        raise BadInput(f"{path} does not exist")
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise BadInput(f"{path} is not TOML: {error}")
    power = table.get("power")
    fixed = power.get("macro_mw") if isinstance(power, dict) else None
    if not isinstance(fixed, dict) or not fixed:
        raise BadInput(f"{path} has no [power.macro_mw] table")
    return parse_macro_options(f"{cell}={value}" for cell, value in fixed.items())


# BREAKDOWN
def unit_of(instance, kind):
    if "/" not in instance:
        return TREE_ROW if kind == "clock tree" else TOP_ROW
    unit = instance.split("/", 1)[0]
    for label, patterns in UNIT_GROUPS:
        if any(fnmatch.fnmatchcase(unit, pattern) for pattern in patterns):
            return label
    raise BadInput(f"instance {instance}: unit {unit} is in no group of the cell budget")


def kind_of(instance, cell, tree):
    if not cell.startswith(LIBRARY):
        return "memory"
    name = family(cell)
    if name in GATE_FAMILIES:
        return "clock gate"
    if FLOP_FAMILY.match(name):
        return "flop"
    if instance in tree:
        return "clock tree"
    return "other"


def breakdown(folder, def_path, fixed_option):
    name, report_mw, report_macro_mw = read_report(folder)
    rows = read_instances(folder)
    cells, tree = read_def(def_path)

    # The DEF must be the sign-off netlist's own
    only_def = sorted(set(cells) - set(rows))
    only_tsv = sorted(set(rows) - set(cells))
    if only_def or only_tsv:
        example = (only_def or only_tsv)[0]
        raise BadInput(f"{def_path} and {folder} differ in {len(only_def) + len(only_tsv)} instances "
                       f"(first: {example})")
    for instance, (cell, *_) in rows.items():
        if cells[instance] != cell:
            raise BadInput(f"{instance} is {cell} in instances.tsv and {cells[instance]} in {def_path}")

    kinds = {kind: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
             for kind in KINDS}
    units = {label: dict.fromkeys(KINDS, 0.0) for label in UNIT_ROWS}
    macros = []
    for instance, (cell, internal, switching, leakage, total) in rows.items():
        kind = kind_of(instance, cell, tree)
        entry = kinds[kind]
        entry["cells"] += 1
        entry["internal"] += internal * 1e3
        entry["switching"] += switching * 1e3
        entry["leakage"] += leakage * 1e3
        entry["total"] += total * 1e3
        units[unit_of(instance, kind)][kind] += total * 1e3
        if kind == "memory":
            macros.append((instance, cell))

    # Fixed power of each macro, from the options or else from report.json
    liberty_macro_mw = kinds["memory"]["total"]
    fixed = {}
    if fixed_option is not None:
        for instance, cell in macros:
            if cell not in fixed_option:
                raise BadInput(f"macro {instance} ({cell}) has no fixed power")
            fixed[instance] = fixed_option[cell]
        fixed_source = "options"
    elif macros:
        if report_macro_mw is None:
            raise BadInput(f"macro {macros[0][0]} ({macros[0][1]}) has no fixed power: "
                           f"report.json has no macro_power_mw and no --macro-mw or --limits was given")
        remainder = report_macro_mw - liberty_macro_mw
        if remainder < -TOLERANCE_MW:
            raise BadInput(f"report.json macro_power_mw {report_macro_mw:.3f} is below the macros' "
                           f"Liberty power {liberty_macro_mw:.3f} mW")
        fixed = {instance: max(remainder, 0.0) / len(macros) for instance, _ in macros}
        fixed_source = "report.json"
    else:
        fixed_source = "none"
    fixed_mw = sum(fixed.values())
    for instance, power in fixed.items():
        units[unit_of(instance, "memory")]["memory"] += power

    if report_macro_mw is not None and abs(liberty_macro_mw + fixed_mw - report_macro_mw) > TOLERANCE_MW:
        raise BadInput(f"macro power {liberty_macro_mw + fixed_mw:.3f} mW does not match report.json "
                       f"macro_power_mw {report_macro_mw:.3f}")
    total_mw = sum(entry["total"] for entry in kinds.values()) + fixed_mw
    if abs(total_mw - report_mw) > TOLERANCE_MW:
        raise BadInput(f"total {total_mw:.3f} mW does not match report.json power_mw {report_mw:.3f}")

    return {"name": name, "report_mw": report_mw, "total_mw": total_mw, "instances": len(rows),
            "kinds": kinds, "macros": len(macros), "fixed_mw": fixed_mw, "fixed_source": fixed_source,
            "units": units, "tree": len(tree)}


# TEXT
def paragraph(text):
    return textwrap.fill(text, width=100, break_on_hyphens=False)


def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        cells = [str(line[0]).ljust(widths[0])]
        cells += [str(value).rjust(width) for value, width in zip(line[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, format_line(header), rule] + [format_line(line) for line in rows] + [rule])


def mw(value):
    return f"{value:.3f}"


def difference(first, second):
    change = round(second - first, 3)
    return f"{change:+.3f}" if change else "0.000"


def heading(title):
    return [title, "-" * len(title), ""]


def fixed_note(result):
    if result["fixed_source"] == "none":
        return "The design has no macro."
    if result["fixed_source"] == "report.json":
        return ("The fixed macro power is report.json's macro_power_mw less the Liberty power of the "
                "macros, shared evenly among them.")
    return "The fixed macro power is given per macro by the sign-off configuration or the command line."


UNIT_NOTE = ("Memory includes the fixed power of each macro. Cells without a unit are in the clock tree "
             "row when they drive a clock net, and in the top-level row otherwise.")


def kind_totals(result):
    kinds = result["kinds"]
    pairs = [("Memory, macros (Liberty)", kinds["memory"]["total"]),
             ("Memory, fixed per macro", result["fixed_mw"])]
    return pairs + [(KIND_TITLES[kind], kinds[kind]["total"]) for kind in KINDS[1:]]


def unit_totals(result):
    return [(label, sum(result["units"][label].values())) for label in UNIT_ROWS]


def single_text(result):
    kinds = result["kinds"]
    total = result["total_mw"]

    def share(value):
        return f"{100.0 * value / total:.1f} %" if total else "-"

    def kind_row(title, cells, entry):
        return [title, cells] + [mw(entry[part]) for part in ("internal", "switching", "leakage", "total")] \
            + [share(entry["total"])]

    lines = [paragraph(f"Sign-off run ``{result['name']}``, {result['instances']} instances, "
                       f"{total:.3f} mW against {result['report_mw']:.3f} mW in its report.json "
                       f"(power_mw)."), ""]

    # By kind
    lines += heading("Power by kind")
    sums = {part: sum(entry[part] for entry in kinds.values()) for part in ("internal", "switching", "leakage")}
    rows = [kind_row("Memory, macros (Liberty)", kinds["memory"]["cells"], kinds["memory"]),
            ["Memory, fixed per macro", result["macros"], "-", "-", "-", mw(result["fixed_mw"]),
             share(result["fixed_mw"])]]
    rows += [kind_row(KIND_TITLES[kind], kinds[kind]["cells"], kinds[kind]) for kind in KINDS[1:]]
    rows.append(kind_row("Total", result["instances"], {**sums, "total": total}))
    lines.append(table(["Kind", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share"], rows))
    lines += ["", paragraph(f"{fixed_note(result)} The clock tree is the {result['tree']} buffers, inverters, "
                            f"delay cells and muxes that drive a net marked USE CLOCK in the DEF."), ""]

    # By unit
    lines += heading("Power by unit")
    rows = []
    for label in UNIT_ROWS:
        powers = result["units"][label]
        rows.append([label] + [mw(powers[kind]) if powers[kind] else "-" for kind in KINDS]
                    + [mw(sum(powers.values()))])
    rows.append(["Total"] + [mw(sum(result["units"][label][kind] for label in UNIT_ROWS)) for kind in KINDS]
                + [mw(total)])
    lines.append(table(["Unit"] + [f"{KIND_TITLES[kind]} mW" for kind in KINDS] + ["Total mW"], rows))
    lines += ["", paragraph(UNIT_NOTE), ""]
    return "\n".join(lines)


def compare_text(first, second):
    names = [first["name"], second["name"]]
    if names[0] == names[1]:
        names = [f"{names[0]} (1)", f"{names[1]} (2)"]
    columns = [f"{names[0]} mW", f"{names[1]} mW", "Difference mW"]

    def rows_of(pairs_first, pairs_second):
        rows = [[label, mw(a), mw(b), difference(a, b)] for (label, a), (_, b) in zip(pairs_first, pairs_second)]
        rows.append(["Total", mw(first["total_mw"]), mw(second["total_mw"]),
                     difference(first["total_mw"], second["total_mw"])])
        return rows

    lines = [paragraph(f"Sign-off runs ``{first['name']}`` ({first['total_mw']:.3f} mW) and "
                       f"``{second['name']}`` ({second['total_mw']:.3f} mW), each equal to the power_mw "
                       f"of its own report.json."), ""]
    lines += heading("Power by kind")
    lines.append(table(["Kind"] + columns, rows_of(kind_totals(first), kind_totals(second))))
    lines += ["", paragraph(fixed_note(first)), ""]
    lines += heading("Power by unit")
    lines.append(table(["Unit"] + columns, rows_of(unit_totals(first), unit_totals(second))))
    lines += ["", paragraph(UNIT_NOTE), ""]
    return "\n".join(lines)


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by cell kind and by unit, in "
                                                 "reStructuredText.")
    parser.add_argument("signoff", help="sign-off folder with report.json and power/instances.tsv")
    parser.add_argument("def_file", metavar="def", help="routed DEF of the same run")
    parser.add_argument("--compare", nargs=2, metavar=("SIGNOFF", "DEF"), help="a second run to set beside it")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="fixed power of each instance of a macro")
    parser.add_argument("--limits", help="sign-off limits file whose [power.macro_mw] gives the fixed power")
    parser.add_argument("--out", help="write the text here instead of to standard output")
    arguments = parser.parse_args()

    try:
        fixed = None
        if arguments.limits:
            fixed = read_limits(arguments.limits)
        if arguments.macro_mw:
            fixed = {**(fixed or {}), **parse_macro_options(arguments.macro_mw)}
        first = breakdown(arguments.signoff, arguments.def_file, fixed)
        if arguments.compare:
            second = breakdown(arguments.compare[0], arguments.compare[1], fixed)
            text = compare_text(first, second)
        else:
            text = single_text(first)
    except (BadInput, OSError, UnicodeDecodeError) as error:
        sys.exit(f"power_breakdown: {error}")

    if not arguments.out:
        sys.stdout.write(text)
        return
    with open(arguments.out, "w") as handle:
        handle.write(text)
    runs = [first, second] if arguments.compare else [first]
    totals = ", ".join(f"{run['name']} {run['total_mw']:.3f} mW" for run in runs)
    print(f"power_breakdown: {totals}, equal to report.json power_mw; wrote {arguments.out}")


if __name__ == "__main__":
    main()
