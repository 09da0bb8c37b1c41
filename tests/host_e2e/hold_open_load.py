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
# held after its first beat. Its ID 2 write of 101c, also in range 17, is open too (B at 1050).
HOLD = 0x103B
BREAK = {"record": "log", "type": "breakpoint", "port": "p2", "cycle": 0x1045, "condition": 0,
         "direction": "write", "id": 8, "addr": "0x82000a3530", "latency": 11, "sources": []}
AFTER = 0x1100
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
    hits_before = port_status(before, PORT)["hits"]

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
        print(f"  flush written after {time.monotonic() - started:.0f} s, at {run.status(f'hold {AFTER:x}')}")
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

    status = run.records("status", "--format", "jsonl", name="status_after")
    log = run.records("read", "log")
    breakpoints = [{key: entry[key] for key in BREAK} for entry in log if entry["type"] == "breakpoint"]
    flushes = [entry for entry in log if entry["type"] == "host_flush"]
    hits = port_status(status, PORT)["hits"] - hits_before
    untracked = port_status(status, PORT)["untracked"] - port_status(before, PORT)["untracked"]
    print(f"  port {PORT}: {hits} hits and {untracked} untracked completions since the hold, "
          f"{len(flushes)} host flushes, {len(breakpoints)} breakpoints")
    with open(os.path.join(run.out_dir, "outputs.json"), "w") as file:
        json.dump({"status_before": before, "status_after": status, "log": log}, file)

    if flush:
        run.check(len(flushes) == 1 and flushes[0]["port"] == f"p{PORT}",
                  f"one host flush of p{PORT} in the log: {flushes}")
        run.check(breakpoints == [], f"no breakpoint after the flushed load: {breakpoints}")
        run.check(hits == 0, f"no hit on p{PORT} after the flush ({hits})")
        run.check(untracked == 2, f"both open writes complete untracked ({untracked})")
    else:
        run.check(flushes == [], "no host flush in the log")
        run.check(breakpoints == [BREAK], f"the old beat result fires: {breakpoints}")
        run.check(hits == 2, f"both open writes fire on their old beat results ({hits} hits)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    e2e.add_common(parser)
    parser.add_argument("--mode", choices=("flush", "no-flush"), required=True)
    arguments = parser.parse_args()
    return e2e.run_main(f"hold_open_{arguments.mode.replace('-', '_')}", body, arguments)


if __name__ == "__main__":
    sys.exit(main())
