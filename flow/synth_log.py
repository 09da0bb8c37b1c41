#!/usr/bin/env python3
"""Fail a synthesis whose log shows a crashed ABC run or an error.

Yosys reports an ABC process that aborts as a warning and goes on with the last
network ABC wrote, so the run ends with a netlist. This check makes such a run fail.
"""
import re
import sys

CRASH = re.compile(r'ABC: execution of command .* failed: return code (\d+)')
ABORT = re.compile(r'^ABC: .*(Assertion .* failed|Aborted|Segmentation fault)')
ERROR = re.compile(r'^ERROR:')


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: synth_log.py SYNTH.log')
    try:
        lines = open(sys.argv[1], errors='replace').read().splitlines()
    except OSError as error:
        sys.exit(f'synth_log: cannot read {sys.argv[1]}: {error}')
    if not any(line.startswith('End of script.') for line in lines):
        sys.exit(f'synth_log: {sys.argv[1]} has no end-of-script line, synthesis did not finish')
    bad = [line for line in lines if CRASH.search(line) or ABORT.search(line) or ERROR.search(line)]
    if bad:
        print(f'synth_log: FAIL, {len(bad)} lines of crashes or errors in {sys.argv[1]}:')
        for line in bad[:10]:
            print(f'  {line}')
        sys.exit(1)
    print(f'synth_log: PASS, no ABC crash or error in {sys.argv[1]}')


if __name__ == '__main__':
    main()
