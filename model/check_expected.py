#!/usr/bin/env python3
"""Reruns the model on every committed scenario and fails on any difference from
the committed expected results."""

import argparse
import difflib
import os
import sys
import tempfile

from podmodel.scenario import EXPECTED_JSON, EXPECTED_TEXT, HISTORY_FILE
from run_model import REPO, run

RESULT_FILES = (EXPECTED_TEXT, HISTORY_FILE, EXPECTED_JSON)


def check(folder):
    """Differences as text lines; a scenario that cannot run is a difference too."""
    problems = []
    with tempfile.TemporaryDirectory(prefix="podmodel-check-") as scratch:
        try:
            run(folder, out=scratch)
        except Exception as error:          # any failure to run is a failed check
            return [f"{folder}: model failed: {type(error).__name__}: {error}"]
        for name in RESULT_FILES:
            committed = os.path.join(folder, name)
            if not os.path.exists(committed):
                problems.append(f"{committed}: missing")
                continue
            with open(committed) as handle:
                old = handle.readlines()
            with open(os.path.join(scratch, name)) as handle:
                new = handle.readlines()
            if old != new:
                diff = list(difflib.unified_diff(old, new, committed, "fresh run", n=0))
                problems.append("".join(diff[:20]).rstrip())
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", nargs="?", default=os.path.join(REPO, "tests", "cases", "traffic"))
    args = parser.parse_args()
    folders = sorted(os.path.join(args.root, name) for name in os.listdir(args.root)
                     if os.path.isdir(os.path.join(args.root, name)))
    if not folders:
        print(f"{args.root}: no scenarios", file=sys.stderr)
        return 1
    failed = 0
    for folder in folders:
        problems = check(folder)
        print(f"{'FAIL' if problems else 'ok  '} {os.path.relpath(folder, REPO)}")
        for problem in problems:
            print(problem)
        failed += bool(problems)
    print(f"{len(folders) - failed} of {len(folders)} scenarios match")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
