#!/usr/bin/env python3
"""Acceptance traffic through the simulation transport, breakpoint log against the model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from host_sim import Simulation, SimulationError, block_read, read_register, write_register  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

CONTROL = 0x0002
STATUS = 0x0003
TRIGGER_OUT = 0x0005
LOG_COUNT = 0x0008
BREAK_COUNT = 0x0009
RELEASED_LOW = 0x000A
RELEASED_HIGH = 0x000B
POST_COUNT = 0x0007
CAPTURE_STATUS = 0x0030
CAPTURE_END_LOW = 0x0031
CAPTURE_END_HIGH = 0x0032
TRACE_STATUS = 0x0033
RELEASE_STOP = 0x1


def poll(simulation, address, mask, want, limit_ns, step_ns=2000):
    start = simulation.status().time_ns
    while True:
        value = read_register(simulation, address)
        if value & mask == want:
            return value
        if simulation.status(f"run {step_ns}").time_ns - start > limit_ns:
            raise SimulationError(f"register {address:04x} reads {value:08x} after {limit_ns:.0f} ns")


def released(simulation):
    low = read_register(simulation, RELEASED_LOW)
    return (read_register(simulation, RELEASED_HIGH) & 0xFF) << 32 | low


def wait_released(simulation, cycle, limit_ns=100000.0):
    start = simulation.status().time_ns
    while released(simulation) < cycle:
        if simulation.status("run 1000").time_ns - start > limit_ns:
            raise SimulationError(f"cycle {cycle:010x} not released")


# The capture ends at min(c + P, s), with s the last cycle the prototype ran.
def check_capture_end(simulation, expected_log, post_count, last_run, failures):
    first_break = min((entry >> 18) & (1 << 40) - 1 for entry in expected_log if entry & 0xF == 1)
    want = min(first_break + post_count, last_run)
    poll(simulation, CAPTURE_STATUS, 0x3, 0x2, 400000.0)
    low = read_register(simulation, CAPTURE_END_LOW)
    end = (read_register(simulation, CAPTURE_END_HIGH) & 0xFF) << 32 | low
    verdict = "pass" if end == want else "FAIL"
    print(f"{verdict}: CAPTURE_END {end:010x}, expected {want:010x} (breakpoint {first_break:010x}, "
          f"POST_COUNT {post_count}, last cycle run {last_run:010x})")
    if end != want:
        failures.append(f"CAPTURE_END {end:010x}, expected {want:010x}")


def load_settings(folder):
    settings = {}
    with open(os.path.join(folder, "settings.txt")) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 3 and not fields[0].startswith("//"):
                settings.setdefault(int(fields[0], 16), []).append((int(fields[1], 16), int(fields[2], 16)))
    return settings


def load_expected(path):
    log, counts = [], {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "log":
                log.append(int(fields[2], 16))
            elif fields and fields[0] == "global":
                counts[fields[1]] = int(fields[2], 16)
    return log, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--scenario", default=os.path.join(ROOT, "tests", "cases", "traffic", "acceptance"))
    parser.add_argument("--wrong", action="store_true",
                        help="expect the first breakpoint one cycle later, which must fail")
    parser.add_argument("--idle", default="run", choices=("run", "wait"))
    parser.add_argument("--period", type=float, default=100.0, help="prototype clock period in ns")
    parser.add_argument("--post-count", type=int,
                        help="POST_COUNT in place of the scenario's; the first capture end is then checked")
    parser.add_argument("--wrong-capture", action="store_true",
                        help="expect the first capture to end at c + P whatever the stop, which must fail")
    parser.add_argument("--log")
    arguments = parser.parse_args()
    settings = load_settings(arguments.scenario)
    expected_log, expected_globals = load_expected(os.path.join(arguments.scenario, "expected.txt"))
    if arguments.wrong:
        first_break = next(i for i, entry in enumerate(expected_log) if entry & 0xF == 1)
        expected_log[first_break] += 1 << 18
        print(f"expected breakpoint {first_break} moved one cycle later")

    simulation = Simulation(arguments.binary, log_path=arguments.log, idle=arguments.idle)
    failures = []
    try:
        poll(simulation, 0x0000, 0xFFFFFFFF, 0x42504F44, 400000.0)
        poll(simulation, STATUS, 0x0030_0F00, 0x0030_0F00, 400000.0)
        reply = simulation.command(f"scenario {arguments.scenario}").split()
        first, last = int(reply[1], 16), int(reply[2], 16)
        print(f"scenario cycles {first:010x} to {last:010x}, {reply[3]} link events, {reply[5]} resume holds")

        write_register(simulation, TRIGGER_OUT, 0x0000_0307)
        for address, value in settings.get(first, []):
            if address == POST_COUNT and arguments.post_count is not None:
                value = arguments.post_count
            write_register(simulation, address, value)
        for port in range(4):
            poll(simulation, 0x0100 + 0x100 * port, 0x60, 0x20, 400000.0)
        poll(simulation, TRACE_STATUS, 0x1, 0x1, 400000.0)

        holds = sorted(cycle for cycle in settings if cycle > first)
        if holds:
            simulation.command(f"hold {holds[0]:x}")
        status = simulation.status(f"start {arguments.period}")
        print(f"started at {status}")
        stops = 0
        while status.state != "done":
            status = simulation.status("run 5000")
            if status.state == "stopped":
                stops += 1
                print(f"stop {stops} at {status}")
                if stops == 1 and arguments.post_count is not None:
                    last_run = status.cycle - 1 if not arguments.wrong_capture else 1 << 40
                    check_capture_end(simulation, expected_log, arguments.post_count, last_run, failures)
                simulation.command("run 500")
                write_register(simulation, CONTROL, RELEASE_STOP)
                poll(simulation, STATUS, 0x1, 0x0, 20000.0, 100)
            elif status.state == "held":
                cycle = holds.pop(0)
                wait_released(simulation, cycle - 1)
                for address, value in settings[cycle]:
                    write_register(simulation, address, value)
                print(f"held at {status}, {len(settings[cycle])} settings written")
                simulation.command(f"hold {holds[0]:x}" if holds else "resume")
        wait_released(simulation, last)
        print(f"done at {simulation.status()}")

        count = read_register(simulation, LOG_COUNT)
        breaks = read_register(simulation, BREAK_COUNT)
        words = block_read(simulation, 0, 0, 1024)
        kept = min(count, 256)
        pod_log = []
        for k in range(count - kept, count):
            at = 4 * (k % 256)
            pod_log.append(words[at] | words[at + 1] << 32 | words[at + 2] << 64 | words[at + 3] << 96)
        want = expected_log[-256:]
        missing = [entry for entry in want if entry not in pod_log]
        extra = [entry for entry in pod_log if entry not in want]
        for entry in missing:
            print(f"  missing  {entry:032x}")
        for entry in extra:
            print(f"  extra    {entry:032x}")
        if missing or extra or len(pod_log) != len(want):
            failures.append(f"breakpoint log: {len(missing)} missing, {len(extra)} extra, {len(pod_log)} read, "
                            f"{len(want)} expected")
        if count != expected_globals.get("LOG_COUNT"):
            failures.append(f"LOG_COUNT {count}, expected {expected_globals.get('LOG_COUNT')}")
        if breaks != expected_globals.get("BREAK_COUNT"):
            failures.append(f"BREAK_COUNT {breaks}, expected {expected_globals.get('BREAK_COUNT')}")
        print(f"LOG_COUNT {count}, BREAK_COUNT {breaks}, {stops} stops")
    except (SimulationError, TimeoutError) as error:
        print(f"FAIL: {error}")
        simulation.kill()
        return 1

    code = simulation.finish()
    if code != 0:
        failures.append(f"simulation exit {code}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("host_sim_acceptance: " + ("pass" if not failures else f"{len(failures)} failed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
