#!/usr/bin/env python3
"""Fail if an I/O cell register sits in a tile whose settings the device database lacks.

ecppack knows a tile's settings only from the Trellis database, and some bottom-edge PIC
tiles there (SPICB0) hold the pad settings but no I/O logic ones, so a design that puts a
register into such an I/O cell packs, places and routes and then fails at ecppack. This
check reads nextpnr's packed netlist and the database, so it fails at the pack step.
"""
import argparse
import json
import os
import re
import sys

BEL = re.compile(r'^X(\d+)/Y(\d+)/(S?IOLOGIC)([A-D])$')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True, help='netlist written by nextpnr after packing')
    parser.add_argument('--database', required=True, help='Trellis database folder of the family (ECP5)')
    parser.add_argument('--device', required=True, help='device folder name, for example LFE5U-85F')
    arguments = parser.parse_args()

    try:
        design = json.load(open(arguments.netlist))
        grid = json.load(open(os.path.join(arguments.database, arguments.device, 'tilegrid.json')))
    except (OSError, ValueError) as error:
        sys.exit(f'io_tiles: {error}')
    tops = [m for m in design.get('modules', {}).values() if m.get('cells')]
    if len(tops) != 1:
        sys.exit(f'io_tiles: no single module with cells in {arguments.netlist}')

    tiles_at = {}
    for name, tile in grid.items():
        found = re.search(r'R(\d+)C(\d+)', name)
        if found:
            tiles_at.setdefault((int(found.group(1)), int(found.group(2))), []).append(tile['type'])

    settings = {}

    def has_logic_settings(tile_type):
        if tile_type not in settings:
            path = os.path.join(arguments.database, 'tiledata', tile_type, 'bits.db')
            try:
                text = open(path).read()
            except OSError:
                text = ''
            settings[tile_type] = re.search(r'IOLOGIC[A-D]\.MODE', text) is not None
        return settings[tile_type]

    checked, bad = 0, []
    for name, cell in sorted(tops[0]['cells'].items()):
        if cell['type'] not in ('IOLOGIC', 'SIOLOGIC'):
            continue
        bel = cell.get('attributes', {}).get('BEL') or cell.get('attributes', {}).get('NEXTPNR_BEL', '')
        found = BEL.match(bel)
        if not found:
            bad.append(f'{name}: no I/O logic location in its BEL attribute ({bel!r})')
            continue
        checked += 1
        column, row = int(found.group(1)), int(found.group(2))
        # The PIC tile of a pad is in its row on the bottom edge, one row down on the top
        # edge and up to two rows down on the sides, so every PIC tile of the column from
        # a row above to two rows below is a candidate.
        types = [t for r in range(row - 1, row + 3) for t in tiles_at.get((r, column), [])
                 if 'PIC' in t]
        if not types:
            bad.append(f'{name} at {bel}: no PIC tile near R{row}C{column} in the database')
        elif not any(has_logic_settings(t) for t in types):
            bad.append(f'{name} at {bel}: tile {"/".join(types)} has no I/O logic settings, '
                       'so ecppack cannot configure this register')

    if checked == 0 and not bad:
        sys.exit('io_tiles: FAIL, no I/O logic cell found in the packed netlist')
    for line in bad:
        print(f'io_tiles: FAIL, {line}')
    if bad:
        sys.exit(1)
    print(f'io_tiles: PASS, {checked} I/O logic cells in tiles with I/O logic settings')


if __name__ == '__main__':
    main()
