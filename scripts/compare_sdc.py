#!/usr/bin/env python3
import re
import sys
from collections import Counter

PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay) (.*) \[get_ports \{([^}]*)\}\]$")


def statements(path):
    joined = []
    pending = ""
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1].strip() + " "
                continue
            line = (pending + line.strip()).strip()
            pending = ""
            if line and not line.startswith("#"):
                joined.append(re.sub(r"\s+", " ", line))
    if pending:
        raise ValueError(f"{path} ends inside a continued line")
    return joined


def split(path):
    budgets = {}
    others = Counter()
    for statement in statements(path):
        match = PORT_DELAY.match(statement)
        if match:
            command, options, port = match.groups()
            budgets.setdefault(port, Counter())[f"{command} {options}"] += 1
        elif statement.startswith(("set_input_delay", "set_output_delay")):
            raise ValueError(f"{path}: cannot read: {statement}")
        else:
            others[statement] += 1
    return budgets, others


def show(items, count=3):
    items = sorted(items)
    return "; ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def main():
    if len(sys.argv) != 3:
        print("usage: compare_sdc.py PROJECT_AS_READ.sdc HANDOFF_AS_READ.sdc", file=sys.stderr)
        return 2
    project_file, handoff_file = sys.argv[1:]
    try:
        project_budgets, project_others = split(project_file)
        handoff_budgets, handoff_others = split(handoff_file)
    except (OSError, ValueError) as error:
        print(f"FAIL read            {error}")
        return 1
    failures = 0

    # Port budgets
    ports = sorted(set(project_budgets) | set(handoff_budgets))
    unlike = [port for port in ports if project_budgets.get(port) != handoff_budgets.get(port)]
    delays = sum(sum(counter.values()) for counter in project_budgets.values())
    if not ports:
        print("FAIL port-budgets    no port has a delay in either file")
        failures += 1
    elif unlike:
        print(f"FAIL port-budgets    {len(unlike)} of {len(ports)} ports differ: {show(unlike)}")
        for port in unlike[:3]:
            print(f"     project {port}: {sorted(project_budgets.get(port, {}))}")
            print(f"     hand-off {port}: {sorted(handoff_budgets.get(port, {}))}")
        failures += 1
    else:
        print(f"PASS port-budgets    {len(ports)} ports, {delays} delays alike")

    # Everything else
    missing = project_others - handoff_others
    extra = handoff_others - project_others
    if missing or extra:
        print(f"FAIL constraints     {sum(missing.values())} missing from the hand-off, {sum(extra.values())} extra")
        for statement in sorted(missing)[:3]:
            print(f"     missing: {statement[:160]}")
        for statement in sorted(extra)[:3]:
            print(f"     extra: {statement[:160]}")
        failures += 1
    else:
        print(f"PASS constraints     {sum(project_others.values())} other constraints alike")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
