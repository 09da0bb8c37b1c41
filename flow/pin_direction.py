#!/usr/bin/env python3
"""Check the direction of every ball in the synthesized netlist against the pin plan."""

import argparse
import json
import re
import sys
import traceback
from collections import defaultdict

DIRECTIONS = ('input', 'output', 'bidirectional')
BORDER = re.compile(r'^(=+)( +)(=+)\s*$')
SIGNAL = re.compile(r'^([A-Za-z_]\w*)(?:\[(\d+)(?::(\d+))?\])?$')
CONSTANTS = {'0', '1', 'x', 'z'}


class CheckError(Exception):
    pass


def read_plan(path):
    """Return {bit: direction} from the two-column Signal/Direction table."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f'cannot read pin plan {path}: {error.strerror}')

    starts = [number for number in range(len(lines) - 2)
              if BORDER.match(lines[number]) and BORDER.match(lines[number + 2])
              and lines[number + 1].split() == ['Signal', 'Direction']]
    if not starts:
        raise CheckError(f'{path}: no Signal/Direction table')
    if len(starts) > 1:
        raise CheckError(f'{path}: {len(starts)} Signal/Direction tables, expected one')

    border = BORDER.match(lines[starts[0]])
    split = len(border.group(1)) + len(border.group(2))
    plan = {}
    number = starts[0] + 3
    while True:
        if number >= len(lines):
            raise CheckError(f'{path}: the direction table has no closing border')
        line = lines[number]
        number += 1
        if BORDER.match(line):
            break
        if not line.strip():
            continue
        signal, direction = line[:split].strip(), line[split:].strip()
        found = SIGNAL.match(signal)
        if not found or direction not in DIRECTIONS:
            raise CheckError(f'{path}:{number}: cannot parse "{line.strip()}"')
        name, high, low = found.groups()
        if high is None:
            bits = [name]
        elif low is None:
            bits = [f'{name}[{high}]']
        else:
            high, low = int(high), int(low)
            if high < low:
                raise CheckError(f'{path}:{number}: range [{high}:{low}] runs upwards')
            bits = [f'{name}[{index}]' for index in range(low, high + 1)]
        for bit in bits:
            if bit in plan:
                raise CheckError(f'{path}:{number}: {bit} is listed twice')
            plan[bit] = direction
    if not plan:
        raise CheckError(f'{path}: the direction table is empty')
    return plan


def read_netlist(path):
    """Return the top module of a yosys JSON netlist."""
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except OSError as error:
        raise CheckError(f'cannot read netlist {path}: {error.strerror}')
    except json.JSONDecodeError as error:
        raise CheckError(f'{path}: not JSON: {error}')
    modules = netlist.get('modules') if isinstance(netlist, dict) else None
    if not isinstance(modules, dict):
        raise CheckError(f'{path}: no modules')
    tops = [name for name, module in modules.items()
            if str(module.get('attributes', {}).get('top', '0')).lstrip('0')]
    if len(tops) != 1:
        raise CheckError(f'{path}: expected one top module, found {len(tops)}')
    return tops[0], modules[tops[0]]


def port_bits(module):
    """Return {bit name: (port direction, net)} for every top-level port bit."""
    result = {}
    for name, port in module.get('ports', {}).items():
        direction = port.get('direction')
        bits = port.get('bits')
        if direction not in ('input', 'output', 'inout') or not isinstance(bits, list) or not bits:
            raise CheckError(f'port {name}: unreadable direction or bits')
        offset = port.get('offset', 0)
        upto = port.get('upto', 0)
        for position, net in enumerate(bits):
            if len(bits) == 1 and offset == 0:
                label = name
            else:
                index = offset + (len(bits) - 1 - position if upto else position)
                label = f'{name}[{index}]'
            result[label] = (direction, net)
    return result


def connections(module):
    """Return the drivers of every net and the I/O buffers on every net."""
    drivers = defaultdict(list)
    pads = defaultdict(list)
    for name, cell in module.get('cells', {}).items():
        directions = cell.get('port_directions', {})
        for pin, nets in cell.get('connections', {}).items():
            direction = directions.get(pin)
            if direction not in ('input', 'output', 'inout'):
                raise CheckError(f'cell {name}: pin {pin} has no direction')
            for net in nets:
                if net in CONSTANTS:
                    continue
                if cell.get('type') == 'TRELLIS_IO' and pin == 'B':
                    pads[net].append(name)
                elif direction in ('output', 'inout'):
                    drivers[net].append(f'{name}.{pin}')
    return drivers, pads


def pad_state(cell):
    """Return the buffer's direction parameter and whether its output can be enabled."""
    direction = cell.get('parameters', {}).get('DIR', 'INPUT')
    enable = cell.get('connections', {}).get('T', ['0'])
    never_driven = direction == 'INPUT' or enable == ['1']
    return direction, never_driven


def bit_order(bit):
    name, _, index = bit.partition('[')
    return name, int(index.rstrip(']') or -1)


def check(plan, module):
    """Return one line per problem."""
    problems = []
    ports = port_bits(module)
    drivers, pads = connections(module)
    cells = module.get('cells', {})

    for bit in sorted(set(ports) - set(plan), key=bit_order):
        problems.append(f'{bit}: the pin plan gives no direction')
    for bit in sorted(set(plan) - set(ports), key=bit_order):
        problems.append(f'{bit}: {plan[bit]} ball missing from the netlist')

    for bit in sorted(set(plan) & set(ports), key=bit_order):
        wanted = plan[bit]
        direction, net = ports[bit]
        fabric = drivers.get(net, [])
        buffers = pads.get(net, [])
        if len(buffers) > 1:
            problems.append(f'{bit}: {len(buffers)} I/O buffers ({", ".join(sorted(buffers))})')
            continue
        buffer = cells[buffers[0]] if buffers else None

        if wanted == 'output':
            if direction == 'input':
                problems.append(f'{bit}: output ball is an input port')
            elif net in ('x', 'z'):
                problems.append(f'{bit}: output ball is undriven ({net})')
            elif net not in CONSTANTS and not fabric and not buffer:
                problems.append(f'{bit}: output ball has no driver')
            elif buffer and pad_state(buffer)[1]:
                problems.append(f'{bit}: output ball has a buffer whose output is never enabled')
            continue

        if direction == 'output':
            problems.append(f'{bit}: {wanted} ball is a plain output')
            continue
        if net in CONSTANTS:
            problems.append(f'{bit}: {wanted} ball is tied to {net}')
            continue
        if fabric:
            problems.append(f'{bit}: {wanted} ball is driven by {", ".join(sorted(fabric))}')
            continue

        if wanted == 'input':
            if direction == 'inout' and not buffer:
                problems.append(f'{bit}: input ball is an inout port with no I/O buffer')
            elif buffer and not pad_state(buffer)[1]:
                problems.append(f'{bit}: input ball has a buffer that can drive it '
                                f'({pad_state(buffer)[0]}, T not tied high)')
        else:
            if direction != 'inout':
                problems.append(f'{bit}: bidirectional ball is an {direction} port')
            elif not buffer:
                problems.append(f'{bit}: bidirectional ball has no I/O buffer')
            elif pad_state(buffer)[0] != 'BIDIR':
                problems.append(f'{bit}: bidirectional ball has a {pad_state(buffer)[0]} buffer')
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help='yosys JSON netlist')
    parser.add_argument('--plan', required=True, help='pin plan document with the direction table')
    args = parser.parse_args()

    try:
        plan = read_plan(args.plan)
        top, module = read_netlist(args.netlist)
        problems = check(plan, module)
    except CheckError as error:
        print(f'pindir: {error}', file=sys.stderr)
        return 2

    for problem in problems:
        print(f'pindir: {problem}')
    counts = defaultdict(int)
    for direction in plan.values():
        counts[direction] += 1
    summary = ', '.join(f'{counts[direction]} {direction}' for direction in DIRECTIONS)
    if problems:
        print(f'pindir: FAIL, {len(problems)} problem(s) in {top} ({summary} balls planned)',
              file=sys.stderr)
        return 1
    print(f'pindir: PASS, {top} matches the plan ({summary} balls)')
    return 0


if __name__ == '__main__':
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print('pindir: internal error', file=sys.stderr)
        status = 2
    sys.exit(status)
