#!/usr/bin/env python3
"""Turn a rumur counterexample of msg.m into a test case of link events."""

import argparse
import re
import sys

RULE = re.compile(r'^Rule "([^"]+)"(.*) fired\.$')
PARAM = re.compile(r'(\w+): (\S+?)(?:,|$)')
FIELD = re.compile(r'^(wr|rd)\[(\w+)\]\.(\w+):(.*)$')


def parse_traces(text):
    """Yield (error message, steps), where each step is (rule, params, state before)."""
    for block in text.split('The following is the error trace for the error:')[1:]:
        lines = [line.rstrip() for line in block.splitlines()]
        message = next(line.strip() for line in lines if line.strip())
        steps = []
        state = None
        current = None
        for line in lines:
            if line.startswith('Startstate'):
                current = {}
            elif RULE.match(line):
                name, rest = RULE.match(line).groups()
                steps.append((name, dict(PARAM.findall(rest)), state))
                current = dict(state)
            elif line.startswith('----------'):
                if current is not None:
                    state = current
                current = None
            elif line.startswith('End of the error trace'):
                break
            elif current is not None and ':' in line:
                key, value = line.split(':', 1)
                current[key] = value
        yield message, steps


def transactions(state, table):
    """Live entries of the AXI side's write (wr) or read (rd) table."""
    entries = {}
    for key, value in state.items():
        match = FIELD.match(f'{key}:{value}')
        if match and match.group(1) == table:
            entries.setdefault(match.group(2), {})[match.group(3)] = value
    live = {}
    for tag, fields in entries.items():
        if fields.get('live') == 'true':
            live[tag] = {name: (value == 'true' if value in ('true', 'false') else int(value))
                         for name, value in fields.items() if value != 'Undefined'}
    return live


class Names:
    def __init__(self, prefix):
        self.prefix = prefix
        self.names = {}

    def __call__(self, tag):
        if tag not in self.names:
            self.names[tag] = f'{self.prefix}{len(self.names)}'
        return self.names[tag]


def oldest(entries, test):
    chosen = [tag for tag, entry in entries.items() if test(entry)]
    if not chosen:
        raise ValueError('trace step has no transaction to act on')
    return min(chosen, key=lambda tag: entries[tag]['rank'])


def event(name, params, state, write_name, read_name):
    writes = transactions(state, 'wr')
    reads = transactions(state, 'rd')

    if name == 'AW':
        return f'aw {write_name(params["t"])} id={params["i"]} len={params["n"]}'
    if name == 'AW after its data':
        tag = oldest(writes, lambda entry: not entry['aw'])
        entry = writes[tag]
        return f'aw {write_name(tag)} id={entry["id"]} len={entry["len"]}'
    if name == 'W':
        tag = oldest(writes, lambda entry: entry['sent'] < entry['len'])
        entry = writes[tag]
        last = int(entry['sent'] + 1 == entry['len'])
        return f'w {write_name(tag)} beat={entry["sent"]} last={last}'
    if name == 'W ahead of its AW':
        last = int(params['n'] == '1')
        return f'w {write_name(params["t"])} beat=0 last={last}'
    if name == 'B':
        tag = oldest(writes, lambda entry: entry['id'] == int(params['i']))
        return f'b {write_name(tag)} id={params["i"]}'
    if name == 'AR':
        return f'ar {read_name(params["t"])} id={params["i"]} len={params["n"]}'
    if name == 'R':
        tag = oldest(reads, lambda entry: entry['id'] == int(params['i']))
        entry = reads[tag]
        last = int(entry['sent'] + 1 == entry['len'])
        return f'r {read_name(tag)} id={params["i"]} beat={entry["sent"]} last={last}'
    if name == 'link lost':
        return 'loss'
    if name == 'link locked':
        return 'lock'
    if name == 'idle balance':
        balance = sum((entry['len'] if entry['aw'] else 0) - entry['sent']
                      for entry in writes.values())
        return f'idle kind=0 balance={balance}'
    if name == 'idle count':
        ident = int(params['i'])
        if params['d'] == 'WRITE':
            count = sum(1 for entry in writes.values() if entry['aw'] and entry['id'] == ident)
        else:
            count = sum(1 for entry in reads.values() if entry['id'] == ident)
        return f'idle kind=1 dir={params["d"].lower()} id={ident} count={count}'
    raise ValueError(f'unknown rule "{name}"')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('log', help='verifier output with full counterexample traces')
    parser.add_argument('check', help='text of the failed check to pick the trace by')
    parser.add_argument('variant', help='rule switched off, for the header')
    parser.add_argument('output')
    args = parser.parse_args()

    with open(args.log) as handle:
        text = handle.read()
    for message, steps in parse_traces(text):
        if args.check in message:
            break
    else:
        sys.exit(f'{args.log}: no counterexample fails "{args.check}"')
    if not steps:
        sys.exit(f'{args.log}: counterexample has no steps')

    write_name = Names('W')
    read_name = Names('R')
    lines = [f'// make -C formal/murphi cases: msg.m with {args.variant}']
    for name, params, state in steps:
        lines.append(event(name, params, state, write_name, read_name))
    lines.append(f'// the last event fails "{args.check}"')

    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
