#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
YOSYS_SCRIPT = ROOT / 'scripts' / 'crossing_check.ys'
EXCEPTIONS = ROOT / 'tests' / 'crossing' / 'exceptions.txt'

CLOCK_ROOTS = {
    'u_clock_reset.core_clk_gated': 'core',
    'u_clock_reset.core_clk_free': 'core',
    'u_clock_reset.cfg_clk_root': 'cfg',
    'u_clock_reset.smp_clk_root': 'smp',
}
RECEIVING = ('core', 'cfg')
RESET_PORTS = ('core_rst_n', 'cfg_rst_n', 'smp_rst_n')
RESET_FLOPS = {'u_clock_reset.band_clear': 'band_clear'}
FUNCTION_MODE_LOW = ('scan_mode',)
DOCUMENTS = ('Tahr-TRK specification', 'Tahr-TRK interface', 'Tahr-TRK integration notes')

# CELL KINDS
FLOPS = {'$dff', '$dffe', '$adff', '$adffe', '$aldff', '$aldffe', '$sdff', '$sdffe', '$sdffce', '$dffsr', '$dffsre'}
ASYNC_PINS = {'ARST': 'ARST_POLARITY', 'ALOAD': 'ALOAD_POLARITY', 'SET': 'SET_POLARITY', 'CLR': 'CLR_POLARITY'}
DATA_PINS = ('D', 'EN', 'SRST')
BITWISE = {'$not', '$pos', '$buf', '$and', '$or', '$xor', '$xnor', '$bweqx'}
MUXES = {'$mux', '$pmux', '$bwmux'}
CARRY = {'$add', '$sub', '$neg'}
WHOLE = {'$reduce_and', '$reduce_or', '$reduce_xor', '$reduce_xnor', '$reduce_bool', '$logic_not', '$logic_and',
         '$logic_or', '$eq', '$ne', '$eqx', '$nex', '$lt', '$le', '$gt', '$ge', '$mul', '$div', '$mod', '$divfloor',
         '$modfloor', '$pow', '$shl', '$shr', '$sshl', '$sshr', '$shift', '$shiftx', '$bmux', '$demux', '$lut', '$sop'}
STOPS = {'$dlatch', '$adlatch', '$dlatchsr', '$sr', '$mem_v2', 'trk_clock_mux', 'trk_reset_sync'}
IGNORED = {'$scopeinfo', '$print', '$check', '$assert', '$assume', '$cover', '$live', '$fair'}


class Untraced(Exception):
    pass


def fail(message):
    print(f'FAIL {message}')
    sys.exit(1)


def parameter(cell, name):
    try:
        return int(cell['parameters'].get(name, '0'), 2)
    except ValueError:
        return 0


def group(name):
    return re.sub(r'\[\d+\](?=\.)', '[*]', name)


# Arithmetic, compare and shift cells are taken as every input bit reaching every output bit, which
# can add receivers but never hides one.
def comb_pairs(cell):
    kind = cell['type']
    outputs = cell['connections']['Y']
    pairs = []
    for port, bits in cell['connections'].items():
        if cell['port_directions'][port] != 'input':
            continue
        signed = parameter(cell, port + '_SIGNED')
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if kind in BITWISE or (kind in MUXES and port != 'S') or kind == '$bwmux':
                position = index % len(outputs) if kind == '$pmux' and port == 'B' else index
                targets = outputs[position:position + 1]
                if kind in BITWISE and signed and index == len(bits) - 1:
                    targets = outputs[index:]
            elif kind in CARRY:
                targets = outputs[index:]
            else:
                targets = outputs
            pairs.extend((bit, target) for target in targets if not isinstance(target, str))
    return pairs


class Design:
    def __init__(self, module):
        self.cells = module['cells']
        self.drivers = {}
        self.loads = defaultdict(list)
        self.fanout = defaultdict(list)
        self.fanin = defaultdict(list)
        self.names = defaultdict(list)

        for name, port in module['ports'].items():
            if port['direction'] == 'input':
                for index, bit in enumerate(port['bits']):
                    self.drivers[bit] = ('port', name, index)

        for name, net in module['netnames'].items():
            if net['hide_name']:
                continue
            offset = net.get('offset', 0)
            for index, bit in enumerate(net['bits']):
                self.names[bit].append(name if len(net['bits']) == 1 else f'{name}[{offset + index}]')

        unknown = set()
        for name, cell in self.cells.items():
            kind = cell['type']
            if kind in IGNORED:
                continue
            known = kind in FLOPS | BITWISE | MUXES | CARRY | WHOLE | STOPS or kind == 'trk_clock_gate' \
                or kind.startswith('sky130_sram_')
            if not known or 'port_directions' not in cell:
                unknown.add(kind)
                continue
            for port, bits in cell['connections'].items():
                for index, bit in enumerate(bits):
                    if cell['port_directions'][port] == 'output':
                        self.drivers[bit] = ('cell', name, port, index)
                    elif not isinstance(bit, str):
                        self.loads[bit].append((name, port, index))
            if 'Y' in cell['connections'] and kind not in STOPS:
                for source, target in comb_pairs(cell):
                    self.fanout[source].append(target)
                    self.fanin[target].append(source)
        if unknown:
            fail(f'cell types the check does not parse: {", ".join(sorted(unknown))}')
        self.reset_cache = {}

    def describe(self, bit):
        driver = self.drivers.get(bit)
        if driver is None:
            return f'undriven net {self.label(bit)}'
        if driver[0] == 'port':
            return f'input port {driver[1]}'
        return f'{self.cells[driver[1]]["type"]} {driver[1]}'

    def label(self, bit):
        names = self.names.get(bit)
        return min(names, key=lambda name: (name.count('.'), len(name))) if names else f'net {bit}'

    def function_mode_low(self, bit):
        driver = self.drivers.get(bit)
        return bit == '0' or (driver is not None and driver[0] == 'port' and driver[1] in FUNCTION_MODE_LOW)

    def register(self, name, index):
        cell = self.cells[name]
        bit = cell['connections']['Q'][index]
        if name.startswith('$driver$'):
            base = name[len('$driver$'):]
            for candidate in self.names.get(bit, ()):
                if candidate == base or candidate.startswith(base + '['):
                    return base, candidate
            return base, f'{base}[{index}]'
        label = self.label(bit)
        return label.split('[')[0] if label.endswith(']') else label, label

    # CLOCK TRACE
    # The walk goes on past the root, so that the root gate also collects the flops behind it.
    def clock(self, bit):
        family = None
        gates = []
        for _ in range(100):
            roots = [CLOCK_ROOTS[name] for name in self.names.get(bit, ()) if name in CLOCK_ROOTS]
            family = family or (roots[0] if roots else None)
            driver = self.drivers.get(bit)
            if driver is None or driver[0] != 'cell':
                break
            cell = self.cells[driver[1]]
            if cell['type'] == 'trk_clock_gate':
                gates.append(driver[1])
                bit = cell['connections']['clk'][0]
            elif cell['type'] == 'trk_clock_mux' and self.function_mode_low(cell['connections']['select'][0]):
                bit = cell['connections']['clk0'][0]
            else:
                break
        if family is None:
            raise Untraced(f'clock reaches {self.describe(bit)}')
        return family, gates

    # RESET TRACE
    def resets(self, bit):
        if bit not in self.reset_cache:
            self.reset_cache[bit] = self.trace_reset(bit)
        return self.reset_cache[bit]

    def trace_reset(self, bit):
        if isinstance(bit, str):
            return frozenset()
        driver = self.drivers.get(bit)
        if driver is None:
            raise Untraced(f'reset reaches {self.describe(bit)}')
        if driver[0] == 'port':
            if driver[1] in RESET_PORTS:
                return frozenset([driver[1]])
            if driver[1] in FUNCTION_MODE_LOW:   # held low in function mode
                return frozenset()
            raise Untraced(f'reset reaches {self.describe(bit)}')
        cell = self.cells[driver[1]]
        kind = cell['type']
        if kind == 'trk_reset_sync' and self.function_mode_low(cell['connections']['scan_mode'][0]):
            return self.resets(cell['connections']['rst_in_n'][0])
        if kind in FLOPS:
            register = self.register(driver[1], driver[3])[0]
            if register in RESET_FLOPS:
                return frozenset([RESET_FLOPS[register]])
        if driver[2] == 'Y' and kind not in STOPS:
            found = frozenset()
            for source in self.fanin[bit]:
                found |= self.resets(source)
            return found
        raise Untraced(f'reset reaches {self.describe(bit)}')

    def flop_resets(self, cell, index):
        found = frozenset()
        for pin, polarity in ASYNC_PINS.items():
            bits = cell['connections'].get(pin)
            if not bits:
                continue
            bit = bits[index] if len(bits) > 1 else bits[0]
            active = '1' if parameter(cell, polarity) else '0'
            if bit == active:
                raise Untraced(f'{pin} is held active')
            found |= self.resets(bit)
        return found

    # DATA REACH
    def reach(self, bit):
        seen = {bit}
        pending = [bit]
        receivers = set()
        while pending:
            current = pending.pop()
            for name, port, index in self.loads.get(current, ()):
                cell = self.cells[name]
                if cell['type'] in FLOPS and port in DATA_PINS:
                    width = len(cell['connections']['Q'])
                    positions = [index] if len(cell['connections'][port]) == width else range(width)
                    receivers.update((name, position) for position in positions)
                elif cell['type'] == 'trk_clock_gate' and port == 'enable':
                    receivers.add((name, None))
            for target in self.fanout.get(current, ()):
                if target not in seen:
                    seen.add(target)
                    pending.append(target)
        return receivers


def elaborate(out, files, top):
    if shutil.which('yosys') is None:
        fail('yosys is not installed')
    missing = [str(path) for path in files + [YOSYS_SCRIPT] if not path.is_file()]
    if missing:
        fail(f'missing files: {" ".join(missing)}')
    (out / 'sources.f').write_text(''.join(f'{path}\n' for path in files) + f'--top {top}\n')
    for stale in ('design.json', 'yosys.log'):
        (out / stale).unlink(missing_ok=True)
    environment = dict(os.environ, TMPDIR='/tmp')
    try:
        run = subprocess.run(['yosys', '-q', '-l', 'yosys.log', str(YOSYS_SCRIPT)], cwd=out, env=environment,
                             capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        fail('yosys timed out after 900 s')
    if run.returncode != 0 or not (out / 'design.json').is_file():
        log = (out / 'yosys.log').read_text() if (out / 'yosys.log').is_file() else run.stdout + run.stderr
        print('\n'.join([line for line in log.splitlines() if 'error' in line.lower()][-20:]))
        fail(f'yosys stopped with exit {run.returncode}, log in {out / "yosys.log"}')
    design = json.loads((out / 'design.json').read_text())
    module = design['modules'].get(top)
    if module is None or 'top' not in module.get('attributes', {}):
        fail(f'yosys did not elaborate {top} as the top module')
    return module


def read_exceptions(path):
    exceptions = {}
    if path is None:
        return exceptions
    if not path.is_file():
        fail(f'{path} is missing')
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        source, _, reason = line.strip().partition(' ')
        if not any(re.search(re.escape(title) + r', section "[^"]+"', reason) for title in DOCUMENTS):
            fail(f'{path}:{number}: the reason must cite a document by title and section')
        exceptions[source] = reason.strip()
    return exceptions


def trace_flops(design, top):
    flops = {}
    problems = []
    for name, cell in design.cells.items():
        if cell['type'] not in FLOPS:
            continue
        for index, bit in enumerate(cell['connections']['Q']):
            register, label = design.register(name, index)
            try:
                family, gates = design.clock(cell['connections']['CLK'][0])
                resets = design.flop_resets(cell, index)
            except Untraced as problem:
                problems.append(f'{label}: {problem}')
                continue
            flops[(name, index)] = {'name': group(register), 'family': family, 'resets': resets, 'gates': gates,
                                    'bit': bit}
    if problems:
        print('\n'.join(problems[:40]))
        fail(f'{len(problems)} flops whose clock or reset cannot be traced')
    if not flops:
        fail(f'no flop in {top}')
    return flops


# A gate takes the resets that every flop with a reset behind it shares. A gate with no such flop
# behind it, such as a memory port's, has none and is not a receiver.
def trace_gates(design, flops):
    gates = {}
    for name, cell in design.cells.items():
        if cell['type'] == 'trk_clock_gate':
            try:
                family = design.clock(cell['connections']['clk'][0])[0]
            except Untraced as problem:
                fail(f'clock gate {name}: {problem}')
            gates[(name, None)] = {'name': group(name), 'family': family, 'resets': None}
    for flop in flops.values():
        for name in flop['gates']:
            gate = gates[(name, None)]
            if flop['resets']:
                gate['resets'] = flop['resets'] if gate['resets'] is None else gate['resets'] & flop['resets']
    for gate in gates.values():
        gate['resets'] = gate['resets'] or frozenset()
    return gates


def reset_nets(design):
    nets = []
    for name, cell in design.cells.items():
        if cell['type'] == 'trk_reset_sync':
            bit = cell['connections']['rst_out_n'][0]
            family = design.clock(cell['connections']['clk'][0])[0]
            nets.append({'name': design.label(bit), 'family': family, 'resets': design.resets(bit), 'bit': bit})
    for bit, driver in design.drivers.items():
        if driver[0] == 'port' and driver[1] in RESET_PORTS:
            nets.append({'name': driver[1], 'family': 'port', 'resets': frozenset([driver[1]]), 'bit': bit})
    return nets


def describe(item):
    return f'{item["family"]}, {" ".join(sorted(item["resets"]))}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out', help='output folder')
    parser.add_argument('--top', help='top module, by default the one of design.json')
    parser.add_argument('--files', nargs='+', help='source files, by default those of design.json')
    parser.add_argument('--exceptions', type=Path, default=EXCEPTIONS)
    parser.add_argument('--no-exceptions', action='store_true')
    arguments = parser.parse_args()
    start = time.monotonic()

    settings = json.loads((ROOT / 'design.json').read_text())
    top = arguments.top or settings['top']
    files = [ROOT / name for name in settings['files']]
    if arguments.files:
        files = [Path(name).resolve() for name in arguments.files]
    exceptions = read_exceptions(None if arguments.no_exceptions else arguments.exceptions)
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = Design(elaborate(out, files, top))

    flops = trace_flops(design, top)
    gates = trace_gates(design, flops)
    receivers = {key: item for key, item in {**flops, **gates}.items()
                 if item['family'] in RECEIVING and item['resets']}
    sources = [dict(flop, kind='flop') for flop in flops.values() if flop['resets']]
    sources += [dict(net, kind='reset net') for net in reset_nets(design)]

    # REACH OF EACH SOURCE BIT
    entries = {}
    unreset = set()
    for source in sources:
        found = design.reach(source['bit'])
        reached = [key for key in found if key in receivers and not source['resets'] <= receivers[key]['resets']]
        unreset.update(flops[key]['name'] for key in found if key in flops and not flops[key]['resets']
                       and flops[key]['family'] in RECEIVING and flops[key]['family'] != source['family'])
        entry = entries.setdefault(source['name'], {'source': source, 'bits': 0, 'violating': 0, 'reached': set()})
        entry['bits'] += 1
        if len(reached) > 1:
            entry['violating'] += 1
            entry['reached'].update(reached)

    # REPORT
    lines = []
    violations = [name for name, entry in sorted(entries.items()) if entry['violating'] and name not in exceptions]
    for name in violations:
        entry = entries[name]
        source = entry['source']
        lines.append(f'VIOLATION {source["kind"]} {name} ({describe(source)}): {entry["violating"]} of {entry["bits"]} '
                     f'bits reach {len(entry["reached"])} receivers')
        counts = defaultdict(int)
        for key in entry['reached']:
            counts[(receivers[key]['name'], describe(receivers[key]))] += 1
        lines += [f'    {receiver:<56} {count:>4}  {kind}' for (receiver, kind), count in sorted(counts.items())]
    excepted = [name for name in exceptions if entries.get(name, {}).get('violating')]
    unused = sorted(set(exceptions) - set(excepted))

    families = defaultdict(int)
    for flop in flops.values():
        families[flop['family']] += 1
    flop_receivers = sum(1 for key in receivers if key[1] is not None)
    idle = sorted({gate['name'] for gate in gates.values() if gate['family'] in RECEIVING and not gate['resets']})
    lines += [
        'families: ' + ', '.join(f'{family} {count} flops' for family, count in sorted(families.items())),
        f'sources: {sum(source["kind"] == "flop" for source in sources)} flops with an asynchronous reset, '
        f'{sum(source["kind"] == "reset net" for source in sources)} reset nets',
        f'receivers: {flop_receivers} flops and {len(receivers) - flop_receivers} clock gates of core and cfg '
        f'with a reset',
        f'not receivers, gates with no flop with a reset behind them: {" ".join(idle) or "none"}',
        f'not receivers, flops without a reset that a source of another family reaches: '
        f'{" ".join(sorted(unreset)) or "none"}',
        f'violations: {len(violations)} sources, {len(excepted)} excepted',
    ]
    lines += [f'FAIL exception {name} matches no violation' for name in unused]
    (out / 'crossing_report.txt').write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    print(f'crossing check: {time.monotonic() - start:.1f} s, report in {out / "crossing_report.txt"}')
    sys.exit(1 if violations or unused else 0)


if __name__ == '__main__':
    main()
