#!/usr/bin/env python3
"""Summary of make test: every part with its result and time, the end of each failed
part's output, and a failing exit if any part failed or left no result."""
import os
import sys

TAIL = 40


def main():
    if len(sys.argv) < 3:
        sys.exit('usage: test_summary.py PART_DIR PART...')
    folder, parts = sys.argv[1], sys.argv[2:]
    rows, failed = [], []
    for part in parts:
        rc_file = os.path.join(folder, f'{part}.rc')
        try:
            fields = open(rc_file).read().split()
            code, seconds = int(fields[0]), int(fields[1])
        except (OSError, ValueError, IndexError):
            rows.append((part, 'FAIL, no result (did not run or did not finish)', '-'))
            failed.append(part)
            continue
        if code == 0:
            rows.append((part, 'pass', str(seconds)))
        else:
            rows.append((part, f'FAIL, exit code {code}', str(seconds)))
            failed.append(part)

    for part in failed:
        log = os.path.join(folder, f'{part}.log')
        print(f'\n=== end of the output of failed part {part} ({log}) ===')
        try:
            lines = open(log, errors='replace').read().splitlines()
        except OSError:
            lines = ['(no output file)']
        for line in lines[-TAIL:]:
            print(line)

    print('\n=== make test summary ===')
    width = max(len(part) for part in parts)
    for part, result, seconds in rows:
        print(f'{part:<{width}}  {result:<50}  {seconds:>5} s')
    print(f'{len(parts) - len(failed)} of {len(parts)} parts pass')
    if failed:
        print(f'make test: FAIL ({", ".join(failed)})')
        sys.exit(1)
    print('make test: every part passes; place, route and the bitstream are not part of it (make full)')


if __name__ == '__main__':
    main()
