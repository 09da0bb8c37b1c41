#!/usr/bin/env python3
"""Line coverage of the RTL files of a source list, from verilator_coverage's lcov output."""
import argparse
import os
import sys


def fail(message):
    print(f'coverage: {message}', file=sys.stderr)
    sys.exit(2)


def read_sources(path, root):
    sources = []
    with open(path) as f:
        for line in f:
            name = line.split('//')[0].strip()
            if name and not name.startswith('#'):
                sources.append(os.path.normpath(os.path.join(root, name)))
    if not sources:
        fail(f'no files in {path}')
    return sources


# Records that verilator_coverage writes; anything else stops the report.
KNOWN = ('TN:', 'SF:', 'DA:', 'LF:', 'LH:', 'FN:', 'FNDA:', 'FNF:', 'FNH:', 'BRDA:', 'BRF:', 'BRH:')


def read_info(path, root):
    lines = {}
    current = None
    with open(path) as f:
        for number, raw in enumerate(f, 1):
            line = raw.strip()
            if not line:
                continue
            if line == 'end_of_record':
                current = None
            elif line.startswith('SF:'):
                current = os.path.normpath(os.path.join(root, line[3:]))
                lines.setdefault(current, {})
            elif line.startswith('DA:'):
                if current is None:
                    fail(f'{path}:{number}: DA record outside a file')
                fields = line[3:].split(',')
                try:
                    source_line, count = int(fields[0]), int(fields[1])
                except (ValueError, IndexError):
                    fail(f'{path}:{number}: unparsed line: {line}')
                # a line already seen keeps the lower count, as for several points on one line
                previous = lines[current].get(source_line)
                lines[current][source_line] = count if previous is None else min(previous, count)
            elif not line.startswith(KNOWN):
                fail(f'{path}:{number}: unparsed line: {line}')
    if not lines:
        fail(f'no coverage records in {path}')
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('info', help='lcov file from verilator_coverage --write-info')
    parser.add_argument('--sources', default='flow/sources.f')
    parser.add_argument('--root', default='.')
    parser.add_argument('--min', type=float, default=90.0, help='required total, percent')
    parser.add_argument('--markdown', help='also write the table here')
    parser.add_argument('--uncovered', help='write the uncovered lines here')
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    if not os.path.isfile(args.info):
        fail(f'{args.info} missing')
    sources = read_sources(os.path.join(root, args.sources), root)
    coverage = read_info(args.info, root)

    rows = []
    total_hit = total_lines = 0
    for source in sources:
        points = coverage.get(source)
        name = os.path.relpath(source, root)
        if points is None:
            rows.append((name, 0, 0))
            continue
        hit = sum(1 for count in points.values() if count > 0)
        rows.append((name, hit, len(points)))
        total_hit += hit
        total_lines += len(points)
    if total_lines == 0:
        fail('none of the listed files has coverage points')

    table = ['| File | Lines hit | Lines | Coverage |', '|---|---|---|---|']
    for name, hit, count in rows:
        share = f'{100.0 * hit / count:.1f}%' if count else 'no line points'
        table.append(f'| {name} | {hit} | {count} | {share} |')
    total = 100.0 * total_hit / total_lines
    table.append(f'| total | {total_hit} | {total_lines} | {total:.1f}% |')
    text = '\n'.join(table) + '\n'
    print(text, end='')
    if args.markdown:
        with open(args.markdown, 'w') as f:
            f.write(text)

    if args.uncovered:
        with open(args.uncovered, 'w') as f:
            for source in sources:
                for source_line, count in sorted(coverage.get(source, {}).items()):
                    if count == 0:
                        f.write(f'{os.path.relpath(source, root)}:{source_line}\n')

    if total < args.min:
        print(f'coverage: total {total:.1f}% is below {args.min:.1f}%', file=sys.stderr)
        return 1
    print(f'coverage: total {total:.1f}%, at least {args.min:.1f}% required')
    return 0


if __name__ == '__main__':
    sys.exit(main())
