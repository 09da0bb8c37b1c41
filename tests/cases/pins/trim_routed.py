#!/usr/bin/env python3
"""Write the I/O cells of a routed image as test cases for check_pins.py --placed."""
import argparse
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'scripts'))
import check_pins  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('routed', help='routed.json of a whole-image place and route')
    parser.add_argument('--source', required=True, help='the image, named in the creator line')
    parser.add_argument('--move', required=True, metavar='BIT=BALL',
                        help='port bit whose cell goes to another ball in the bad copy')
    parser.add_argument('--iodb', default=check_pins.DEFAULT_IODB)
    args = parser.parse_args()

    module = check_pins.load_routed(args.routed)
    ports = check_pins.parse_ports(os.path.join(check_pins.ROOT, 'rtl', 'top', 'pod_top.sv'), 'pod_top')
    found, _ = check_pins.placed_io(module, ports)

    # I/O cells and the names of their pad nets only
    cells, netnames = {}, {}
    for bit, entries in sorted(found.items()):
        for name, cell in entries:
            pad = cell['connections']['B']
            attributes = {k: v for k, v in cell.get('attributes', {}).items()
                          if k not in ('src', 'BEL_STRENGTH', 'module_not_derived')}
            cells[name] = {'type': cell['type'], 'parameters': cell.get('parameters', {}),
                           'attributes': attributes, 'connections': {'B': pad}}
            netnames[bit] = {'hide_name': 0, 'bits': pad, 'attributes': {}}

    creator = f'tests/cases/pins/trim_routed.py: I/O cells of {args.source}'
    good = {'creator': creator, 'modules': {'top': {'cells': cells, 'netnames': netnames}}}
    with open(os.path.join(HERE, 'routed_io.json'), 'w') as f:
        json.dump(good, f, indent=1, sort_keys=True)
        f.write('\n')

    # the bad copy: one cell placed on another ball
    bit, ball = args.move.split('=')
    balls, _ = check_pins.load_package(args.iodb, 'CABGA381')
    site = balls[ball]
    name, _ = found[bit][0]
    bad = json.loads(json.dumps(good))
    bad['creator'] = creator + f', with {bit} moved to ball {ball}'
    bad['modules']['top']['cells'][name]['attributes']['NEXTPNR_BEL'] = \
        f'X{site["col"]}/Y{site["row"]}/PIO{site["pio"]}'
    with open(os.path.join(HERE, 'routed_io_wrong_ball.json'), 'w') as f:
        json.dump(bad, f, indent=1, sort_keys=True)
        f.write('\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
