#!/usr/bin/env python3
"""Summarize a place-and-route run for runs/ and fail on a missing section."""
import json
import re
import sys

RESOURCES = [
    ('TRELLIS_COMB', 'LUT4 and carry cells'),
    ('TRELLIS_FF', 'flip-flops'),
    ('DP16KD', 'block RAMs'),
    ('TRELLIS_IO', 'I/O'),
    ('EHXPLLL', 'PLLs'),
    ('ECLKSYNCB', 'edge clock syncs'),
    ('CLKDIVF', 'clock dividers'),
    ('IOLOGIC', 'I/O logic'),
    ('DCCA', 'global clock buffers'),
]


def main():
    report_path, log_path = sys.argv[1], sys.argv[2]
    report = json.load(open(report_path))
    for section in ('utilization', 'fmax'):
        if section not in report or not report[section]:
            sys.exit(f'report: section {section} missing from {report_path}')

    lines = ['| Resource | Used | Available |', '|---|---|---|']
    for key, label in RESOURCES:
        entry = report['utilization'].get(key)
        if entry and entry['used']:
            lines.append(f'| {label} ({key}) | {entry["used"]} | {entry["available"]} |')
    lines.append('')
    lines.append('| Clock | Achieved (MHz) | Constraint (MHz) | Result |')
    lines.append('|---|---|---|---|')
    failed = 0
    for clock, entry in sorted(report['fmax'].items()):
        ok = entry['achieved'] >= entry['constraint']
        failed += not ok
        lines.append(f'| `{clock}` | {entry["achieved"]:.1f} | {entry["constraint"]:.1f} | {"met" if ok else "missed"} |')

    log = open(log_path).read()
    if not re.search(r'Max frequency for clock', log):
        sys.exit(f'report: no clock frequencies in {log_path}')
    unconstrained = re.findall(r'Warning: .*(?:unconstrained|no clock constraint).*', log, re.I)
    lines.append('')
    without = sum(1 for e in report['fmax'].values() if e['constraint'] == 0)
    lines.append(f'Clocks below their target: {failed}; clocks without a constraint: {without}; '
                 f'unconstrained warnings in the log: {len(unconstrained)}.')
    print('\n'.join(lines))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
