#!/usr/bin/env python3
"""LUT depth of every flip-flop input of one clock in a synth_ecp5 netlist."""

import argparse
import json
import re
import sys

# cell pins
LUT_INPUTS = ('A', 'B', 'C', 'D')
CARRY_INPUTS = ('A0', 'B0', 'C0', 'D0', 'A1', 'B1', 'C1', 'D1')
FF_INPUTS = ('DI', 'M', 'CE', 'LSR')

# A cell type outside this set could hide logic, so the script stops on it.
KNOWN = {'LUT4', 'CCU2C', 'TRELLIS_FF', 'DP16KD', 'TRELLIS_DPR16X4', 'TRELLIS_IO', 'BB',
         'IB', 'OB', 'OBZ', 'ODDRX1F', 'IDDRX1F', 'VLO', 'VHI', 'PFUMX', 'L6MUX21', '$scopeinfo'}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--clock', required=True, help='clock net name, as in the top module')
    parser.add_argument('--under', default='', help='only endpoints whose cell name contains this')
    parser.add_argument('--limit', type=int, default=4, help='deepest LUT level allowed')
    parser.add_argument('--show', type=int, default=20)
    parser.add_argument('--trace', type=int, default=0, help='print the cells of this many deepest paths')
    args = parser.parse_args()

    try:
        design = json.load(open(args.netlist))
    except (OSError, ValueError) as error:
        sys.exit(f"lut_depth: cannot read {args.netlist}: {error}")
    tops = [m for m in design['modules'].values() if m.get('attributes', {}).get('top')]
    if len(tops) != 1:
        sys.exit("lut_depth: no single top module in the netlist")
    top = tops[0]

    # prefer a net's source name to the names yosys makes up after cells
    def rank(name):
        made_up = any(token in name for token in ('_LUT4_', '_TRELLIS_', '_CCU2C_', '$'))
        return (made_up, len(name))

    names = {}
    for name, net in top['netnames'].items():
        for index, bit in enumerate(net['bits']):
            label = name if len(net['bits']) == 1 else f"{name}[{index}]"
            if isinstance(bit, int) and (bit not in names or rank(label) < rank(names[bit])):
                names[bit] = label
    clock_bits = [bit for bit, name in names.items() if name == args.clock]
    if len(clock_bits) != 1:
        sys.exit(f"lut_depth: clock net {args.clock} not found")
    clock = clock_bits[0]

    # combinational drivers by net
    driver = {}
    for cell_name, cell in top['cells'].items():
        if cell['type'] not in KNOWN:
            sys.exit(f"lut_depth: unknown cell type {cell['type']} ({cell_name})")
        if cell['type'] in ('LUT4', 'CCU2C', 'PFUMX', 'L6MUX21'):
            for port, direction in cell['port_directions'].items():
                if direction == 'output':
                    for bit in cell['connections'][port]:
                        driver[bit] = (cell_name, cell, port)

    # registers, RAMs and I/O by the nets they drive
    source_cell = {}
    for cell_name, cell in top['cells'].items():
        if cell['type'] not in ('LUT4', 'CCU2C', 'PFUMX', 'L6MUX21'):
            for port, direction in cell['port_directions'].items():
                if direction == 'output':
                    for bit in cell['connections'][port]:
                        source_cell[bit] = cell_name

    # yosys renames many registers after the logic around them, so a register is
    # named by its instance and the source line of its always block
    def register(name):
        cell = top['cells'].get(name)
        if cell is None:
            return name
        where = cell.get('attributes', {}).get('src', '').split('|')[0]
        where = re.sub(r'^.*/', '', where).split('.')[0:2]
        return f"{name.rsplit('.', 1)[0]} ({'.'.join(where)})"

    depth = {}
    origin = {}
    via = {}

    def arrival(bit):
        if not isinstance(bit, int) or bit not in driver:
            return 0, bit
        if bit in depth:
            return depth[bit], origin[bit]
        depth[bit] = 0
        origin[bit] = bit
        cell_name, cell, port = driver[bit]
        if cell['type'] == 'LUT4':
            inputs, step = LUT_INPUTS, 1
        elif cell['type'] == 'CCU2C':
            # a sum or carry out sees its own LUT and the carry in
            inputs, step = CARRY_INPUTS + ('CIN',), 1
        else:
            inputs, step = tuple(p for p, d in cell['port_directions'].items() if d == 'input'), 0
        best, start, via[bit] = -1, None, None
        for name in inputs:
            for source in cell['connections'].get(name, []):
                if not isinstance(source, int):
                    continue
                level, first = arrival(source)
                if name == 'CIN' and cell['type'] == 'CCU2C':
                    level -= 1
                if level > best:
                    best, start, via[bit] = level, first, source
        best = max(best, 0)
        depth[bit] = best + step
        origin[bit] = start
        return depth[bit], origin[bit]

    sys.setrecursionlimit(100000)
    results = []
    for cell_name, cell in top['cells'].items():
        if cell['type'] != 'TRELLIS_FF' or cell['connections']['CLK'] != [clock]:
            continue
        if args.under not in cell_name:
            continue
        for port in FF_INPUTS:
            for bit in cell['connections'].get(port, []):
                level, first = arrival(bit)
                results.append((level, register(cell_name), port,
                                register(source_cell.get(first, names.get(first, str(first)))), bit))

    if not results:
        sys.exit(f"lut_depth: no flip-flop on {args.clock} under '{args.under}'")
    results.sort(key=lambda row: -row[0])
    deep = [row for row in results if row[0] > args.limit]
    histogram = {}
    for row in results:
        histogram[row[0]] = histogram.get(row[0], 0) + 1
    print(f"{args.clock} under '{args.under}': {len(results)} flip-flop inputs, by LUT depth: "
          + ", ".join(f"{level}: {histogram[level]}" for level in sorted(histogram)))
    for level, cell_name, port, first, _ in results[:args.show]:
        print(f"  {level}  {cell_name}.{port}  from {first}")
    for level, cell_name, port, first, bit in results[:args.trace]:
        print(f"path to {cell_name}.{port}:")
        while bit is not None and bit in driver:
            name, cell, _ = driver[bit]
            where = cell.get('attributes', {}).get('src', '').split('|')[0]
            print(f"    {depth[bit]}  {cell['type']}  {re.sub(r'^.*/', '', where)}  {names.get(bit, '')[:90]}")
            bit = via.get(bit)
    if deep:
        print(f"FAIL: {len(deep)} inputs deeper than {args.limit} LUT levels")
        sys.exit(1)
    print(f"PASS: no input deeper than {args.limit} LUT levels")


if __name__ == '__main__':
    main()
