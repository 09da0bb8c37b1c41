#!/usr/bin/env python3
"""Fail unless a readback log has record mismatches, all of them in DQ7's nibble."""
import re
import sys

LINE = re.compile(r'^FAIL record \d+: read ([0-9a-fA-FxXzZ]{32}), expected ([0-9a-fA-F]{32})$')


def main(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f'dq7_bits: cannot read {path}: {error.strerror}')
        return 2

    records = 0
    elsewhere = []
    for line in lines:
        found = LINE.match(line)
        if not found:
            continue
        records += 1
        read, expected = found.groups()
        for position, (got, want) in enumerate(zip(read, expected)):
            # digit 6 of each 8-digit word holds bits 7 to 4
            if got.lower() != want.lower() and position % 8 != 6:
                elsewhere.append((records, position))

    if records == 0:
        print(f'dq7_bits: FAIL, no mismatching record in {path}')
        return 1
    if elsewhere:
        print(f'dq7_bits: FAIL, {len(elsewhere)} mismatching digits outside bits 7 to 4 of a word')
        return 1
    print(f'dq7_bits: PASS, {records} mismatching records, every difference in bits 7 to 4 of a word')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1]) if len(sys.argv) == 2 else 'usage: dq7_bits.py LOG')
