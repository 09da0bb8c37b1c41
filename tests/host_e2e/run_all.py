#!/usr/bin/env python3
"""Runs the end-to-end tests side by side, then their twins, and prints one summary."""

import argparse
import os
import subprocess
import sys
import time

import e2e

HERE = os.path.dirname(os.path.abspath(__file__))
OUT = os.path.join(e2e.ROOT, "build", "host_e2e")

# name, arguments; each starts a simulation of its own
TESTS = [
    ("acceptance", ["acceptance.py"]),
    ("slow_stop", ["slow_stop.py"]),
    ("hold_open_flush", ["hold_open_load.py", "--mode", "flush"]),
    ("hold_open_no_flush", ["hold_open_load.py", "--mode", "no-flush"]),
    ("flash", ["flash.py"]),
]

# name, arguments, the test it reads, and the line that its failure must print
CHECKS = [
    ("pins", ["pins.py", os.path.join(OUT, "acceptance")], "acceptance", None),
    ("acceptance twin", ["acceptance.py", "--recheck", os.path.join(OUT, "acceptance")], "acceptance",
     "FAIL: log at the end: entries as a set"),
    ("slow_stop twin", ["slow_stop.py", "--recheck", os.path.join(OUT, "slow_stop")], "slow_stop",
     "FAIL: pod wait capture record"),
    ("flash twin", ["flash.py", "--recheck", os.path.join(OUT, "flash")], "flash",
     "FAIL: flash bytes 0 to"),
    ("hold_open twin", ["hold_open_load.py", "--recheck", os.path.join(OUT, "hold_open_no_flush")],
     "hold_open_no_flush", "FAIL: no breakpoint after the flushed load"),
    ("pins twin", ["pins.py", "--twin", os.path.join(OUT, "acceptance")], "acceptance",
     "FAIL: COND_USER writes"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", default=e2e.DEFAULT_BINARY)
    parser.add_argument("--only", nargs="*", help="names of the tests to run")
    arguments = parser.parse_args()
    os.makedirs(OUT, exist_ok=True)
    if not os.path.exists(arguments.binary):
        print(f"host-e2e: no simulation binary at {arguments.binary}")
        return 1
    selected = [test for test in TESTS if not arguments.only or test[0] in arguments.only]
    started = time.monotonic()
    results = {}

    running = []
    for name, script in selected:
        log = open(os.path.join(OUT, f"{name}.txt"), "w")
        command = [sys.executable, os.path.join(HERE, script[0]), *script[1:], "--binary", arguments.binary,
                   "--out", os.path.join(OUT, name)]
        running.append((name, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=HERE),
                        log, time.monotonic()))
    while len(results) < len(running):
        for name, process, log, begun in running:
            if name not in results and process.poll() is not None:
                log.close()
                results[name] = (process.returncode == 0, time.monotonic() - begun, f"exit {process.returncode}")
        time.sleep(1.0)

    for name, script, needs, failure_line in CHECKS:
        if needs not in results:
            continue
        begun = time.monotonic()
        result = subprocess.run([sys.executable, os.path.join(HERE, script[0]), *script[1:]],
                                capture_output=True, text=True, cwd=HERE)
        with open(os.path.join(OUT, name.replace(" ", "_") + ".txt"), "w") as file:
            file.write(result.stdout + result.stderr)
        if failure_line is None:
            passed, note = result.returncode == 0, f"exit {result.returncode}"
        else:
            # A twin passes when it fails, and on the line it was made to fail on.
            caught = result.returncode == 1 and failure_line in result.stdout
            passed, note = caught, ("failed as it must" if caught else f"exit {result.returncode}, "
                                    f"{'line found' if failure_line in result.stdout else 'line missing'}")
        results[name] = (passed, time.monotonic() - begun, note)

    print("host-e2e summary")
    for name, (passed, seconds, note) in results.items():
        print(f"  {'pass' if passed else 'FAIL'}  {name:22s} {seconds:7.0f} s  {note}")
    failed = [name for name, (passed, _, _) in results.items() if not passed]
    print(f"host-e2e: {len(results) - len(failed)} of {len(results)} pass, {time.monotonic() - started:.0f} s wall"
          + (f", failed: {' '.join(failed)}" if failed else ""))
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
