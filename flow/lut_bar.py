#!/usr/bin/env python3
"""Release 2 LUT bar: LUT sites added over release 1, per unit, against a tenth of the matchers."""
import json
import sys

MATCHERS = ('beat_match', 'txn_match')
PORTS = 4
# the port core out-of-context record gives the matchers 2,970 LUT sites a port
BAR_CEILING = 1188
USER_TABLES = 4


def load(path):
    try:
        units = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f'lut_bar: cannot read {path}: {error}')
    if not isinstance(units, dict) or not units:
        sys.exit(f'lut_bar: no units in {path}')
    for unit in MATCHERS:
        if unit not in units:
            sys.exit(f'lut_bar: unit {unit} missing from {path}')
        if units[unit].get('instances') != PORTS:
            sys.exit(f'lut_bar: {unit} has {units[unit].get("instances")} instances in {path}, '
                     f'not {PORTS}')
    return units


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: lut_bar.py RELEASE1_SITES.json RELEASE2_SITES.json')
    old = load(sys.argv[1])
    new = load(sys.argv[2])

    # The tables must be block RAM, one DP16KD each.
    user = new.get('user_match')
    if user is None:
        sys.exit(f'lut_bar: unit user_match missing from {sys.argv[2]}')
    if user['instances'] != PORTS or user['DP16KD'] != USER_TABLES * PORTS \
            or user['TRELLIS_DPR16X4'] != 0:
        sys.exit(f'lut_bar: user_match has {user["DP16KD"]} DP16KD and '
                 f'{user["TRELLIS_DPR16X4"]} TRELLIS_DPR16X4 over {user["instances"]} '
                 f'instances, expected {USER_TABLES * PORTS} and 0 over {PORTS}')

    matchers = sum(old[unit]['sites'] for unit in MATCHERS)
    bar = min(BAR_CEILING, matchers // 10)

    print(f'{"unit":<22}{"release 1":>10}{"release 2":>10}{"change":>8}')
    added = 0
    net = 0
    for unit in sorted(set(old) | set(new)):
        before = old.get(unit, {}).get('sites', 0)
        after = new.get(unit, {}).get('sites', 0)
        net += after - before
        if after != before:
            print(f'{unit:<22}{before:>10}{after:>10}{after - before:>+8}')
        added += max(after - before, 0)
    print(f'release 1 matchers, {PORTS} ports: {matchers} LUT sites')
    print(f'bar: {bar} LUT sites')
    print(f'added over the units that grow: {added} LUT sites (net change {net:+})')

    # Block RAM is outside the bar, which counts LUT sites, so it is reported beside it.
    rams = {}
    for unit in sorted(set(old) | set(new)):
        grown = new.get(unit, {}).get('DP16KD', 0) - old.get(unit, {}).get('DP16KD', 0)
        if grown > 0:
            rams[unit] = grown
    listed = ', '.join(f'{unit} {count}' for unit, count in rams.items()) or 'none'
    print(f'block RAMs added beside the bar: {sum(rams.values())} DP16KD ({listed})')
    if added < bar:
        print('lut_bar: PASS')
    else:
        print(f'lut_bar: FAIL, {added} is not under {bar}')
        sys.exit(1)


if __name__ == '__main__':
    main()
