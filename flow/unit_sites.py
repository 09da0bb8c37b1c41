#!/usr/bin/env python3
"""LUT sites, flip-flops and block RAMs per unit of a hierarchical yosys stat -json."""
import json
import re
import sys

LUT_SITES = {'LUT4': 1, 'CCU2C': 2, 'TRELLIS_DPR16X4': 6}

# cells that take no LUT site
OTHER_CELLS = {'TRELLIS_FF', 'DP16KD', 'PFUMX', 'L6MUX21', 'TRELLIS_IO', 'EHXPLLL',
               'ECLKSYNCB', 'CLKDIVF', 'IDDRX2F', 'DELAYG', 'DELAYF', 'ODDRX1F', 'USRMCLK',
               'BB', 'IB', 'OB', 'OBZ', 'DCCA', 'VHI', 'VLO', 'GSR', 'SGSR'}


def unit_name(module):
    """The RTL module a kept-hierarchy module was made from."""
    name = module.lstrip('\\')
    if name.startswith('$paramod'):
        name = name.rsplit('\\', 1)[-1]
    return name.split('$', 1)[0]


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: unit_sites.py STAT.json')
    try:
        modules = json.load(open(sys.argv[1]))['modules']
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f'unit_sites: cannot read modules from {sys.argv[1]}: {error}')
    if not modules:
        sys.exit('unit_sites: no modules in the statistics')

    module_units = {unit_name(m) for m in modules}
    units = {}
    for module, stats in modules.items():
        if 'num_cells_by_type' not in stats:
            sys.exit(f'unit_sites: module {module} has no cell counts')
        unit = units.setdefault(unit_name(module), {
            'instances': 0, 'sites': 0, 'LUT4': 0, 'CCU2C': 0, 'TRELLIS_DPR16X4': 0,
            'TRELLIS_FF': 0, 'DP16KD': 0})
        unit['instances'] += 1
        for cell, count in stats['num_cells_by_type'].items():
            kind = unit_name(cell)
            if kind in LUT_SITES:
                unit['sites'] += LUT_SITES[kind] * count
                unit[kind] += count
            elif kind in ('TRELLIS_FF', 'DP16KD'):
                unit[kind] += count
            elif kind in OTHER_CELLS or kind in module_units:
                pass
            else:
                sys.exit(f'unit_sites: unmapped cell {cell} in {module}')

    total = sum(u['sites'] for u in units.values())
    if total == 0:
        sys.exit('unit_sites: no LUT sites at all')
    json.dump(units, sys.stdout, indent=1, sort_keys=True)
    print()


if __name__ == '__main__':
    main()
