"""Host packet protocol: commands, batches, response checks and resynchronization."""

import struct
import time
from collections import deque
from dataclasses import dataclass, replace

from . import registers
from .errors import (BadOpcode, PodIdentityError, ProtocolError, ResponseTimeout,
                     ResyncError, WaitTimeout)

WRITE_REGISTER = 0x01
READ_REGISTER = 0x02
BLOCK_READ = 0x03
NO_OPERATION = 0x04
ANSWER = 0x80
UNKNOWN_OPCODE = 0xFF

BLOCK_PIECE = 65536
BATCH_WINDOW = 512

_NAMES = {
    WRITE_REGISTER: "write_register",
    READ_REGISTER: "read_register",
    BLOCK_READ: "block_read",
    NO_OPERATION: "no_operation",
}

_ANSWER_LENGTH = {WRITE_REGISTER: 1, READ_REGISTER: 5, NO_OPERATION: 1}


@dataclass(frozen=True)
class Command:
    opcode: int
    name: str
    operands: tuple
    register: str = None

    def __str__(self):
        shown = ", ".join(f"0x{operand:x}" for operand in self.operands)
        text = f"{self.name}({shown})"
        if self.register:
            text += f" [{self.register}]"
        return text


def _command(opcode, *operands):
    register = None
    if opcode in (WRITE_REGISTER, READ_REGISTER):
        register = registers.describe(operands[0])
    return Command(opcode, _NAMES[opcode], operands, register)


def _check_address(address):
    if not 0 <= address <= 0xFFFF:
        raise ValueError(f"register address {address} outside 0 to 0xffff")


def _check_value(value):
    if not 0 <= value < 2**32:
        raise ValueError(f"register value {value} outside 0 to 2**32 - 1")


class Reply:
    def __init__(self, command):
        self.command = command
        self.value = None

    def __repr__(self):
        return f"Reply({self.command}, {self.value})"


class Pod:
    def __init__(self, transport, timeout=None):
        self.transport = transport
        self.timeouts = transport.defaults
        if timeout is not None:
            self.timeouts = replace(self.timeouts, response=timeout)
            transport.write_timeout = timeout
        self.out_of_step = False
        self.last_resync_operations = 0

    # single commands
    def write_register(self, address, value):
        _check_address(address)
        _check_value(value)
        command = _command(WRITE_REGISTER, address, value)
        self._prepare()
        self._send(struct.pack("<BHI", WRITE_REGISTER, address, value))
        self._answer(command, 1)

    def read_register(self, address):
        _check_address(address)
        command = _command(READ_REGISTER, address)
        self._prepare()
        self._send(struct.pack("<BH", READ_REGISTER, address))
        answer = self._answer(command, 5)
        return struct.unpack_from("<I", answer, 1)[0]

    def no_operation(self):
        command = _command(NO_OPERATION)
        self._prepare()
        self._send(bytes([NO_OPERATION]))
        self._answer(command, 1)

    def block_read(self, space, start, count):
        if not 0 <= space <= 255:
            raise ValueError(f"block space {space} outside 0 to 255")
        if start < 0 or count < 0 or start + count > 2**32:
            raise ValueError(f"block of {count} words from {start} is outside the 32-bit word range")
        words = []
        piece = 0
        while len(words) < count:
            size = min(BLOCK_PIECE, count - len(words))
            first = start + len(words)
            command = _command(BLOCK_READ, space, first, size)
            self._prepare()
            self._send(struct.pack("<BBIH", BLOCK_READ, space, first, size % BLOCK_PIECE))
            answer = self._answer(command, 1 + 4 * size, piece)
            words.extend(struct.unpack_from(f"<{size}I", answer, 1))
            piece += 1
        return words

    def batch(self, window=BATCH_WINDOW):
        return Batch(self, window)

    # identity
    def check_identity(self, check_version=True):
        identity = self.read_register(registers.address("ID"))
        version = self.read_register(registers.address("VERSION"))
        major = registers.register("VERSION").get(version, "major")
        if identity != registers.ID_VALUE or (check_version and major != registers.VERSION_MAJOR):
            raise PodIdentityError(identity, version)
        return identity, version

    # polled waits
    def poll(self, address, done, timeout, what):
        """Read a register until done(value) holds, reading once more after the time-out."""
        start = time.monotonic()
        while True:
            expired = time.monotonic() - start >= timeout
            value = self.read_register(address)
            if done(value):
                return value
            if expired:
                raise WaitTimeout(what, value, time.monotonic() - start)
            time.sleep(self.timeouts.poll_interval)

    # resynchronization
    def resynchronize(self):
        timeouts = self.timeouts
        transport = self.transport
        operations = 0
        drain = True
        received = b""
        for _ in range(timeouts.resync_attempts):
            if drain:
                transport.drain(timeouts.drain_quiet, timeouts.drain_limit)
            transport.write(bytes([NO_OPERATION]))
            operations += 1
            received = transport.read(1, timeouts.nop_answer)
            if not received:
                # The byte completed the operands of a command that was cut.
                drain = False
                continue
            received += self._read_until_quiet()
            if received == bytes([NO_OPERATION | ANSWER]):
                self.out_of_step = False
                self.last_resync_operations = operations
                return operations
            drain = True
        self.out_of_step = True
        raise ResyncError(timeouts.resync_attempts, received)

    def _read_until_quiet(self):
        start = time.monotonic()
        received = bytearray()
        while True:
            chunk = self.transport.read(65536, self.timeouts.drain_quiet)
            if not chunk:
                return bytes(received)
            received += chunk
            if time.monotonic() - start > self.timeouts.drain_limit:
                raise ResyncError(0, received[-16:], f"{self.transport.name}: bytes still "
                                  f"arriving {self.timeouts.drain_limit:g} s after a no-operation")

    # sending and answers
    def _prepare(self):
        if self.out_of_step:
            try:
                self.resynchronize()
            except ResyncError:
                raise
            except ProtocolError as error:
                raise ResyncError(self.timeouts.resync_attempts, error.received) from error

    def _send(self, data):
        self.transport.write(data)

    def _answer(self, command, length, piece=None):
        try:
            return self._read_answer(command, length, piece)
        except ProtocolError:
            self.out_of_step = True
            raise

    def _read_answer(self, command, length, piece=None):
        timeout = self.timeouts.response
        first = self.transport.read(1, timeout)
        if not first:
            raise ResponseTimeout(command, length, b"", piece, 0 if piece is not None else None)
        if first[0] != command.opcode | ANSWER:
            raise BadOpcode(command, first[0], first)
        answer = bytearray(first)
        while len(answer) < length:
            chunk = self.transport.read(length - len(answer), timeout)
            if not chunk:
                words = (len(answer) - 1) // 4 if piece is not None else None
                raise ResponseTimeout(command, length, answer, piece, words)
            answer += chunk
        return bytes(answer)


class Batch:
    """Pipelined register commands, answered in order, at most `window` answer bytes owed."""

    def __init__(self, pod, window):
        self.pod = pod
        self.window = window
        self.owed = deque()
        self.owed_bytes = 0
        self.pending = bytearray()
        self.failed = False

    def __enter__(self):
        self.pod._prepare()
        return self

    def __exit__(self, kind, error, trace):
        if kind is None:
            self._collect(0)
        elif self.owed:
            # answers still owed are left in the link; the next command resynchronizes
            self.pod.out_of_step = True
        return False

    def write_register(self, address, value):
        _check_address(address)
        _check_value(value)
        command = _command(WRITE_REGISTER, address, value)
        self._queue(command, struct.pack("<BHI", WRITE_REGISTER, address, value), None)

    def read_register(self, address):
        _check_address(address)
        command = _command(READ_REGISTER, address)
        reply = Reply(command)
        self._queue(command, struct.pack("<BH", READ_REGISTER, address), reply)
        return reply

    def no_operation(self):
        command = _command(NO_OPERATION)
        self._queue(command, bytes([NO_OPERATION]), None)

    def _queue(self, command, data, reply):
        length = _ANSWER_LENGTH[command.opcode]
        self._collect(self.window - length)
        self.pending += data
        self.owed.append((command, length, reply))
        self.owed_bytes += length

    def _flush(self):
        if self.pending:
            data, self.pending = bytes(self.pending), bytearray()
            self.pod._send(data)

    def _collect(self, limit):
        """Take answers, oldest first, until at most `limit` bytes are owed."""
        if self.owed_bytes <= limit:
            return
        self._flush()
        while self.owed_bytes > limit:
            command, length, reply = self.owed.popleft()
            self.owed_bytes -= length
            try:
                answer = self.pod._answer(command, length)
            except ProtocolError:
                self.owed.clear()
                self.owed_bytes = 0
                raise
            if reply is not None:
                reply.value = struct.unpack_from("<I", answer, 1)[0]
