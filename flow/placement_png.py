#!/usr/bin/env python3
"""Draw the placed cells of a routed nextpnr netlist, coloured by top-level unit."""
import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
    (128, 128, 0), (0, 0, 128), (128, 128, 128),
]
SCALE = 6


def unit_of(name):
    name = name.lstrip('\\$')
    return re.split(r'[./]', name, maxsplit=1)[0]


def write_png(path, width, height, pixels):
    raw = b''.join(b'\x00' + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as f:
        f.write(b'\x89PNG\r\n\x1a\n')
        f.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        f.write(chunk(b'IEND', b''))


def main():
    routed, png, legend_path = sys.argv[1], sys.argv[2], sys.argv[3]
    design = json.load(open(routed))
    top = next(m for m in design['modules'].values() if m.get('cells'))
    places = []
    for name, cell in top['cells'].items():
        bel = cell.get('attributes', {}).get('NEXTPNR_BEL')
        if not bel:
            continue
        match = re.match(r'X(\d+)/Y(\d+)/', bel)
        if match:
            places.append((int(match.group(1)), int(match.group(2)), unit_of(name)))
    if not places:
        sys.exit('placement_png: no placed cells in ' + routed)

    counts = {}
    for _, _, unit in places:
        counts[unit] = counts.get(unit, 0) + 1
    units = sorted(counts, key=lambda u: -counts[u])
    colour = {u: PALETTE[i] if i < len(PALETTE) else (200, 200, 200) for i, u in enumerate(units)}

    width = (max(p[0] for p in places) + 2) * SCALE
    height = (max(p[1] for p in places) + 2) * SCALE
    pixels = [[(24, 24, 24)] * width for _ in range(height)]
    for x, y, unit in places:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour[unit]
    write_png(png, width, height, pixels)

    with open(legend_path, 'w') as f:
        for unit in units:
            f.write(f'{unit}\t{counts[unit]}\t#{"%02x%02x%02x" % colour[unit]}\n')


if __name__ == '__main__':
    main()
