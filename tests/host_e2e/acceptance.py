#!/usr/bin/env python3
"""The acceptance traffic driven by the pod command line, every output against the model."""

import argparse
import json
import os
import sys

import e2e
from expect import Expected

SETTINGS = os.path.join(e2e.HOST_CASES, "acceptance")
SHIFTS = [0, 1, 2, 3]
# the capture is read with the prototype held at c + 5 of the first breakpoint, so its
# end does not depend on how soon the stop came
HOLD_AFTER_BREAK = 5


FLUSH_TYPES = ("link_loss", "resume", "hits_resumed", "tracking_overflow", "host_flush")


def compare_log(run, what, read, expected):
    """Entries of different writers interleave in any order, so the log is compared as a
    set, then in order for the breakpoints and for each port's flush entries."""
    def unplaced(records):
        return sorted(json.dumps({key: value for key, value in record.items() if key not in ("index", "position")},
                                 sort_keys=True) for record in records)

    got, want = unplaced(read), unplaced(expected)
    missing = [entry for entry in want if entry not in got]
    extra = [entry for entry in got if entry not in want]
    for entry in missing[:6]:
        print(f"  {what}: missing {entry}")
    for entry in extra[:6]:
        print(f"  {what}: extra   {entry}")
    run.check(got == want, f"{what}: entries as a set, {len(read)} read, {len(expected)} expected, "
              f"{len(missing)} missing, {len(extra)} extra")

    first = expected[0]["index"] if expected else 0
    places = [(record["index"], record["position"]) for record in read]
    run.check(places == [(first + k, (first + k) % 256) for k in range(len(read))],
              f"{what}: indices run from {first} with their positions")

    def ordered(records, keep):
        return [{key: value for key, value in record.items() if key not in ("index", "position")}
                for record in records if keep(record)]

    run.compare(f"{what}: breakpoints in order", ordered(read, lambda r: r["type"] == "breakpoint"),
                ordered(expected, lambda r: r["type"] == "breakpoint"))
    for port in range(4):
        def keep(record, name=f"p{port}"):
            return record["port"] == name and record["type"] in FLUSH_TYPES
        run.compare(f"{what}: port {port} flush entries in order", ordered(read, keep), ordered(expected, keep))


def check_capture(run, expected, outputs):
    first_break = expected.breaks[0]
    capture = outputs["wait"]
    run.compare("pod wait capture record", capture,
                [{"record": "capture", "breakpoint_cycle": first_break, "post_count": 4,
                  "capture_end": expected.capture_end, "ended_by": "post_count"}])

    log = outputs["log_first"]
    count = len(log)
    run.check(count > 0 and any(record["type"] == "breakpoint" for record in log),
              f"log at the first capture holds the first breakpoint ({count} entries)")
    compare_log(run, "log at the first capture", log, expected.log_records(count))

    history = outputs["history"]
    for port in range(4):
        read = [record for record in history if record["port"] == f"p{port}"]
        run.compare(f"port {port} history entry", read, expected.history_records(port))

    trace = outputs["trace"]
    body = [record for record in trace if record["record"] not in ("start", "stop")]
    run.compare("trace start and stop records", [trace[0], trace[-1]] if trace else [],
                [{"record": "start", "stored": len(expected.trace), "wrapped": False},
                 {"record": "stop", "at_capture_end": True, "capture_end": expected.capture_end}])
    run.compare("trace record", body, expected.trace_records())


def check_end(run, expected, outputs):
    compare_log(run, "log at the end", outputs["log_end"], expected.log_records())
    run.compare("latency and histogram record", outputs["latency"], expected.latency_records(SHIFTS))
    status = outputs["status_end"]
    globals_read = {"LOG_COUNT": status[0]["log_count"], "BREAK_COUNT": status[0]["break_count"]}
    run.compare("LOG_COUNT and BREAK_COUNT", [globals_read],
                [{name: expected.globals[name] for name in ("LOG_COUNT", "BREAK_COUNT")}])
    for port in range(4):
        read = status[1 + port]
        for name in ("records", "losses", "overflows", "untracked", "anomalies", "hits"):
            want = expected.counts.get((port, name.upper()))
            if (port, name.upper()) in expected.inexact:
                print(f"  port {port} {name} {read[name]}, model {want}, not compared: the model marks it inexact")
                continue
            run.check(read[name] == want, f"port {port} {name} {read[name]}, model {want}")


def wrong_expectation(expected):
    """Moves the first breakpoint one cycle later in the model's log."""
    for index, entry in enumerate(expected.log):
        if entry & 0xF == 1:
            expected.log[index] = entry + (1 << 18)
            return index
    raise ValueError("no breakpoint in the model's log")


def traffic(run, arguments):
    outputs = {}
    expected = Expected(e2e.ACCEPTANCE)

    e2e.wait_ready(run)
    run.pod("load", "--no-flush", os.path.join(SETTINGS, "settings_1000.toml"), name="load_1000")
    run.pod("arm", name="arm_1000")

    reply = run.control(f"scenario {e2e.ACCEPTANCE}").split()
    last_cycle = int(reply[2], 16)
    hold = expected.breaks[0] + HOLD_AFTER_BREAK
    run.control(f"hold {hold:x}")
    print(f"  started at {run.status('start 100')}, held at {hold:x} for the first capture")

    outputs["wait"] = run.records("wait", "--format", "jsonl")
    run.wait_state("stopped", 200000.0)
    outputs["log_first"] = run.records("read", "log", name="log_first")
    outputs["history"] = run.records("read", "history")
    outputs["trace"] = run.records("read", "trace")

    # the rest of the scenario, its settings loaded at the cycles the scripted run writes them
    epochs = [0x15b5, 0x166b]
    run.control(f"hold {epochs[0]:x}")
    run.pod("release", name="release_1")
    stops = 1
    while True:
        status = run.status("run 5000")
        if status.state == "stopped":
            stops += 1
            print(f"  stop {stops} at {status}")
            run.pod("release", name=f"release_{stops}")
        elif status.state == "held":
            epoch = epochs.pop(0)
            ready = run.records("status", "--format", "jsonl", name=f"status_{epoch:x}")
            run.check(ready[0]["released_cycle"] >= epoch - 1,
                      f"cycle {epoch - 1:x} released before the load of {epoch:x}")
            run.pod("load", "--no-flush", os.path.join(SETTINGS, f"settings_{epoch:x}.toml"), name=f"load_{epoch:x}")
            run.pod("arm", name=f"arm_{epoch:x}")
            run.control(f"hold {epochs[0]:x}" if epochs else "resume")
        elif status.state == "done":
            break
    run.check(stops == len(expected.breaks), f"{stops} stops, model {len(expected.breaks)} breakpoints")

    status = run.records("status", "--format", "jsonl", name="status_end")
    while status[0]["released_cycle"] < last_cycle:
        run.status("run 5000")
        status = run.records("status", "--format", "jsonl", name="status_end")
    outputs["status_end"] = status
    outputs["log_end"] = run.records("read", "log", name="log_end")
    outputs["latency"] = run.records("read", "latency")

    with open(os.path.join(run.out_dir, "outputs.json"), "w") as file:
        json.dump(outputs, file)
    check_capture(run, expected, outputs)
    check_end(run, expected, outputs)


def recheck(arguments):
    """The comparisons alone, on the outputs of an earlier run, with one expectation wrong."""
    with open(os.path.join(arguments.recheck, "outputs.json")) as file:
        outputs = json.load(file)
    expected = Expected(e2e.ACCEPTANCE)
    index = wrong_expectation(expected)
    print(f"model's log entry {index} (the first breakpoint) moved one cycle later")

    class Checks(e2e.Run):
        def __init__(self):
            self.failures, self.passes = [], 0

    checks = Checks()
    check_capture(checks, expected, outputs)
    check_end(checks, expected, outputs)
    print(f"acceptance recheck: {checks.passes} passed, {len(checks.failures)} failed")
    for failure in checks.failures:
        print(f"FAIL: {failure}")
    return 1 if checks.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    e2e.add_common(parser)
    parser.add_argument("--recheck", metavar="DIR",
                        help="compare the outputs kept in DIR with the model, the first breakpoint moved")
    arguments = parser.parse_args()
    if arguments.recheck:
        return recheck(arguments)
    return e2e.run_main("acceptance", traffic, arguments)


if __name__ == "__main__":
    sys.exit(main())
