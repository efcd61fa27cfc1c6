#!/usr/bin/env python3
"""Clock gates and gated flops of each unit, read from a placed or routed DEF."""
import argparse
import re
import sys

TREE_CELL = re.compile(r"__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+)_\d+$")
FLOP = re.compile(r"__(s?dfrtp|s?dfstp|s?dfxtp|s?dfxbp|s?dfrbp|s?dfsbp|s?dfrtn)_\d+$")
GATE = re.compile(r"__s?dlclkp_\d+$")
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N"}


def fail(message):
    print(f"gate report: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    masters = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        masters[name.replace("\\", "")] = master
    driver_of = {}
    loads_of = {}
    net_of = {}
    for entry in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        net = head.group(1)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        for inst, pin in connections:
            inst = inst.replace("\\", "")
            if inst == "PIN":
                continue
            net_of[(inst, pin)] = net
            if pin in OUTPUT_PINS:
                driver_of[net] = (inst, pin)
            else:
                loads_of.setdefault(net, []).append((inst, pin))
    if not masters or not driver_of:
        fail(f"{path} holds no cells or no driven nets")
    return masters, driver_of, net_of


def unit_of(name):
    return name.split("/")[0] if "/" in name else "(top level)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--root-gate", default="u_clock_reset/u_core_clock_gate/u_cell")
    parser.add_argument("--out")
    args = parser.parse_args()
    masters, driver_of, net_of = read_def(args.def_file)

    gates = {name for name, master in masters.items() if GATE.search(master) and name != args.root_gate}
    if args.root_gate not in masters:
        fail(f"no root gate {args.root_gate}")
    flops = {}
    gated = {}
    for name, master in masters.items():
        if not FLOP.search(master):
            continue
        net = net_of.get((name, "CLK"))
        if net is None:
            fail(f"flop {name} has no clock net")
        gate = None
        for _ in range(64):
            driver = driver_of.get(net)
            if driver is None:
                break
            inst, pin = driver
            if inst in gates:
                gate = inst
                break
            if not TREE_CELL.search(masters.get(inst, "")):
                break
            net = net_of.get((inst, "A"))
            if net is None:
                break
        unit = unit_of(name)
        flops[unit] = flops.get(unit, 0) + 1
        if gate:
            gated[unit] = gated.get(unit, 0) + 1
    gate_count = {}
    memory_gates = 0
    for gate in gates:
        if re.match(r"u_(nco_table|fft_bank\d|twiddle|capture_\w+|spectrum|result_\w+)/u_port\d_gate/", gate):
            memory_gates += 1
            continue
        unit = unit_of(gate)
        gate_count[unit] = gate_count.get(unit, 0) + 1

    lines = [
        "=================== ===== ===== ====== =====",
        "Unit                Gates Flops Gated  Share",
        "=================== ===== ===== ====== =====",
    ]
    total_flops = total_gated = 0
    for unit in sorted(flops):
        count, behind = flops[unit], gated.get(unit, 0)
        total_flops += count
        total_gated += behind
        lines.append(f"{unit:<19} {gate_count.get(unit, 0):>5} {count:>5} {behind:>6} {100.0 * behind / count:>4.0f}%")
    lines.append("------------------- ----- ----- ------ -----")
    lines.append(f"{'all units':<19} {sum(gate_count.values()):>5} {total_flops:>5} {total_gated:>6} "
                 f"{100.0 * total_gated / total_flops:>4.0f}%")
    lines.append("=================== ===== ===== ====== =====")
    lines.append("")
    lines.append(f"Memory port gates: {memory_gates}. Root gate: {args.root_gate}.")
    text = "\n".join(lines) + "\n"
    if memory_gates != 18:
        fail(f"{memory_gates} memory port gates, 18 expected")
    if args.out:
        open(args.out, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
