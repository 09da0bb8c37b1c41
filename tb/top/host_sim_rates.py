#!/usr/bin/env python3
"""Simulation speed of the socket transport and block read rates at the FT232H pins."""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from host_sim import Simulation, SimulationError, block_read, read_register, write_register  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

STATUS = 0x0003
CAPTURE_STATUS = 0x0030
TRACE_STATUS = 0x0033
TRACE_STORED = 0x0034
HISTORY_STATUS = 0x0190


def poll(simulation, address, mask, want, limit_ns):
    start = simulation.status().time_ns
    while True:
        value = read_register(simulation, address)
        if value & mask == want:
            return value
        now = simulation.status("run 2000").time_ns
        if now - start > limit_ns:
            raise SimulationError(f"register {address:04x} reads {value:08x} after {limit_ns:.0f} ns")


# Simulated time per wall second over a wall interval, with the host silent.
def idle_speed(simulation, seconds):
    first, wall = simulation.status(), time.monotonic()
    time.sleep(seconds)
    last, elapsed = simulation.status(), time.monotonic() - wall
    return (last.time_ns - first.time_ns) / elapsed, last.time_ns - first.time_ns, elapsed


# One block read, timed at the pins: from the last command byte the pod took to the
# last response byte it wrote.
def pin_rate(simulation, space, start, count):
    words = block_read(simulation, space, start, count)
    fields = simulation.command("usb").split()
    taken_ns, written_ns = float(fields[3]), float(fields[4])
    return len(words), written_ns - taken_ns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--scenario", default=os.path.join(ROOT, "tests", "cases", "traffic", "acceptance"))
    parser.add_argument("--idle-seconds", type=float, default=20.0)
    parser.add_argument("--log")
    arguments = parser.parse_args()

    simulation = Simulation(arguments.binary, log_path=arguments.log)
    try:
        wall = time.monotonic()
        identity = read_register(simulation, 0x0000)
        print(f"ID {identity:08x} at {simulation.status()}, {time.monotonic() - wall:.1f} s wall")
        poll(simulation, STATUS, 0x0030_0F00, 0x0030_0F00, 400000.0)
        poll(simulation, TRACE_STATUS, 0x1, 0x1, 400000.0)
        print(f"PLLs, links and SDRAM ready at {simulation.status()}")

        rate, simulated, elapsed = idle_speed(simulation, arguments.idle_seconds)
        print(f"idle, running: {simulated:.0f} ns in {elapsed:.1f} s, {rate:.0f} ns per wall second")
        simulation.command("idle wait")
        rate, simulated, elapsed = idle_speed(simulation, arguments.idle_seconds / 4)
        print(f"idle, waiting: {simulated:.0f} ns in {elapsed:.1f} s, {rate:.1f} ns per wall second")
        simulation.command("idle run")

        # settings of the scenario's first cycle, written as the scripted host does
        reply = simulation.command(f"scenario {arguments.scenario}").split()
        first = int(reply[1], 16)
        settings = 0
        with open(os.path.join(arguments.scenario, "settings.txt")) as file:
            for line in file:
                fields = line.split()
                if len(fields) != 3 or fields[0].startswith("//") or int(fields[0], 16) != first:
                    continue
                write_register(simulation, int(fields[1], 16), int(fields[2], 16))
                settings += 1
        print(f"{settings} settings written, at {simulation.status()}")

        started, wall = simulation.status("start 100"), time.monotonic()
        stopped = simulation.status("wait stopped 5000000")
        elapsed = time.monotonic() - wall
        if not stopped.reached:
            raise SimulationError(f"no stop: {stopped}")
        simulated = stopped.time_ns - started.time_ns
        cycles = stopped.cycle - started.cycle
        print(f"traffic: {cycles} prototype cycles, {simulated:.0f} ns in {elapsed:.1f} s, "
              f"{simulated / elapsed:.0f} ns per wall second, stop at {stopped}")

        poll(simulation, CAPTURE_STATUS, 0x3, 0x2, 400000.0)
        poll(simulation, TRACE_STATUS, 0x4, 0x4, 400000.0)
        poll(simulation, HISTORY_STATUS, 0x0002_0000, 0x0002_0000, 400000.0)
        stored = read_register(simulation, TRACE_STORED)
        print(f"capture frozen, {stored} trace records, at {simulation.status()}")

        blocks = (("breakpoint log", 0, 1024), ("history of port 0", 1, 10240),
                  ("histograms of port 0", 5, 1024), ("trace", 9, min(4 * stored, 65536)))
        for name, space, count in blocks:
            wall = time.monotonic()
            before = simulation.status()
            words, pins_ns = pin_rate(simulation, space, 0, count)
            after = simulation.status()
            print(f"{name}: {words} words, {pins_ns:.0f} ns at the pins, {words / pins_ns * 1e3:.3f} M words/s; "
                  f"{after.time_ns - before.time_ns:.0f} ns simulated, {time.monotonic() - wall:.1f} s wall")
    except (SimulationError, TimeoutError) as error:
        print(f"FAIL: {error}")
        simulation.kill()
        return 1

    code = simulation.finish()
    print(f"simulation exit {code}")
    return 1 if code else 0


if __name__ == "__main__":
    sys.exit(main())
