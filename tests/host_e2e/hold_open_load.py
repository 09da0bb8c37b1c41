#!/usr/bin/env python3
"""A write held open across a settings load that moves its range, with and without the flush."""

import argparse
import json
import os
import subprocess
import sys
import time

import bytelog
import e2e

FOLDER = os.path.join(e2e.HOST_CASES, "hold_open")
PORT = 2
# Port 2's write of ID 8 (AW and first beat at 103a, second beat at 103b, B at 1045) is
# held after its first beat. The ID 2 write of 101c, also in range 17 and open (B at
# 1050), was requested before hits were enabled at 1020, so it never raises a hit.
HOLD = 0x103B
BREAK = {"record": "log", "type": "breakpoint", "port": "p2", "cycle": 0x1045, "condition": 0,
         "direction": "write", "id": 8, "addr": "0x82000a3530", "latency": 11, "sources": []}
SYNC = 0x1100
AFTER = 0x1200
CONTROL = 0x0002


def port_status(records, port):
    return records[1 + port]


def flush_written(run, connection):
    """True once the bridge has handed the pod a CONTROL write with the port's flush bit."""
    if not os.path.exists(run.byte_log):
        return False
    for command in bytelog.read_log(run.byte_log, live=True):
        if (command.connection == connection and command.opcode == 0x01 and command.address == CONTROL
                and command.value >> (8 + PORT) & 1):
            return True
    return False


def body(run, arguments):
    flush = arguments.mode == "flush"
    e2e.wait_ready(run)
    run.pod("load", "--no-flush", os.path.join(FOLDER, "before.toml"), name="load_before")
    run.control(f"scenario {e2e.ACCEPTANCE}")
    run.control(f"hold {HOLD:x}")
    run.status("start 100")
    print(f"  held at {run.wait_state('held', 200000.0)}")
    before = run.records("status", "--format", "jsonl", name="status_before")

    after_file = os.path.join(FOLDER, "after.toml")
    if flush:
        # The loader waits for the flushed port to settle, which needs the prototype to run,
        # so it runs in the background and the traffic resumes once its flush is written.
        run.connections += 1
        connection = run.connections
        command = [*run.pod_command, "--sim", run.endpoint, "load", after_file]
        started = time.monotonic()
        load = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
        while not flush_written(run, connection):
            if load.poll() is not None:
                raise e2e.TestFailure(f"pod load ended with {load.returncode} before any flush: "
                                      f"{load.stderr.read().strip()}")
            if time.monotonic() - started > 1800:
                load.kill()
                raise e2e.TestFailure("no flush written in 1,800 s")
            time.sleep(1.0)
        print(f"  flush written after {time.monotonic() - started:.0f} s, at {run.status(f'hold {SYNC:x}')}")

        # Hits come back at the first record after every ID is synchronized again, and
        # the IDs are synchronized by idle frames, which dense traffic leaves little room
        # for. The prototype therefore runs in steps of 8 cycles with 50 us held between
        # them until the loader has seen the port settle.
        cycle = run.wait_state("held", 400000.0).cycle
        while load.poll() is None and cycle + 8 < AFTER:
            run.control("run 50000")
            cycle += 8
            run.control(f"hold {cycle:x}")
            run.wait_state("held", 400000.0)
        print(f"  loader done with the prototype at {cycle:x}")
        run.control(f"hold {AFTER:x}")
        stdout, stderr = load.communicate(timeout=3600)
        run.commands.append({"command": "pod load " + after_file, "connection": connection, "exit": load.returncode,
                             "wall_s": round(time.monotonic() - started, 1)})
        with open(os.path.join(run.out_dir, "load_after.out"), "w") as file:
            file.write(stdout + stderr)
        print(f"  pod load: exit {load.returncode}, {time.monotonic() - started:.0f} s wall: {stdout.strip()}")
        run.check(load.returncode == 0, f"pod load with the flush exits with {load.returncode}")
        print(f"  held at {run.wait_state('held', 400000.0)}")
    else:
        result = run.pod("load", "--no-flush", after_file, name="load_after")
        run.check(f"p{PORT}" in result.stderr, f"pod load --no-flush warns about p{PORT}: "
                  f"{result.stderr.strip()}")
        run.pod("arm")
        run.control(f"hold {AFTER:x}")
        capture = run.records("wait", "--format", "jsonl")
        run.check(capture and capture[0]["breakpoint_cycle"] == BREAK["cycle"],
                  f"pod wait: {capture}, breakpoint at {BREAK['cycle']:x}")
        run.pod("release")
        print(f"  held at {run.wait_state('held', 400000.0)}")

    status = run.records("status", "--format", "jsonl", name="status_after")
    log = run.records("read", "log")
    outputs = {"status_before": before, "status_after": status, "log": log}
    with open(os.path.join(run.out_dir, "outputs.json"), "w") as file:
        json.dump(outputs, file)
    verdict(run, outputs, flush)


def verdict(run, outputs, flush):
    before, status, log = outputs["status_before"], outputs["status_after"], outputs["log"]
    breakpoints = [{key: entry[key] for key in BREAK} for entry in log if entry["type"] == "breakpoint"]
    flushes = [entry for entry in log if entry["type"] == "host_flush"]
    hits = port_status(status, PORT)["hits"] - port_status(before, PORT)["hits"]
    untracked = port_status(status, PORT)["untracked"] - port_status(before, PORT)["untracked"]
    print(f"  port {PORT}: {hits} hits and {untracked} untracked completions since the hold, "
          f"{len(flushes)} host flushes, {len(breakpoints)} breakpoints")
    if flush:
        run.check(len(flushes) == 1 and flushes[0]["port"] == f"p{PORT}",
                  f"one host flush of p{PORT} in the log: {flushes}")
        run.check(breakpoints == [], f"no breakpoint after the flushed load: {breakpoints}")
        run.check(hits == 0, f"no hit on p{PORT} after the flush ({hits})")
        run.check(untracked > 0, f"the transactions open at the flush complete untracked ({untracked})")
    else:
        run.check(flushes == [], "no host flush in the log")
        run.check(breakpoints == [BREAK], f"the old beat result fires: {breakpoints}")
        run.check(hits == 1, f"one hit on p{PORT}, the ID 8 write's ({hits})")


def recheck(arguments):
    """The flushed load's checks on the outputs of a run without the flush, which must fail."""
    with open(os.path.join(arguments.recheck, "outputs.json")) as file:
        outputs = json.load(file)
    print("outputs of the load without the flush, checked as if it had flushed")

    class Checks(e2e.Run):
        def __init__(self):
            self.failures, self.passes = [], 0

    checks = Checks()
    verdict(checks, outputs, True)
    print(f"hold_open recheck: {checks.passes} passed, {len(checks.failures)} failed")
    for failure in checks.failures:
        print(f"FAIL: {failure}")
    return 1 if checks.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    e2e.add_common(parser)
    parser.add_argument("--mode", choices=("flush", "no-flush"))
    parser.add_argument("--recheck", metavar="DIR", help="check the no-flush outputs in DIR as a flushed load")
    arguments = parser.parse_args()
    if arguments.recheck:
        return recheck(arguments)
    if arguments.mode is None:
        parser.error("--mode is needed")
    return e2e.run_main(f"hold_open_{arguments.mode.replace('-', '_')}", body, arguments)


if __name__ == "__main__":
    sys.exit(main())
