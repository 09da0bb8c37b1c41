#!/usr/bin/env python3
"""Prepare a placed nextpnr netlist for the routing run: its settings and clock constraints.

The routing run loads the placed netlist with --no-pack --no-place, so nextpnr neither
derives the PLL and divider clock constraints nor carries them onto the global clock
nets that it made while placing. We read both from the placement log and write them
as FREQUENCY NET lines for every clock net and its global copy. A promoted clock
without a known frequency is an error, because its paths would be timed at nextpnr's
12 MHz default.

nextpnr keeps its settings inside the netlist, and those override the command line,
so the router and the timing-driven switch are written into the netlist here.
"""
import argparse
import json
import re
import sys

DERIVED = re.compile(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)")
PROMOTED = re.compile(r"promoting clock net (\S+) to global network")
PORT = re.compile(r'^\s*FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', re.I)


def clock_frequencies(place_log, lpf_files):
    frequencies = {}
    promoted = []
    for line in open(place_log):
        found = DERIVED.search(line)
        if found:
            frequencies[found.group(2)] = float(found.group(1))
        found = PROMOTED.search(line)
        if found:
            promoted.append(found.group(1))
    if not promoted:
        raise ValueError(f'no promoted clock in {place_log}')

    # a clock pin's net is named after its input buffer
    for path in lpf_files:
        for line in open(path):
            found = PORT.match(line)
            if found:
                frequencies.setdefault(f'{found.group(1)}$TRELLIS_IO_IN', float(found.group(2)))

    missing = [net for net in promoted if net not in frequencies]
    if missing:
        raise ValueError('no frequency for the promoted clock ' + ', '.join(missing))

    lines = []
    for net, mhz in sorted(frequencies.items()):
        lines.append(f'FREQUENCY NET "{net}" {mhz:.3f} MHZ;')
        if net in promoted:
            lines.append(f'FREQUENCY NET "$glbnet${net}" {mhz:.3f} MHZ;')
    return lines, promoted


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--place-log', required=True)
    parser.add_argument('--lpf', action='append', default=[], help='LPF with FREQUENCY PORT lines')
    parser.add_argument('--placed', required=True, help='placed netlist written by nextpnr')
    parser.add_argument('--router', required=True, choices=('router1', 'router2'))
    parser.add_argument('--timing-driven', type=int, required=True, choices=(0, 1))
    parser.add_argument('--out-json', required=True)
    parser.add_argument('--out-lpf', required=True)
    arguments = parser.parse_args()

    try:
        lines, promoted = clock_frequencies(arguments.place_log, arguments.lpf)
    except (OSError, ValueError) as error:
        sys.exit(f'route_setup: {error}')

    design = json.load(open(arguments.placed))
    tops = [m for m in design.get('modules', {}).values() if 'settings' in m]
    if len(tops) != 1 or not tops[0].get('cells'):
        sys.exit(f'route_setup: no placed top module with settings in {arguments.placed}')
    settings = tops[0]['settings']
    if settings.get('place') is None:
        sys.exit(f'route_setup: {arguments.placed} is not placed')
    settings['router'] = arguments.router
    settings['timing_driven'] = format(arguments.timing_driven, '032b')
    with open(arguments.out_json, 'w') as handle:
        json.dump(design, handle)

    with open(arguments.out_lpf, 'w') as handle:
        handle.write('# Clock constraints for the routing run, written by flow/route_setup.py\n')
        handle.write('\n'.join(lines) + '\n')
    print(f'route_setup: {len(lines)} clock constraints for {len(promoted)} global clocks, '
          f'{arguments.router}, timing-driven {arguments.timing_driven}')


if __name__ == '__main__':
    main()
