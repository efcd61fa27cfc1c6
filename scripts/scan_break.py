#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from scan_flush import read_netlist, trace_chain

SCAN_DATA = re.compile(r'\.SCD\(\s*(.*?)\s*\)', re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('broken')
    parser.add_argument('--chain', type=int, default=3)
    parser.add_argument('--position', type=int, help='flop from scan_in, 0 first; the middle by default')
    parser.add_argument('--mode', choices=('swap', 'tie'), default='swap',
                        help='swap the scan data of the flop and the next one, or tie it low')
    arguments = parser.parse_args()

    if not Path(arguments.netlist).is_file():
        sys.exit(f'scan_break: {arguments.netlist} is missing')
    netlist = read_netlist(arguments.netlist)
    flops, faults = trace_chain(netlist, arguments.chain)
    if faults or len(flops) < 2:
        sys.exit(f'scan_break: chain {arguments.chain} cannot be traced: {faults}')
    position = len(flops) // 2 if arguments.position is None else arguments.position
    if not 0 <= position < len(flops) - 1:
        sys.exit(f'scan_break: no flop {position} with a successor on chain {arguments.chain}')
    targets = flops[position:position + 2]

    # SCAN DATA OF THE TARGETS
    text = netlist['text']
    connections = []
    for name in targets:
        start, end = netlist['cells'][name]['span']
        matches = list(SCAN_DATA.finditer(text, start, end))
        if len(matches) != 1:
            sys.exit(f'scan_break: {name} has {len(matches)} SCD connections')
        connections.append((matches[0].start(1), matches[0].end(1), matches[0].group(1)))

    # A swap leaves the first target on a loop of its own and the chain one flop shorter.
    if arguments.mode == 'swap':
        edits = [(connections[0], connections[1][2]), (connections[1], connections[0][2])]
        done = f'SCD of {targets[0]} and {targets[1]} swapped'
    else:
        edits = [(connections[0], "1'b0")]
        done = f'SCD of {targets[0]} tied low'
    for (start, end, _), net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]

    Path(arguments.broken).write_text(text)
    print(f'broken copy of chain {arguments.chain} at flop {position} of {len(flops)}: {done}')


if __name__ == '__main__':
    main()
