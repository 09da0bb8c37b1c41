#!/usr/bin/env python3
"""LUT bel use per band of four columns, from a placed or routed netlist."""
import json
import re
import sys

# LUT bels per column of logic tiles: eight a tile, less the block RAM and DSP rows
BAND = 4


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: density.py PLACED.json')
    design = json.load(open(sys.argv[1]))
    top = next((m for m in design.get('modules', {}).values() if m.get('cells')), None)
    if top is None:
        sys.exit(f'density: no placed cells in {sys.argv[1]}')
    used = {}
    tiles = {}
    for name, cell in top['cells'].items():
        if cell.get('type') not in (None, 'TRELLIS_COMB'):
            continue
        bel = cell.get('attributes', {}).get('NEXTPNR_BEL', '')
        match = re.match(r'X(\d+)/Y(\d+)/SLICE', bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        used[x // BAND] = used.get(x // BAND, 0) + 1
        tiles.setdefault(x // BAND, set()).add(y)
    if not used:
        sys.exit('density: no LUT cells with a slice bel')

    print('| Columns | LUT cells | Rows with logic | Use of the band |')
    print('|---|---:|---:|---:|')
    for band in sorted(used):
        bels = len(tiles[band]) * BAND * 8
        print(f'| {band * BAND} to {band * BAND + BAND - 1} | {used[band]:,} | {len(tiles[band])} '
              f'| {100 * used[band] / bels:.0f} % |')


if __name__ == '__main__':
    main()
