#!/usr/bin/env python3
"""Fail a design in which a register's start value differs from its reset value.

Reads the JSON that yosys writes after proc and opt, before any mapping. At the end of
configuration the ECP5 loads every flip-flop with its set/reset value (REGSET). For a
register with an asynchronous reset that is its reset value, so a declared start value
that differs would hold in simulation only. A synchronous reset whose value differs
from the start value is built in logic by synthesis, which keeps the start value, so
those are listed but do not fail.
"""
import argparse
import json
import re
import sys

ASYNC = {'$adff': 'ARST_VALUE', '$adffe': 'ARST_VALUE'}
SYNC = {'$sdff': 'SRST_VALUE', '$sdffe': 'SRST_VALUE', '$sdffce': 'SRST_VALUE'}
PLAIN = {'$dff', '$dffe', '$ff'}
UNDECIDED = {'$aldff', '$aldffe', '$dffsr', '$dffsre', '$dlatch', '$adlatch', '$dlatchsr', '$sr'}
STORAGE = re.compile(r'^\$(_.*(DFF|SR|DLATCH|FF).*|.*(dff|dlatch).*|sr|ff)$')


def value_bits(text, width):
    """LSB-first list of '0', '1' or 'x' from yosys's MSB-first parameter string."""
    text = str(text)
    if not re.fullmatch(r'[01xz]+', text):
        raise ValueError(f'unreadable constant {text!r}')
    text = text[-width:].rjust(width, '0')
    return list(reversed(text))


def start_values(module):
    """Map each driven bit id of the module to its declared start value."""
    starts = {}
    for name, net in module.get('netnames', {}).items():
        init = net.get('attributes', {}).get('init')
        if init is None:
            continue
        bits = net['bits']
        for index, (bit, value) in enumerate(zip(bits, value_bits(init, len(bits)))):
            if isinstance(bit, int) and value in '01':
                if bit in starts and starts[bit][0] != value:
                    raise ValueError(f'two start values on one bit of {name}')
                starts[bit] = (value, f'{name}[{index}]' if len(bits) > 1 else name)
    return starts


def check(netlist):
    counts = {'async equal': 0, 'async none': 0, 'sync equal': 0, 'sync none': 0, 'sync differ': 0,
              'plain start': 0, 'plain none': 0, 'undecided none': 0}
    errors = []
    notes = []
    modules = netlist.get('modules', {})
    if not modules:
        raise ValueError('no modules in the netlist')
    for module_name, module in sorted(modules.items()):
        starts = start_values(module)
        for cell_name, cell in sorted(module.get('cells', {}).items()):
            kind = cell['type']
            if kind not in ASYNC and kind not in SYNC and kind not in PLAIN and kind not in UNDECIDED:
                if STORAGE.match(kind):
                    raise ValueError(f'{module_name}: storage cell {cell_name} of type {kind} is not handled')
                continue
            q = cell['connections'].get('Q')
            if q is None:
                raise ValueError(f'{module_name}: {kind} cell {cell_name} has no Q connection')
            width = len(q)
            if kind in ASYNC or kind in SYNC:
                group = 'async' if kind in ASYNC else 'sync'
                parameter = (ASYNC if kind in ASYNC else SYNC)[kind]
                reset = value_bits(cell['parameters'][parameter], width)
                for index, bit in enumerate(q):
                    start = starts.get(bit)
                    if start is None:
                        counts[f'{group} none'] += 1
                    elif reset[index] in '01' and start[0] != reset[index]:
                        line = (f'{module_name}: {start[1]} starts at {start[0]} '
                                f'but its {group} reset value is {reset[index]} ({kind} {cell_name})')
                        if group == 'async':
                            errors.append(line)
                        else:
                            notes.append(line)
                            counts['sync differ'] += 1
                    else:
                        counts[f'{group} equal'] += 1
            elif kind in PLAIN:
                for bit in q:
                    counts['plain start' if bit in starts else 'plain none'] += 1
            else:
                for bit in q:
                    if bit in starts:
                        errors.append(f'{module_name}: {starts[bit][1]} has a start value '
                                      f'on a {kind} cell ({cell_name}), whose reset value this check cannot read')
                    else:
                        counts['undecided none'] += 1
    if sum(counts.values()) == 0:
        raise ValueError('no flip-flops in the netlist')
    return counts, errors, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('netlist', help='yosys JSON written after proc and opt')
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        counts, errors, notes = check(netlist)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f'start_values: FAIL, cannot check {args.netlist}: {error}')

    print(f"start_values: flip-flop bits with an asynchronous reset: {counts['async equal']} with a start "
          f"value equal to it, {counts['async none']} without one")
    print(f"start_values: flip-flop bits with a synchronous reset: {counts['sync equal']} with a start "
          f"value equal to it, {counts['sync differ']} with another, {counts['sync none']} without one")
    print(f"start_values: flip-flop bits without a reset: {counts['plain start']} with a start value, "
          f"{counts['plain none']} without one; other storage bits {counts['undecided none']}")
    if notes:
        print(f'start_values: {len(notes)} start values differ from a synchronous reset, which synthesis '
              f'builds in logic and so keeps the start value:')
        for line in notes[:40]:
            print(f'  {line}')
    if errors:
        print(f'start_values: FAIL, {len(errors)} start values disagree with their reset values:')
        for line in errors[:40]:
            print(f'  {line}')
        sys.exit(1)
    print('start_values: PASS, every start value on a register with an asynchronous reset equals its reset value')


if __name__ == '__main__':
    main()
