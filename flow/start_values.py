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


def mapped_check(netlist, mapped, top):
    """Compare each declared start value with REGSET of the mapped flip-flop of that name.

    Modules that synthesis flattens are named MODULE$TOP.PATH before mapping, and their
    nets become PATH.NET in the top module. A net whose bits no longer drive a
    TRELLIS_FF under that name (a renamed last synchronizer stage, say) is counted as
    untraced.
    """
    module = mapped.get('modules', {}).get(top)
    if module is None:
        raise ValueError(f'no module {top} in the mapped netlist')
    nets = module.get('netnames', {})
    regset = {}
    for cell in module.get('cells', {}).values():
        if cell['type'] == 'TRELLIS_FF':
            regset[cell['connections']['Q'][0]] = cell['parameters'].get('REGSET', 'RESET')
    equal, untraced, errors = 0, 0, []
    for module_name, pre in netlist['modules'].items():
        prefix = ''
        if module_name != top:
            if f'${top}.' not in module_name:
                continue
            prefix = module_name.split(f'${top}.', 1)[1] + '.'
        for name, net in pre.get('netnames', {}).items():
            init = net.get('attributes', {}).get('init')
            if init is None:
                continue
            values = value_bits(init, len(net['bits']))
            target = nets.get(prefix + name)
            for index, value in enumerate(values):
                if value not in '01':
                    continue
                bit = target['bits'][index] if target and index < len(target['bits']) else None
                if bit not in regset:
                    untraced += 1
                elif (regset[bit] == 'SET') != (value == '1'):
                    errors.append(f'{prefix}{name}[{index}] starts at {value} but its flip-flop has REGSET {regset[bit]}')
                else:
                    equal += 1
    if equal + len(errors) == 0:
        raise ValueError('no declared start value found on a mapped flip-flop')
    return equal, untraced, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('netlist', help='yosys JSON written after proc and opt')
    parser.add_argument('--mapped', help='yosys JSON after synth_ecp5, to compare start values with REGSET')
    parser.add_argument('--top', default='pod_top')
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        counts, errors, notes = check(netlist)
        if args.mapped:
            with open(args.mapped) as handle:
                mapped = json.load(handle)
            equal, untraced, mapped_errors = mapped_check(netlist, mapped, args.top)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f'start_values: FAIL, cannot check {args.netlist}: {error}')
    if args.mapped:
        print(f'start_values: declared start value bits on a mapped flip-flop of the same name: {equal} with '
              f'REGSET equal, {len(mapped_errors)} with REGSET different, {untraced} not traced by name')
        errors += mapped_errors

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
