#!/usr/bin/env python3
"""Starts the pod simulation with the socket transport and talks to it."""

import argparse
import os
import socket
import subprocess
import sys
import tempfile
import time

# Never reached in a test; the simulation ends on finish or when the data connection closes.
TIMEOUT_US = 1.0e9


class SimulationError(Exception):
    pass


class Status:
    def __init__(self, reply):
        words = reply.split()
        if len(words) != 4 or words[0] not in ("ok", "timeout"):
            raise SimulationError(f"unparsed status reply: {reply!r}")
        self.reached = words[0] == "ok"
        self.time_ns = float(words[1])
        self.cycle = int(words[2], 16)
        self.state = words[3]

    def __str__(self):
        return f"{self.time_ns:.3f} ns, cycle {self.cycle:010x}, {self.state}"


class Simulation:
    def __init__(self, binary, plusargs=(), log_path=None, idle="run", start_limit_s=120.0):
        self.folder = tempfile.mkdtemp(prefix="pod_sim_")
        port_file = os.path.join(self.folder, "ports")
        log_path = log_path or os.path.join(self.folder, "simulation.log")
        self.log_path = log_path
        self.log = open(log_path, "w")
        command = [binary, "+pod_socket=0", "+pod_control=0", f"+pod_socket_file={port_file}",
                   f"+pod_idle={idle}", f"+timeout_us={TIMEOUT_US:.0f}", *plusargs]
        self.process = subprocess.Popen(command, stdout=self.log, stderr=subprocess.STDOUT)

        ports = {}
        deadline = time.monotonic() + start_limit_s
        while not os.path.exists(port_file):
            if self.process.poll() is not None:
                raise SimulationError(f"simulation ended with {self.process.returncode} before it listened "
                                      f"(log {log_path})")
            if time.monotonic() > deadline:
                self.kill()
                raise SimulationError(f"no port file after {start_limit_s:.0f} s")
            time.sleep(0.05)
        with open(port_file) as file:
            for line in file:
                name, value = line.split()
                ports[name] = int(value)
        if set(ports) != {"pod_socket", "pod_control"}:
            self.kill()
            raise SimulationError(f"unparsed port file: {ports}")

        # control first, so no simulated time passes before it is there
        self.control = socket.create_connection(("127.0.0.1", ports["pod_control"]))
        self.control_file = self.control.makefile("r", encoding="ascii", newline="\n")
        self.data = socket.create_connection(("127.0.0.1", ports["pod_socket"]))
        self.data.setsockopt(socket.IPPROTO_TCP, socket.TCP_NODELAY, 1)

    def command(self, line):
        self.control.sendall((line + "\n").encode("ascii"))
        reply = self.control_file.readline()
        if not reply:
            raise SimulationError(f"control connection closed after {line!r}")
        reply = reply.rstrip("\n")
        if reply.startswith("error"):
            raise SimulationError(f"{line}: {reply}")
        return reply

    def status(self, line="time"):
        return Status(self.command(line))

    def send(self, payload):
        self.data.sendall(bytes(payload))

    # Waits for count bytes, with the limit in simulated time. The wall limit only
    # guards against a simulation that no longer runs.
    def receive(self, count, limit_ns, wall_limit_s=3600.0):
        received = bytearray()
        start = self.status().time_ns
        wall_deadline = time.monotonic() + wall_limit_s
        self.data.settimeout(0.5)
        while len(received) < count:
            try:
                chunk = self.data.recv(count - len(received))
            except socket.timeout:
                now = self.status().time_ns
                if now - start > limit_ns:
                    raise TimeoutError(f"{len(received)} of {count} bytes in {now - start:.0f} ns")
                if time.monotonic() > wall_deadline:
                    raise TimeoutError(f"{len(received)} of {count} bytes in {wall_limit_s:.0f} s of wall time")
                continue
            if not chunk:
                raise SimulationError("data connection closed by the simulation")
            received += chunk
        return bytes(received)

    def finish(self, wall_limit_s=600.0):
        try:
            self.command("finish")
        finally:
            self.data.close()
            self.control.close()
        code = self.process.wait(timeout=wall_limit_s)
        self.log.close()
        return code

    def kill(self):
        if self.process.poll() is None:
            self.process.kill()
            self.process.wait()
        self.log.close()


# host packet protocol
def read_register(simulation, address, limit_ns=400000.0):
    simulation.send([0x02, address & 0xFF, address >> 8])
    reply = simulation.receive(5, limit_ns)
    if reply[0] != 0x82:
        raise SimulationError(f"read {address:04x}: response opcode {reply[0]:02x}")
    return int.from_bytes(reply[1:], "little")


def write_register(simulation, address, value, limit_ns=400000.0):
    simulation.send([0x01, address & 0xFF, address >> 8, *value.to_bytes(4, "little")])
    reply = simulation.receive(1, limit_ns)
    if reply[0] != 0x81:
        raise SimulationError(f"write {address:04x}: response opcode {reply[0]:02x}")


def block_read(simulation, space, start, count, limit_ns=100.0e6):
    simulation.send([0x03, space, *start.to_bytes(4, "little"), *(count & 0xFFFF).to_bytes(2, "little")])
    words = count or 65536
    reply = simulation.receive(1 + 4 * words, limit_ns)
    if reply[0] != 0x83:
        raise SimulationError(f"block read of space {space}: response opcode {reply[0]:02x}")
    return [int.from_bytes(reply[1 + 4 * i:5 + 4 * i], "little") for i in range(words)]


def main():
    parser = argparse.ArgumentParser(description="start the pod simulation and print its ports")
    parser.add_argument("binary")
    parser.add_argument("plusargs", nargs="*")
    arguments = parser.parse_args()
    simulation = Simulation(arguments.binary, arguments.plusargs)
    print(f"simulation log {simulation.log_path}, {simulation.status()}")
    print(f"ID {read_register(simulation, 0x0000):08x}")
    print(f"finish: exit {simulation.finish()}")


if __name__ == "__main__":
    sys.exit(main())
