#!/usr/bin/env python3
"""Line coverage of the RTL per unit and per file, from verilator_coverage's lcov output."""
import argparse
import fnmatch
import os
import re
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


def read_units(path, sources, root):
    """Unit name and file patterns a line; every listed source in exactly one unit."""
    units = []
    with open(path) as f:
        for number, raw in enumerate(f, 1):
            line = raw.split('#')[0].strip()
            if not line:
                continue
            name, colon, patterns = line.partition(':')
            if not colon or not name.strip() or not patterns.split():
                fail(f'{path}:{number}: unparsed line: {raw.rstrip()}')
            units.append((name.strip(), patterns.split()))
    if not units:
        fail(f'no units in {path}')

    owner = {}
    for name, patterns in units:
        for pattern in patterns:
            matched = [s for s in sources if fnmatch.fnmatchcase(os.path.relpath(s, root), pattern)]
            if not matched:
                fail(f'{path}: pattern {pattern} of unit {name} matches no listed file')
            for source in matched:
                if owner.get(source, name) != name:
                    fail(f'{os.path.relpath(source, root)} is in units {owner[source]} and {name}')
                owner[source] = name
    missing = [os.path.relpath(s, root) for s in sources if s not in owner]
    if missing:
        fail('no unit for ' + ', '.join(missing))
    return [name for name, _ in units], owner


FUNCTION = re.compile(r'^\s*function\b.*?\b(\w+)\s*[(;]')


def functions_of(text):
    """Line spans of each function, by name."""
    spans = {}
    start = name = None
    for number, line in enumerate(text, 1):
        if name is None:
            match = FUNCTION.match(line)
            if match:
                start, name = number, match.group(1)
        if name is not None and re.match(r'^\s*endfunction\b', line):
            spans.setdefault(name, []).append((start, number))
            name = None
    return spans


def read_notes(path, root, shown):
    """Explanations of unhit lines: file, scope (function NAME, text REGEX, lines A-B), reason."""
    notes = []
    with open(path) as f:
        for number, raw in enumerate(f, 1):
            line = raw.rstrip('\n')
            if not line.strip() or line.lstrip().startswith('#'):
                continue
            fields = [field.strip() for field in line.split('|')]
            if len(fields) != 3 or not all(fields):
                fail(f'{path}:{number}: unparsed line: {line}')
            name, scope, reason = fields
            source = os.path.normpath(os.path.join(root, name))
            if not os.path.isfile(source):
                fail(f'{path}:{number}: {name} missing')
            with open(source) as s:
                text = s.read().splitlines()
            kind, _, argument = scope.partition(' ')
            argument = argument.strip()
            if kind == 'function':
                spans = functions_of(text).get(argument)
                if not spans:
                    fail(f'{path}:{number}: no function {argument} in {name}')
                chosen = {n for first, last in spans for n in range(first, last + 1)}
            elif kind == 'text':
                try:
                    pattern = re.compile(argument)
                except re.error as error:
                    fail(f'{path}:{number}: bad pattern {argument}: {error}')
                chosen = {n for n, t in enumerate(text, 1) if pattern.search(t)}
            elif kind == 'lines':
                match = re.fullmatch(r'(\d+)-(\d+)', argument)
                if not match:
                    fail(f'{path}:{number}: unparsed line range: {argument}')
                chosen = set(range(int(match.group(1)), int(match.group(2)) + 1))
            else:
                fail(f'{path}:{number}: unknown scope {scope}')
            notes.append({'source': source, 'scope': scope, 'reason': reason,
                          'lines': chosen, 'used': 0, 'where': f'{shown}:{number}'})
    return notes


def percent(hit, count):
    return f'{100.0 * hit / count:.1f}%' if count else 'no line points'


def groups(points):
    """Runs of unhit points with no hit point between them."""
    runs = []
    current = []
    for line, count in sorted(points.items()):
        if count == 0:
            current.append(line)
        elif current:
            runs.append(current)
            current = []
    if current:
        runs.append(current)
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('info', help='lcov file from verilator_coverage --write-info')
    parser.add_argument('--sources', default='flow/sources.f')
    parser.add_argument('--units', default='tb/top/coverage_units.txt',
                        help='unit name and file patterns a line')
    parser.add_argument('--notes', help='reasons for unhit lines, shown beside them')
    parser.add_argument('--root', default='.')
    parser.add_argument('--min', type=float, default=90.0, help='required total, percent')
    parser.add_argument('--unit-min', type=float, default=90.0, help='required for each unit, percent')
    parser.add_argument('--markdown', help='also write the tables and unhit lines here')
    parser.add_argument('--uncovered', help='write the uncovered lines here')
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    if not os.path.isfile(args.info):
        fail(f'{args.info} missing')
    sources = read_sources(os.path.join(root, args.sources), root)
    unit_names, owner = read_units(os.path.join(root, args.units), sources, root)
    notes = read_notes(os.path.join(root, args.notes), root, args.notes) if args.notes else []
    coverage = read_info(args.info, root)

    # per file
    files = []
    for source in sources:
        points = coverage.get(source, {})
        hit = sum(1 for count in points.values() if count > 0)
        files.append((source, owner[source], hit, len(points)))
    total_hit = sum(f[2] for f in files)
    total_lines = sum(f[3] for f in files)
    if total_lines == 0:
        fail('none of the listed files has coverage points')

    # unhit line groups and their notes
    explained = {}
    sections = []
    for source in sources:
        points = coverage.get(source, {})
        runs = groups(points)
        if not runs:
            continue
        with open(source) as f:
            text = f.read().splitlines()
        name = os.path.relpath(source, root)
        rows = []
        for run in runs:
            # a note that touches a group speaks for the whole group
            reasons = []
            for note in notes:
                if note['source'] == source and note['lines'] & set(run):
                    note['used'] += 1
                    if note['reason'] not in reasons:
                        reasons.append(note['reason'])
                    explained[source] = explained.get(source, set()) | set(run)
            span = f'{run[0]}' if len(run) == 1 else f'{run[0]}-{run[-1]}'
            first = text[run[0] - 1].strip() if run[0] <= len(text) else ''
            rows.append(f'| {span} | {len(run)} | `{first[:60]}` | {"; ".join(reasons) or "open"} |')
        sections.append((name, rows))

    # per unit
    units = []
    for unit in unit_names:
        members = [f for f in files if f[1] == unit]
        hit = sum(f[2] for f in members)
        count = sum(f[3] for f in members)
        noted = sum(len(explained.get(f[0], ())) for f in members)
        units.append((unit, len(members), hit, count, noted))

    table = ['| Unit | Files | Lines hit | Lines | Coverage | Unhit with a note |',
             '|---|---|---|---|---|---|']
    for unit, members, hit, count, noted in units:
        mark = '' if not count or 100.0 * hit / count >= args.unit_min else ' (below the bar)'
        table.append(f'| {unit} | {members} | {hit} | {count} | {percent(hit, count)}{mark} | {noted} |')
    total = 100.0 * total_hit / total_lines
    table.append(f'| total | {len(files)} | {total_hit} | {total_lines} | {total:.1f}% | '
                 f'{sum(u[4] for u in units)} |')
    table += ['', '| File | Unit | Lines hit | Lines | Coverage |', '|---|---|---|---|---|']
    for source, unit, hit, count in files:
        table.append(f'| {os.path.relpath(source, root)} | {unit} | {hit} | {count} | {percent(hit, count)} |')
    text = '\n'.join(table) + '\n'
    print(text, end='')

    if args.markdown:
        with open(args.markdown, 'w') as f:
            f.write(text)
            f.write('\nUnhit lines, in runs with no hit point between them (first line shown)\n')
            for name, rows in sections:
                f.write(f'\n{name}\n\n| Lines | Points | First line | Reason |\n|---|---|---|---|\n')
                f.write('\n'.join(rows) + '\n')
            stale = [n for n in notes if not n['used']]
            if stale:
                f.write('\nNotes that match no unhit line\n\n')
                for note in stale:
                    f.write(f'* {os.path.relpath(note["source"], root)} {note["scope"]} ({note["where"]})\n')

    if args.uncovered:
        with open(args.uncovered, 'w') as f:
            for source in sources:
                for source_line, count in sorted(coverage.get(source, {}).items()):
                    if count == 0:
                        f.write(f'{os.path.relpath(source, root)}:{source_line}\n')

    for note in notes:
        if not note['used']:
            print(f'coverage: note {note["where"]} ({note["scope"]}) matches no unhit line')

    status = 0
    for unit, _, hit, count, _ in units:
        if count == 0:
            print(f'coverage: unit {unit} has no line points', file=sys.stderr)
            status = 1
        elif 100.0 * hit / count < args.unit_min:
            print(f'coverage: unit {unit} {100.0 * hit / count:.1f}% is below {args.unit_min:.1f}%',
                  file=sys.stderr)
            status = 1
    if total < args.min:
        print(f'coverage: total {total:.1f}% is below {args.min:.1f}%', file=sys.stderr)
        status = 1
    if status == 0:
        print(f'coverage: total {total:.1f}% and every unit at or above the bar '
              f'({args.unit_min:.1f}% a unit, {args.min:.1f}% in all)')
    return status


if __name__ == '__main__':
    sys.exit(main())
