#!/usr/bin/env python3
"""Fail unless nextpnr's routed outputs are whole: JSON that parses, an SDF whose
parentheses balance and a config that ends in a full line."""
import json
import sys


def check(path):
    with open(path, 'rb') as handle:
        data = handle.read()
    if not data:
        return 'empty'
    if path.endswith('.json'):
        try:
            json.loads(data)
        except ValueError as error:
            return f'not whole JSON ({error})'
    elif path.endswith('.sdf'):
        depth = 0
        for byte in data:
            if byte == 0x28:
                depth += 1
            elif byte == 0x29:
                depth -= 1
        if depth != 0 or not data.rstrip().endswith(b')'):
            return 'parentheses do not balance, the file is cut short'
    elif not data.endswith(b'\n'):
        return 'last line is cut short'
    return None


def main(paths):
    if not paths:
        print('routed_outputs: no files given')
        return 2
    failed = 0
    for path in paths:
        try:
            problem = check(path)
        except OSError as error:
            problem = f'cannot read ({error.strerror})'
        if problem:
            print(f'routed_outputs: {path}: {problem}')
            failed += 1
    if failed:
        return 1
    print(f'routed_outputs: {len(paths)} files whole')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
