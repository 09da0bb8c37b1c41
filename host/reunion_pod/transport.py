"""Byte transports to the pod: the FT232H and the testbench's socket bridge."""

import os
import select
import socket
import time
from dataclasses import dataclass

from .errors import ResyncError, TransportError, UsageError

DEFAULT_URL = "ftdi://ftdi:232h/1"


@dataclass(frozen=True)
class Timeouts:
    response: float
    drain_quiet: float
    drain_limit: float
    nop_answer: float
    poll_interval: float
    holdoff: float
    settle: float
    freeze: float
    capture: float
    flash_erase: float
    flash_program: float
    connect: float
    resync_attempts: int = 16


# The hardware figures have not been tried on a board. The testbench carries 11 to 16 us
# of pod time a wall second, so each simulation figure is the pod time its wait can
# take, over a floor of 2 us a wall second: the flash model's 450 us sector erase and a
# 4,096-cycle settle window at 1 MHz (4.1 ms) would otherwise time out on a loaded machine.
HARDWARE_TIMEOUTS = Timeouts(
    response=1, drain_quiet=0.05, drain_limit=10, nop_answer=0.2, poll_interval=0.01,
    holdoff=1, settle=30, freeze=1, capture=600, flash_erase=1, flash_program=0.05,
    connect=5)

SIMULATION_TIMEOUTS = Timeouts(
    response=60, drain_quiet=2, drain_limit=600, nop_answer=10, poll_interval=0.2,
    holdoff=60, settle=3600, freeze=60, capture=3600, flash_erase=600, flash_program=10,
    connect=10)


class Transport:
    name = "transport"
    defaults = HARDWARE_TIMEOUTS

    def __init__(self):
        self.write_timeout = self.defaults.response

    def write(self, data):
        raise NotImplementedError

    def read(self, count, timeout):
        raise NotImplementedError

    def drain(self, quiet_time, limit):
        start = time.monotonic()
        discarded = 0
        while True:
            chunk = self.read(65536, quiet_time)
            if not chunk:
                return discarded
            discarded += len(chunk)
            if time.monotonic() - start > limit:
                raise ResyncError(0, chunk[-16:], f"{self.name}: bytes still arriving "
                                  f"{limit:g} s into a drain, {discarded} discarded")

    def close(self):
        pass

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.close()
        return False


class SimulationTransport(Transport):
    defaults = SIMULATION_TIMEOUTS

    def __init__(self, host, port):
        super().__init__()
        self.name = f"sim {host}:{port}"
        self.buffer = bytearray()
        self.ended = False
        try:
            self.sock = socket.create_connection((host, port), timeout=self.defaults.connect)
            self.sock.setsockopt(socket.IPPROTO_TCP, socket.TCP_NODELAY, 1)
            self.sock.setblocking(False)
        except OSError as error:
            raise TransportError(self.name, f"cannot connect: {error}") from None

    def write(self, data):
        if self.sock is None:
            raise TransportError(self.name, "connection closed")
        view = memoryview(bytes(data))
        deadline = time.monotonic() + self.write_timeout
        while view:
            # Keep taking the pod's answers while we wait, so a long write cannot
            # stall the bridge's transmit side against our own receive buffer.
            remaining = deadline - time.monotonic()
            if remaining <= 0:
                raise TransportError(self.name, f"write blocked for {self.write_timeout:g} s")
            readable, writable, _ = select.select([self.sock], [self.sock], [], remaining)
            if readable:
                self._receive()
            if writable:
                try:
                    sent = self.sock.send(view)
                except BlockingIOError:
                    continue
                except OSError as error:
                    raise TransportError(self.name, f"connection lost: {error}") from None
                view = view[sent:]

    def _receive(self):
        try:
            chunk = self.sock.recv(65536)
        except BlockingIOError:
            return
        except OSError as error:
            raise TransportError(self.name, f"connection lost: {error}") from None
        if not chunk:
            self.ended = True
        self.buffer += chunk

    def read(self, count, timeout):
        if self.sock is None:
            raise TransportError(self.name, "connection closed")
        deadline = time.monotonic() + timeout
        while len(self.buffer) < count and not self.ended:
            remaining = deadline - time.monotonic()
            readable, _, _ = select.select([self.sock], [], [], max(remaining, 0))
            if readable:
                self._receive()
            elif remaining <= 0:
                break
        if self.ended and len(self.buffer) < count:
            raise TransportError(self.name, "the testbench closed the connection")
        data = bytes(self.buffer[:count])
        del self.buffer[:count]
        return data

    def close(self):
        if self.sock is not None:
            self.sock.close()
            self.sock = None


class HardwareTransport(Transport):
    defaults = HARDWARE_TIMEOUTS

    def __init__(self, url=DEFAULT_URL):
        super().__init__()
        self.name = url
        self.ftdi = None
        try:
            from pyftdi.ftdi import Ftdi
        except ImportError:
            raise TransportError(url, "pyftdi is not installed (pip install './host[hardware]')") from None
        self.Ftdi = Ftdi
        ftdi = Ftdi()
        try:
            ftdi.open_from_url(url)
            ftdi.reset()
            ftdi.set_latency_timer(1)
            ftdi.set_bitmode(0xFF, Ftdi.BitMode.SYNCFF)
            ftdi.purge_buffers()
        except Exception as error:
            try:
                ftdi.close()
            except Exception:
                pass
            raise TransportError(url, f"cannot open the FT232H: {error}") from None
        self.ftdi = ftdi

    def write(self, data):
        if self.ftdi is None:
            raise TransportError(self.name, "device closed")
        view = memoryview(bytes(data))
        deadline = time.monotonic() + self.write_timeout
        try:
            while view:
                sent = self.ftdi.write_data(view)
                view = view[sent:]
                if view and time.monotonic() > deadline:
                    raise TransportError(self.name, f"write blocked for {self.write_timeout:g} s")
        except TransportError:
            raise
        except Exception as error:
            raise TransportError(self.name, f"USB error: {error}") from None

    def read(self, count, timeout):
        if self.ftdi is None:
            raise TransportError(self.name, "device closed")
        data = bytearray()
        deadline = time.monotonic() + timeout
        try:
            while len(data) < count:
                data += self.ftdi.read_data_bytes(count - len(data), attempt=1)
                if len(data) >= count or time.monotonic() >= deadline:
                    break
        except Exception as error:
            raise TransportError(self.name, f"USB error: {error}") from None
        return bytes(data)

    def drain(self, quiet_time, limit):
        try:
            self.ftdi.purge_buffers()
        except Exception as error:
            raise TransportError(self.name, f"USB error: {error}") from None
        return super().drain(quiet_time, limit)

    def close(self):
        if self.ftdi is not None:
            ftdi, self.ftdi = self.ftdi, None
            try:
                ftdi.set_bitmode(0, self.Ftdi.BitMode.RESET)
            finally:
                ftdi.close()


def parse_endpoint(text, source):
    host, separator, port = text.rpartition(":")
    if not separator or not host or not port.isdigit() or not 0 < int(port) < 65536:
        raise UsageError(f"{source} needs HOST:PORT, got {text!r}")
    return host, int(port)


def open_transport(sim=None, url=None, environment=None):
    if sim is not None and url is not None:
        raise UsageError("--sim and --url cannot be given together")
    if sim is not None:
        return SimulationTransport(*parse_endpoint(sim, "--sim"))
    if url is not None:
        return HardwareTransport(url)
    environment = os.environ if environment is None else environment
    if environment.get("POD_SIM"):
        return SimulationTransport(*parse_endpoint(environment["POD_SIM"], "POD_SIM"))
    return HardwareTransport(DEFAULT_URL)
