#!/usr/bin/env python3
"""LUT sites, flip-flops and block RAMs per unit of a synthesized netlist."""
import json
import re
import sys

# Cells are charged to the unit whose instance path starts their name. Synthesis names
# many cells after a net, so a cell near a unit's edge can land in its neighbour.
UNITS = [
    ('port cores', r'g_port\[\d\]\.u_port\.'),
    ('hit collection', r'g_port\[\d\]\.u_collect\.'),
    ('link receivers', r'g_port\[\d\]\.u_link\.'),
    ('histories', r'g_port\[\d\]\.u_history\.'),
    ('latency units', r'g_port\[\d\]\.u_latency\.'),
    ('port host read ports', r'g_port\[\d\]\.u_readout\.'),
    ('port settings', r'g_port\[\d\]\.u_settings\.'),
    ('trace filters', r'g_port\[\d\]\.u_trace_port\.'),
    ('merge', r'u_trace\.merge\.'),
    ('SDRAM controller', r'u_trace\.controller\.'),
    ('trace readout and crossings', r'u_trace\.'),
    ('sequencer', r'u_sequencer\.'),
    ('host bridge', r'u_host\.'),
    ('breakpoint log', r'u_log\.'),
    ('capture end', r'u_capture\.'),
    ('global settings', r'u_global_settings\.'),
]

LUT_SITES = {'LUT4': 1, 'CCU2C': 2, 'TRELLIS_DPR16X4': 2}


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: unit_usage.py NETLIST.json')
    design = json.load(open(sys.argv[1]))
    modules = design.get('modules', {})
    top = next((m for m in modules.values() if m.get('attributes', {}).get('top')), None)
    if top is None or not top.get('cells'):
        sys.exit(f'unit_usage: no top module with cells in {sys.argv[1]}')

    patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
    totals = {name: [0, 0, 0] for name, _ in UNITS + [('rest', None)]}
    counted = 0
    for cell_name, cell in top['cells'].items():
        kind = cell['type']
        sites = LUT_SITES.get(kind, 0)
        flops = kind == 'TRELLIS_FF'
        rams = kind == 'DP16KD'
        if not (sites or flops or rams):
            continue
        counted += 1
        unit = next((name for name, pattern in patterns if pattern.match(cell_name)), 'rest')
        totals[unit][0] += sites
        totals[unit][1] += flops
        totals[unit][2] += rams
    if counted == 0:
        sys.exit('unit_usage: no LUT, flip-flop or block RAM cells found')

    print('| Unit | LUT sites | Flip-flops | Block RAMs |')
    print('|---|---:|---:|---:|')
    for name, (sites, flops, rams) in totals.items():
        print(f'| {name} | {sites:,} | {flops:,} | {rams} |')
    sums = [sum(column) for column in zip(*totals.values())]
    print(f'| total | {sums[0]:,} | {sums[1]:,} | {sums[2]} |')


if __name__ == '__main__':
    main()
