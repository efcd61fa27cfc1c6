#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
MODES = ("func", "shift")
SYNCHRONIZER_OUTPUT = re.compile(r"^(.*)/release_stage2\$\S*/Q$")
UNBUDGETED_INPUTS = ("core_rst_n", "cfg_rst_n", "smp_rst_n", "ctl_standby_req", "ctl_smp_valid")


class FigureError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise FigureError(f"{path} is missing")
    return path


def simple_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return "\n".join(out)


def ns(value):
    return "" if value is None else f"{value:.3f}"


def section(title, source, table, notes=()):
    print(title)
    print("-" * len(title))
    print()
    print(f"Source: {source}")
    print()
    print(table)
    for note in notes:
        print()
        print(note)
    print()


# SIGN-OFF RUN
def read_signoff(signoff_dir, build_dir):
    report = json.loads(need(signoff_dir / "report.json").read_text())
    for key in ("verdict", "checks", "figures", "inputs"):
        if key not in report:
            raise FigureError(f"{signoff_dir}/report.json has no '{key}'")
    # An ECO's sign-off also reads the routed DEF that its frozen check starts from, so the build
    # folder's own DEF is taken by its path where the report names it.
    layouts = [name for name in report["inputs"] if name.endswith("final/tahr_trk.def")]
    own = str(build_dir / "final" / "tahr_trk.def")
    if own in layouts:
        layouts = [own]
    if len(layouts) != 1:
        raise FigureError(f"{signoff_dir}/report.json names {len(layouts)} routed DEF inputs, expected one")
    digest = hashlib.sha256(need(build_dir / "final" / "tahr_trk.def").read_bytes()).hexdigest()
    if report["inputs"][layouts[0]] != digest:
        raise FigureError(f"the sign-off in {signoff_dir} judged another layout than {build_dir}/final/tahr_trk.def")
    return report, digest


def check_items(report, name):
    check = report["checks"].get(name)
    if not isinstance(check, dict) or check.get("status") in (None, "not run"):
        raise FigureError(f"the sign-off has no result of the check '{name}'")
    return check


def read_slacks(signoff_dir, mode, corner):
    path = need(signoff_dir / "timing" / mode / corner / "sta.tsv")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
            raise FigureError(f"{path}:{number}: cannot read '{line}'")
        try:
            slack = float(fields[4])
        except ValueError:
            raise FigureError(f"{path}:{number}: slack '{fields[4]}' is not a number")
        rows.append({"role": fields[2], "slack": slack, "end": fields[5], "start": fields[6],
                     "end_is_port": fields[3] == "1"})
    if not rows:
        raise FigureError(f"{path} holds no slack rows")
    return rows


# CLOCK TREES
TREE_LINES = {
    "insertion": re.compile(r"^(PASS|FAIL) (\w+) (\w+) insertion (\d+) registers, mean ([-0-9.]+), latest ([-0-9.]+) ns, limit ([0-9.]+)$"),
    "skew": re.compile(r"^(PASS|FAIL) (\w+) (\w+) skew +([-0-9.]+) ns \(([-0-9.]+) to ([-0-9.]+)\), limit ([0-9.]+)$"),
    "port": re.compile(r"^(PASS|FAIL) (\w+) (\w+) port registers (\d+) registers, farthest ([-0-9.]+) ns from the mean \((\S+)\), limit ([0-9.]+)$"),
}


def read_tree_report(path, mode):
    lines = need(path).read_text().splitlines()
    if not lines or not re.match(rf"^clock trees of \S+, mode {mode}, extracted wires$", lines[0]):
        raise FigureError(f"{path} is not a clock tree report of mode {mode} on extracted wires")
    trees = {}
    for line in lines[1:]:
        for kind, pattern in TREE_LINES.items():
            match = pattern.match(line)
            if match:
                trees.setdefault((match.group(2), match.group(3)), {})[kind] = match.groups()
                break
        else:
            raise FigureError(f"{path}: cannot read '{line}'")
    return trees


def clock_table(build_dir, report, run):
    lines = []
    for mode in MODES:
        trees = read_tree_report(build_dir / "reports" / f"clock_tree_{mode}.rpt", mode)
        clocks = sorted({clock for clock, _ in trees})
        if not clocks:
            raise FigureError(f"the clock tree report of mode {mode} lists no clock")
        for clock in clocks:
            for corner in CORNERS:
                tree = trees.get((clock, corner), {})
                if "insertion" not in tree or "skew" not in tree:
                    raise FigureError(f"no insertion or skew of {clock} at {corner} in mode {mode}")
                insertion, skew = tree["insertion"], tree["skew"]
                failed = [kind for kind in ("insertion", "skew", "port") if kind in tree and tree[kind][0] == "FAIL"]
                figure = report["figures"].get(f"clock_arrival_{clock}_{mode}_{corner}_ns")
                if figure is None:
                    raise FigureError(f"the sign-off has no mean arrival of {clock} in mode {mode} at {corner}")
                lines.append([mode, clock, corner, insertion[3], insertion[4], insertion[5], skew[3],
                              ", ".join(f"{kind} over" for kind in failed) or "met", ns(float(figure))])
    header = ["Mode", "Clock", "Corner", "Registers", "Mean (ns)", "Latest (ns)", "Skew (ns)",
              "Flow check", "Sign-off mean (ns)"]
    section("Clock trees", f"run {run}, clock_tree_func.rpt and clock_tree_shift.rpt of the build, "
            "mean port-register arrival of the sign-off", simple_table(header, lines),
            ["Mean, latest and skew are the flow's clock check (arrival midway between early and late "
             "on the flow's extraction, limits 3.5 ns insertion and 0.6 ns skew). The sign-off mean is "
             "the arrival that the port budgets count from, on the sign-off's own extraction."])


# RESETS
# One timing session per corner and mode, on the routed DEF with the sign-off's own parasitics, so
# that every reset pin is timed from each reset port. The sign-off's tables keep only the worst start
# of each pin, which hides a port behind the other input of the AND gates in front of the shared
# synchronizers.
RESET_SESSION = """source flow/tahr_trk/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs { read_lef $lef }
read_def $::env(FIGURES_DEF)
read_liberty $corner_lib($::env(FIGURES_CORNER))
foreach lib $memory_libs { read_liberty $lib }
read_spef $::env(FIGURES_SPEF)
set clock_tree_built 1
read_sdc constraints/tahr_trk_$::env(FIGURES_MODE).sdc
set_propagated_clock [all_clocks]

foreach port {core_rst_n cfg_rst_n smp_rst_n} {
  foreach {kind delay} {recovery max removal min} {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      if {[string match */RESET_B $pin] || [string match */SET_B $pin]} {
        puts [format "PIN\t%s\t%s\t%s\t%.6f" $port $kind $pin [get_property $path slack]]
      }
    }
  }
}
puts "SESSION DONE"
"""
RESET_PORTS = ("core_rst_n", "cfg_rst_n", "smp_rst_n")
AGREEMENT_NS = 0.02


def timer_command(given):
    if given:
        return given
    try:
        text = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "THREADS=1",
                               "--eval", "timer-command: ; @echo $(PNR)", "timer-command"],
                              cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise FigureError(f"cannot read the router's command from tools/tools.mk: {error}")
    if not text:
        raise FigureError("tools/tools.mk defines no router command")
    return text


def reset_session(command, work, build_dir, views_dir, signoff_dir, mode, corner):
    script = work / "reset_pins.tcl"
    script.write_text(RESET_SESSION)
    log = work / f"reset_pins_{mode}_{corner}.log"
    environment = dict(os.environ, FLOW_BUILD=str(views_dir.resolve()), FIGURES_MODE=mode, FIGURES_CORNER=corner,
                       FIGURES_DEF=str(need(build_dir / "final" / "tahr_trk.def").resolve()),
                       FIGURES_SPEF=str(need(signoff_dir / "parasitics" / f"{corner}.spef").resolve()))
    with open(log, "w") as output:
        try:
            status = subprocess.run(shlex.split(command) + [str(script.resolve())], cwd=ROOT, env=environment,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            raise FigureError(f"the reset timing session {mode} {corner} ran out of time, log in {log}")
    lines = log.read_text().splitlines()
    if status != 0 or "SESSION DONE" not in lines:
        raise FigureError(f"the reset timing session {mode} {corner} failed, log in {log}")
    pins = {}
    for line in lines:
        if line.startswith("PIN\t"):
            fields = line.split("\t")
            if len(fields) != 5:
                raise FigureError(f"{log}: cannot read '{line}'")
            pins[fields[1], fields[2], fields[3]] = float(fields[4])
    return pins


def compare_with_signoff(pins, rows, mode, corner):
    """The sessions must give the sign-off's slack wherever the sign-off names the same start."""
    signoff = {(row["start"], row["role"], row["end"]): row["slack"]
               for row in rows if row["role"] in ("recovery", "removal")}
    shared = [key for key in pins if key in signoff]
    if not shared:
        raise FigureError(f"{mode} {corner}: no reset path of the timing session is in the sign-off's table")
    worst = max(shared, key=lambda key: abs(pins[key] - signoff[key]))
    if abs(pins[worst] - signoff[worst]) > AGREEMENT_NS:
        raise FigureError(f"{mode} {corner}: {worst[1]} from {worst[0]} to {worst[2]} is {pins[worst]:.3f} ns in "
                          f"the timing session and {signoff[worst]:.3f} ns at sign-off")
    return len(shared), abs(pins[worst] - signoff[worst])


def release_groups(rows, mode, corner):
    """Worst recovery and removal of the pins behind each synchronizer output and behind band_clear."""
    groups = {}
    for row in rows:
        if row["role"] not in ("recovery", "removal"):
            continue
        release = SYNCHRONIZER_OUTPUT.match(row["start"])
        if release:
            key = release.group(1)
        elif row["start"].startswith("u_clock_reset/band_clear"):
            key = "u_clock_reset/band_clear"
        elif row["start"] in RESET_PORTS:
            continue
        else:
            raise FigureError(f"{mode} {corner}: a {row['role']} path from {row['start']} fits no reset source")
        group = groups.setdefault(key, {})
        group.setdefault(row["role"] + "_pins", set()).add(row["end"])
        group[row["role"]] = min(group.get(row["role"], float("inf")), row["slack"])
    return groups


def reset_tables(build_dir, views_dir, signoff_dir, run, command, work):
    ports = {}
    agreement = []
    for mode in MODES:
        for corner in CORNERS:
            pins = reset_session(command, work, build_dir, views_dir, signoff_dir, mode, corner)
            count, difference = compare_with_signoff(pins, read_slacks(signoff_dir, mode, corner), mode, corner)
            agreement.append(f"{mode} {corner} {count} pins, {difference * 1000:.1f} ps")
            for (port, kind, pin), slack in pins.items():
                entry = ports.setdefault((mode, port), {})
                entry.setdefault(kind + "_pins", set()).add(pin)
                entry[kind, corner] = min(entry.get((kind, corner), float("inf")), slack)
    lines = []
    for mode in MODES:
        for port in RESET_PORTS:
            entry = ports.get((mode, port))
            if not entry or not entry.get("recovery_pins"):
                raise FigureError(f"{mode}: no reset pin is timed from {port}")
            cells = [ns(entry.get((kind, corner))) or "not timed" for kind in ("recovery", "removal") for corner in CORNERS]
            lines.append([mode, port, len(entry["recovery_pins"]), len(entry.get("removal_pins", ())), *cells])
    header = ["Mode", "Port", "Recovery pins", "Removal pins", "Recovery ss", "Recovery ff", "Removal ss", "Removal ff"]
    section("Reset ports", f"run {run}, one timing session per mode and corner on the routed DEF with the "
            "sign-off's SPEF (ns)", simple_table(header, lines),
            ["In func mode a port reaches only the flops of its synchronizers, through a 12.5 ns max delay "
             "with no removal check. Largest difference from the sign-off's slack on the same path: "
             + "; ".join(agreement) + "."])

    results = {corner: release_groups(read_slacks(signoff_dir, "func", corner), "func", corner) for corner in CORNERS}
    lines = []
    for key in sorted(set(results[CORNERS[0]]) | set(results[CORNERS[1]])):
        counts = {(len(results[c].get(key, {}).get("recovery_pins", ())), len(results[c].get(key, {}).get("removal_pins", ())))
                  for c in CORNERS}
        if len(counts) != 1:
            raise FigureError(f"{key} reaches a different number of pins at the two corners")
        recovery_pins, removal_pins = counts.pop()
        cells = [ns(results[corner].get(key, {}).get(kind)) or "not timed"
                 for kind in ("recovery", "removal") for corner in CORNERS]
        lines.append([key, recovery_pins, removal_pins, *cells])
    header = ["Source", "Recovery pins", "Removal pins", "Recovery ss", "Recovery ff", "Removal ss", "Removal ff"]
    section("Reset nets, mode func", f"run {run}, recovery and removal rows of timing/func/<corner>/sta.tsv "
            "of the sign-off (ns)", simple_table(header, lines),
            ["Each synchronizer row covers the pins that its release_stage2 output drives. band_clear reaches "
             "the two flops of u_smp_fe_reset across clocks, through a 12.5 ns max delay with no removal check."])


# PORT BUDGETS
def port_entries():
    entries = []
    for name in ("signoff/tahr_trk.limits.toml", "signoff/tahr_trk.toml"):
        data = tomllib.loads(need(ROOT / name).read_text())
        for entry in data.get("timing", {}).get("port", []):
            if "input_ns" in entry or "output_ns" in entry:
                entries.append((name, entry))
    if not entries:
        raise FigureError("no [[timing.port]] budget in the sign-off configuration")
    return entries


def port_tables(signoff_dir, run):
    slacks = {(mode, corner): read_slacks(signoff_dir, mode, corner) for mode in MODES for corner in CORNERS}
    lines = []
    for source, entry in port_entries():
        patterns = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        for mode in entry.get("modes", MODES):
            for direction, key in (("in", "input_ns"), ("out", "output_ns")):
                if key not in entry:
                    continue
                low, high = entry[key]
                cells = []
                count = 0
                for corner, role in ((CORNERS[0], "setup"), (CORNERS[1], "hold")):
                    worst = None
                    for row in slacks[mode, corner]:
                        if direction == "in":
                            port = row["start"]
                            fits = row["role"] == role and "/" not in port
                        else:
                            port = row["end"]
                            fits = row["end_is_port"] and row["role"] == f"output {role}"
                        if not fits or not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                            continue
                        if mode == "func" and port in UNBUDGETED_INPUTS:
                            continue
                        count += 1
                        worst = row["slack"] if worst is None else min(worst, row["slack"])
                    if worst is None:
                        raise FigureError(f"no {role} path at {corner} in mode {mode} for the ports {patterns} ({direction})")
                    cells.append(ns(worst))
                lines.append([" ".join(patterns), mode, direction, f"{low:g} / {high:g}", *cells])
    header = ["Ports", "Mode", "Dir", "External min / max (ns)", "Worst setup ss", "Worst hold ff"]
    section("Port budgets", f"run {run}, [[timing.port]] of the sign-off configuration and slack rows of "
            "the sign-off's sta.tsv (ns)", simple_table(header, lines),
            ["An input's slack is that of the register paths whose worst path starts at the port. "
             "Reset and clock-control inputs are left out of the func rows, since the 12.5 ns bound "
             "and not a budget holds them there."])


# SCAN CHAINS
def scan_table(build_dir, run):
    path = need(build_dir / "reports" / "scan_chains.rpt")
    lines = []
    for line in path.read_text().splitlines():
        match = re.match(r"^chain (\d+)\s+(\w+)\s+(\d+) flops\s+first (\S+)\s+last (\S+)$", line)
        if not match:
            raise FigureError(f"{path}: cannot read '{line}'")
        lines.append([match.group(1), match.group(2), match.group(3),
                      match.group(4).replace("\\", ""), match.group(5).replace("\\", "")])
    if not lines:
        raise FigureError(f"{path} lists no chain")
    total = sum(int(line[2]) for line in lines)
    section("Scan chains", f"run {run}, scan_chains.rpt of the build",
            simple_table(["Chain", "Domain", "Flops", "First flop (scan_in)", "Last flop (scan_out)"], lines),
            [f"{len(lines)} chains, {total} flops."])


# SUPPLY
def supply_table(report, run):
    ir = check_items(report, "ir")
    power = check_items(report, "power")
    lines = []
    for item in ir["items"]:
        match = re.match(r"^drop/(\w+)$", item["name"])
        text = re.match(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$", item["text"])
        if not match or not text:
            raise FigureError(f"cannot read the IR item {item['name']}: {item['text']}")
        lines.append([match.group(1), item["status"].upper(), text.group(3), text.group(1), text.group(2),
                      f"{text.group(4)} ({text.group(5)}, {text.group(6)})"])
    if len(lines) != 2:
        raise FigureError(f"the sign-off gives the IR drop of {len(lines)} nets, expected vccd1 and vssd1")
    figures = report["figures"]
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            raise FigureError(f"the sign-off has no figure {name}")
    notes = [f"Notes of the IR check: {'; '.join(ir['notes']) or 'none'}.",
             f"Power {float(figures['power_mw']):.2f} mW, of which the memories "
             f"{float(figures['macro_power_mw']):.2f} mW. Notes of the power check: "
             f"{'; '.join(power['notes']) or 'none'}."]
    section("Static IR drop", f"run {run}, check 'ir' and 'power' of the sign-off report.json",
            simple_table(["Net", "Check", "Drop (mV)", "Drop (%)", "Limit (%)", "Worst point (um)"], lines), notes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_dir", type=Path, help="build folder of the routed layout")
    parser.add_argument("signoff_dir", type=Path, help="output folder of a whole sign-off of that layout")
    parser.add_argument("--run", required=True, help="run name of the layout, as in runs/runs.csv")
    parser.add_argument("--views", type=Path, help="build folder that holds the memory views, where the layout's "
                        "own has none (an ECO's); default: the layout's build folder")
    parser.add_argument("--timer", help="command that runs a Tcl file in the router's timer; "
                        "by default the router command of tools/tools.mk on one thread")
    parser.add_argument("--work", type=Path, help="folder for the timing sessions' scripts and logs")
    arguments = parser.parse_args()
    work = arguments.work or Path(tempfile.mkdtemp(prefix="integration_figures_"))
    work.mkdir(parents=True, exist_ok=True)

    try:
        report, digest = read_signoff(arguments.signoff_dir, arguments.build_dir)
        print(f"Figures of run {arguments.run}: routed DEF sha256 {digest[:12]}, "
              f"sign-off verdict {report['verdict']}")
        print()
        clock_table(arguments.build_dir, report, arguments.run)
        reset_tables(arguments.build_dir, arguments.views or arguments.build_dir, arguments.signoff_dir, arguments.run,
                     timer_command(arguments.timer), work)
        port_tables(arguments.signoff_dir, arguments.run)
        scan_table(arguments.build_dir, arguments.run)
        supply_table(report, arguments.run)
    except FigureError as error:
        sys.exit(f"integration_figures: {error}")


if __name__ == "__main__":
    main()
