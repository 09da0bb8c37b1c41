#!/usr/bin/env python3
"""Write DQ7's pad, its flops and their routed delays from a routed image as test cases."""
import argparse
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'flow'))
import dq7_margin  # noqa: E402


def escape(name):
    return re.sub(r'([^A-Za-z0-9_/.])', r'\\\1', name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', help='routed.json of a whole-image place and route')
    parser.add_argument('sdf', help='its routed.sdf')
    parser.add_argument('--source', required=True, help='the image, named in the creator lines')
    parser.add_argument('--port', default='sdram_dq[7]')
    args = parser.parse_args()

    module = dq7_margin.load_netlist(args.netlist)
    pad, launch, capture, back = dq7_margin.find_ball(module, args.port, 'clk_sdram', 'clk_dq7')
    instances = ({pad, launch['I'], launch['T']} | {name for name, _ in capture}
                 | {name for _, name, _ in back})

    # the cells and the names of the pad net and the clock net
    cells = {name: module['cells'][name] for name in sorted(instances)}
    for cell in cells.values():
        cell['attributes'] = {k: v for k, v in cell.get('attributes', {}).items()
                              if k not in ('src', 'BEL_STRENGTH', 'module_not_derived')}
    wanted = {bit for name in instances for pin in ('B', 'CLK') for bit in cells[name]['connections'].get(pin, [])}
    netnames = {name: {'hide_name': 0, 'bits': net['bits'], 'attributes': {}}
                for name, net in module['netnames'].items() if set(net.get('bits', [])) & wanted}
    creator = f'tests/cases/dq7/trim_routed.py: {args.port} of {args.source}'
    with open(os.path.join(HERE, 'routed.json'), 'w') as f:
        json.dump({'creator': creator, 'modules': {'top': {'cells': cells, 'netnames': netnames}}},
                  f, indent=1, sort_keys=True)
        f.write('\n')

    # the SDF lines of those cells: wires to and from them, and their own cell entries
    escaped = {escape(name) for name in instances}
    wires, blocks, block, depth = [], [], None, 0
    with open(args.sdf) as f:
        for line in f:
            text = line.strip()
            if text.startswith('(INTERCONNECT '):
                ends = text.split()[1:3]
                if any(end.rsplit('/', 1)[0] in escaped for end in ends):
                    wires.append(line.rstrip('\n'))
                continue
            if block is None and text == '(CELL':
                block, depth = [], 0
            if block is not None:
                block.append(line.rstrip('\n'))
                depth += text.count('(') - text.count(')')
                if depth == 0:
                    instance = next((b.strip()[len('(INSTANCE'):-1].strip() for b in block
                                     if b.strip().startswith('(INSTANCE')), '')
                    if instance in escaped:
                        blocks.extend(block)
                    block = None
    lines = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
             f'  (PROGRAM "{creator}")', '  (DIVIDER /)', '  (TIMESCALE 1ps)',
             '  (CELL', '    (CELLTYPE "top")', '    (INSTANCE )', '    (DELAY', '      (ABSOLUTE']
    lines += wires + ['      )', '    )', '    )'] + blocks + [')']
    with open(os.path.join(HERE, 'routed.sdf'), 'w') as f:
        f.write('\n'.join(lines) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
