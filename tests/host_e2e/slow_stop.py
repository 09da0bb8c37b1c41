#!/usr/bin/env python3
"""POST_COUNT beyond the stop at a 1 MHz prototype clock, and pod wait's time-out and state exits."""

import argparse
import json
import os
import sys

import e2e
from expect import Expected

SETTINGS = os.path.join(e2e.HOST_CASES, "acceptance", "slow_stop.toml")
POST_COUNT = 100
PERIOD_NS = 1000
WAIT_TIMEOUT_S = 20


def check(run, outputs, wrong=False):
    first_break = outputs["first_break"]
    last_run = outputs["stopped_cycle"] - 1
    want_end = first_break + POST_COUNT if wrong else min(first_break + POST_COUNT, last_run)
    run.check(last_run < first_break + POST_COUNT,
              f"prototype stopped at {last_run:x}, short of c + P = {first_break + POST_COUNT:x}")
    run.compare("pod wait capture record", outputs["wait"],
                [{"record": "capture", "breakpoint_cycle": first_break, "post_count": POST_COUNT,
                  "capture_end": want_end,
                  "ended_by": "post_count" if want_end == first_break + POST_COUNT else "prototype_stop"}])
    run.check(outputs["idle_exit"] == 9, f"pod wait with nothing armed exits with {outputs['idle_exit']}, "
              "expected 9")
    run.check(outputs["timeout_exit"] == 6, f"pod wait on a held prototype exits with {outputs['timeout_exit']}, "
              "expected 6")
    run.check(outputs["timeout_stdout"] == "", "pod wait wrote no capture record on its time-out")
    stop = outputs["trace_stop"]
    run.check(stop["exit"] == 0 and stop["last"] == {"record": "stop", "at_capture_end": False, "capture_end": None},
              f"pod read trace --stop on a running trace: exit {stop['exit']}, last record {stop['last']}")


def body(run, arguments):
    outputs = {}
    expected = Expected(e2e.ACCEPTANCE)
    outputs["first_break"] = expected.breaks[0]

    e2e.wait_ready(run)
    run.pod("load", "--no-flush", SETTINGS, name="load")
    run.pod("arm")
    run.control(f"scenario {e2e.ACCEPTANCE}")
    run.control("start 100")
    print(f"  started at 10 MHz, {run.status(f'period {PERIOD_NS}')}")

    outputs["wait"] = run.records("wait", "--format", "jsonl")
    stopped = run.wait_state("stopped", 100000.0)
    outputs["stopped_cycle"] = stopped.cycle
    print(f"  stopped at {stopped}")

    # a breakpoint disarms, so after the release nothing can end a capture
    run.control(f"hold {stopped.cycle + 2:x}")
    run.pod("release")
    run.wait_state("held", 100000.0)
    outputs["idle_exit"] = run.pod("wait", "--timeout", "5", expect=None, name="wait_idle").returncode

    run.pod("arm", name="arm_again")
    result = run.pod("wait", "--timeout", str(WAIT_TIMEOUT_S), expect=None, name="wait_timeout")
    outputs["timeout_exit"] = result.returncode
    outputs["timeout_stdout"] = result.stdout
    print(f"  time-out message: {result.stderr.strip()}")

    # a host trace stop while the capture runs
    result = run.pod("read", "trace", "--stop", expect=None)
    lines = [line for line in result.stdout.splitlines() if line.startswith("{")]
    outputs["trace_stop"] = {"exit": result.returncode, "records": len(lines),
                             "last": json.loads(lines[-1]) if lines else None, "stderr": result.stderr.strip()}
    print(f"  pod read trace --stop: exit {result.returncode}, {len(lines)} records, {result.stderr.strip()}")

    with open(os.path.join(run.out_dir, "outputs.json"), "w") as file:
        json.dump(outputs, file)
    check(run, outputs)


def recheck(arguments):
    with open(os.path.join(arguments.recheck, "outputs.json")) as file:
        outputs = json.load(file)
    print("capture end expected at c + P, whatever the stop")

    class Checks(e2e.Run):
        def __init__(self):
            self.failures, self.passes = [], 0

    checks = Checks()
    check(checks, outputs, wrong=True)
    print(f"slow_stop recheck: {checks.passes} passed, {len(checks.failures)} failed")
    for failure in checks.failures:
        print(f"FAIL: {failure}")
    return 1 if checks.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    e2e.add_common(parser)
    parser.add_argument("--recheck", metavar="DIR", help="check the outputs kept in DIR against c + P")
    arguments = parser.parse_args()
    if arguments.recheck:
        return recheck(arguments)
    return e2e.run_main("slow_stop", body, arguments)


if __name__ == "__main__":
    sys.exit(main())
