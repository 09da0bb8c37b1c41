# Byte-level fake pod for the host software tests, written from the Interface page
import select
import socket
import struct
import threading
import time
from dataclasses import dataclass, field

try:
    from reunion_pod.transport import Transport as _TransportBase
except ImportError:
    _TransportBase = object

WORD_MASK = 0xFFFFFFFF
CYCLE_MASK = (1 << 40) - 1
ID_VALUE = 0x42504F44
VERSION_VALUE = 0x00020005
PORT_BASE = 0x0100
PORT_STRIDE = 0x0100
PORTS = 4


# Register table

@dataclass(frozen=True)
class Register:
    name: str
    scope: str
    offset: int
    access: str
    bits: int = WORD_MASK
    rtl: str | None = None
    reset: int = 0


def _global_registers():
    rows = [
        Register('ID', 'global', 0x0000, 'R', rtl='A_ID'),
        Register('VERSION', 'global', 0x0001, 'R', rtl='A_VERSION'),
        Register('CONTROL', 'global', 0x0002, 'W', 0x0F3F, rtl='A_CONTROL'),
        Register('STATUS', 'global', 0x0003, 'R', rtl='A_STATUS'),
        Register('STEPS', 'global', 0x0004, 'RW', 0x3),
        Register('TRIGGER_OUT', 'global', 0x0005, 'RW', 0xFF07),
        Register('SETTLE', 'global', 0x0006, 'RW', rtl='A_SETTLE', reset=4096),
        Register('POST_COUNT', 'global', 0x0007, 'RW'),
        Register('LOG_COUNT', 'global', 0x0008, 'R', rtl='A_LOG_COUNT'),
        Register('BREAK_COUNT', 'global', 0x0009, 'R', rtl='A_BREAK_COUNT'),
        Register('RELEASED_LOW', 'global', 0x000A, 'R', rtl='A_RELEASED_LOW'),
        Register('RELEASED_HIGH', 'global', 0x000B, 'R', 0xFF, rtl='A_RELEASED_HIGH'),
        Register('LATE_COUNT', 'global', 0x000C, 'R', rtl='A_LATE_COUNT'),
        Register('DEADLINE_COUNT', 'global', 0x000D, 'R', rtl='A_DEADLINES'),
        Register('SEQUENCER_DROPS', 'global', 0x000E, 'R', rtl='A_SEQ_DROPS'),
        Register('FLASH_CONTROL', 'global', 0x0020, 'RW', 0x7, rtl='A_FLASH_CONTROL'),
        Register('FLASH_DATA', 'global', 0x0021, 'RW', rtl='A_FLASH_DATA'),
        Register('CAPTURE_STATUS', 'global', 0x0030, 'R', 0x3, rtl='A_CAPTURE'),
        Register('CAPTURE_END_LOW', 'global', 0x0031, 'R', rtl='A_END_LOW'),
        Register('CAPTURE_END_HIGH', 'global', 0x0032, 'R', 0xFF, rtl='A_END_HIGH'),
        Register('TRACE_STATUS', 'global', 0x0033, 'R', 0x1F, rtl='A_TRACE_STATUS'),
        Register('TRACE_STORED', 'global', 0x0034, 'R', rtl='A_TRACE_STORED'),
    ]
    for step in range(4):
        base = 0x0010 + 4 * step
        rows += [
            Register(f'STEP_SOURCES_LOW[{step}]', 'global', base, 'RW'),
            Register(f'STEP_SOURCES_HIGH[{step}]', 'global', base + 1, 'RW', 0xF),
            Register(f'STEP_COUNT[{step}]', 'global', base + 2, 'RW', 0xFFFF),
            Register(f'STEP_WINDOW[{step}]', 'global', base + 3, 'RW', 0xFFFFFF),
        ]
    return rows


def _range_offset(index):
    return 0x10 + 4 * index if index < 16 else 0xA0 + 4 * (index - 16)


def _port_registers():
    rows = [Register(name, 'port', offset, 'R', bits) for offset, name, bits in [
        (0x00, 'PORT_STATUS', 0x7F), (0x01, 'RECORDS', WORD_MASK),
        (0x02, 'LOSSES', WORD_MASK), (0x03, 'OVERFLOWS', WORD_MASK),
        (0x04, 'UNTRACKED', WORD_MASK), (0x05, 'ANOMALIES', WORD_MASK),
        (0x06, 'HITS', WORD_MASK), (0x07, 'OUTSTANDING', 0x01FF01FF),
        (0x90, 'HISTORY_STATUS', 0x000307FF), (0x91, 'HISTORY_OVERFLOWS', WORD_MASK),
        (0x92, 'WRITE_LATENCY', WORD_MASK), (0x93, 'READ_LATENCY', WORD_MASK),
        (0x94, 'WRITE_SUM_LOW', WORD_MASK), (0x95, 'WRITE_SUM_HIGH', 0xFFFF),
        (0x96, 'READ_SUM_LOW', WORD_MASK), (0x97, 'READ_SUM_HIGH', 0xFFFF),
        (0x98, 'WRITE_COUNT', WORD_MASK), (0x99, 'READ_COUNT', WORD_MASK),
        (0x9A, 'HISTOGRAM_MISSES', WORD_MASK), (0x9B, 'TRACE_DROPPED', WORD_MASK),
        (0x9C, 'TRACE_OVERFLOWS', WORD_MASK)]]
    rows += [
        Register('TRACE_FILTER', 'port', 0x08, 'RW', 0xFF1F),
        Register('TRACE_ID', 'port', 0x09, 'RW', 0xFFFF),
        Register('TRACE_RANGES', 'port', 0x0A, 'RW', 0x03FFFFFF),
        Register('TRACE_BUDGET', 'port', 0x0B, 'RW', 0x7F3F),
        Register('HISTOGRAM_SHIFT', 'port', 0x0C, 'RW', 0x7),
    ]
    for index in range(18):
        offset = _range_offset(index)
        rows += [
            Register(f'RANGE_BASE_LOW[{index}]', 'port', offset, 'RW'),
            Register(f'RANGE_BASE_HIGH[{index}]', 'port', offset + 1, 'RW', 0xFF),
            Register(f'RANGE_LIMIT_LOW[{index}]', 'port', offset + 2, 'RW'),
            Register(f'RANGE_LIMIT_HIGH[{index}]', 'port', offset + 3, 'RW', 0xFF),
        ]
    for index in range(8):
        offset = 0x50 + 4 * index
        rows += [
            Register(f'MASK_LOW[{index}]', 'port', offset, 'RW'),
            Register(f'MASK_HIGH[{index}]', 'port', offset + 1, 'RW'),
            Register(f'VALUE_LOW[{index}]', 'port', offset + 2, 'RW'),
            Register(f'VALUE_HIGH[{index}]', 'port', offset + 3, 'RW'),
        ]
    for index in range(8):
        offset = 0x70 + 4 * index
        rows += [
            Register(f'COND_CONTROL[{index}]', 'port', offset, 'RW', 0xFFF),
            Register(f'COND_RANGES[{index}]', 'port', offset + 1, 'RW', 0x3FFFF),
            Register(f'COND_ID[{index}]', 'port', offset + 2, 'RW', 0xFFFF),
            Register(f'COND_LIMITS[{index}]', 'port', offset + 3, 'RW', 0x01FFFFFF),
        ]
    rows += [Register(f'COND_USER[{index}]', 'port', 0xA8 + index, 'RW')
             for index in range(8)]
    return rows


GLOBAL_REGISTERS = _global_registers()
PORT_REGISTERS = _port_registers()
REGISTERS = GLOBAL_REGISTERS + PORT_REGISTERS
BY_NAME = {(row.name, row.scope): row for row in REGISTERS}
FLASH_REGISTERS = ('FLASH_CONTROL', 'FLASH_DATA')


def address(name, port=None):
    if port is None:
        return BY_NAME[(name, 'global')].offset
    return PORT_BASE + PORT_STRIDE * port + BY_NAME[(name, 'port')].offset


def by_address(value):
    if value < PORT_BASE:
        for row in GLOBAL_REGISTERS:
            if row.offset == value:
                return row, None
        return None
    port, offset = divmod(value - PORT_BASE, PORT_STRIDE)
    if port >= PORTS:
        return None
    for row in PORT_REGISTERS:
        if row.offset == offset:
            return row, port
    return None


def register_name(value):
    found = by_address(value)
    if found is None:
        return f'0x{value:04x}'
    row, port = found
    return row.name if port is None else f'p{port}.{row.name}'


# Image of a settings load, in the write order of the load sequence

def image_order():
    order = [address(name) for name in ('STEPS', 'TRIGGER_OUT', 'SETTLE', 'POST_COUNT')]
    for step in range(4):
        for name in ('STEP_SOURCES_LOW', 'STEP_SOURCES_HIGH', 'STEP_COUNT', 'STEP_WINDOW'):
            order.append(address(f'{name}[{step}]'))
    for port in range(PORTS):
        for index in range(18):
            for name in ('RANGE_BASE_LOW', 'RANGE_BASE_HIGH', 'RANGE_LIMIT_LOW',
                         'RANGE_LIMIT_HIGH'):
                order.append(address(f'{name}[{index}]', port))
        for index in range(8):
            for name in ('MASK_LOW', 'MASK_HIGH', 'VALUE_LOW', 'VALUE_HIGH'):
                order.append(address(f'{name}[{index}]', port))
        for index in range(8):
            for name in ('COND_CONTROL', 'COND_RANGES', 'COND_ID', 'COND_LIMITS'):
                order.append(address(f'{name}[{index}]', port))
        for name in ('TRACE_FILTER', 'TRACE_ID', 'TRACE_RANGES', 'TRACE_BUDGET',
                     'HISTOGRAM_SHIFT'):
            order.append(address(name, port))
    for port in range(PORTS):
        for index in range(8):
            order.append(address(f'COND_USER[{index}]', port))
    return order


def is_match_setting(value):
    if value < PORT_BASE:
        return False
    offset = (value - PORT_BASE) % PORT_STRIDE
    return 0x10 <= offset <= 0x8F or 0xA0 <= offset <= 0xAF


# SPI flash behind FLASH_CONTROL and FLASH_DATA

class SpiFlash:
    """Single-I/O NOR flash with the command set of the testbench's flash model. Busy
    time is counted in status bytes read rather than in seconds."""

    def __init__(self, size_code=0x16, jedec=(0xEF, 0x40, 0x16), erase_polls=3,
                 program_polls=2):
        self.memory = bytearray(b'\xff' * (1 << size_code))
        self.jedec = jedec
        self.erase_polls = erase_polls
        self.program_polls = program_polls
        self.corrupt = {}
        self.write_enable = False
        self.busy = 0
        self.selected = False
        self.violations = []
        self.erased = []
        self.programmed = []
        self._bytes = []
        self._opcode = None

    def select(self):
        self.selected = True
        self._bytes = []
        self._opcode = None

    def deselect(self):
        if not self.selected:
            return
        self.selected = False
        sent = self._bytes
        opcode = self._opcode
        if opcode is None or opcode == 'ignored':
            return
        if opcode in (0x06, 0x04):
            if len(sent) != 1:
                self.violations.append(('chip select', opcode))
            else:
                self.write_enable = opcode == 0x06
        elif opcode == 0x02:
            if len(sent) < 5:
                self.violations.append(('chip select', opcode))
            elif not self.write_enable:
                self.violations.append(('write enable', opcode))
            else:
                self._program(self._address(sent), sent[4:])
        elif opcode == 0x20:
            if len(sent) != 4:
                self.violations.append(('chip select', opcode))
            elif not self.write_enable:
                self.violations.append(('write enable', opcode))
            else:
                start = self._address(sent) & ~0xFFF
                self.memory[start:start + 0x1000] = b'\xff' * 0x1000
                self.erased.append(start)
                self.busy = self.erase_polls

    @staticmethod
    def _address(sent):
        return (sent[1] << 16) | (sent[2] << 8) | sent[3]

    def _program(self, start, data):
        page = start & ~0xFF
        for count in range(max(0, len(data) - 256), len(data)):
            where = page + ((start + count) & 0xFF)
            self.memory[where] &= data[count] ^ self.corrupt.get(where, 0)
        self.programmed.append(start)
        self.busy = self.program_polls

    def transfer(self, value):
        """One byte on MOSI, the byte on MISO in return."""
        if not self.selected:
            return 0xFF
        sent = self._bytes
        sent.append(value)
        if len(sent) == 1:
            if self.busy and value != 0x05:
                self.violations.append(('busy', value))
                self._opcode = 'ignored'
            elif value in (0x9F, 0x03, 0x05, 0x06, 0x04, 0x02, 0x20):
                self._opcode = value
            else:
                self.violations.append(('opcode', value))
                self._opcode = 'ignored'
            return 0xFF
        opcode = self._opcode
        if opcode == 0x9F:
            return self.jedec[(len(sent) - 2) % 3]
        if opcode == 0x05:
            status = (1 if self.busy else 0) | (2 if self.write_enable else 0)
            if self.busy:
                self.busy -= 1
                if not self.busy:
                    self.write_enable = False
            return status
        if opcode == 0x03 and len(sent) > 4:
            where = (self._address(sent) + len(sent) - 5) % len(self.memory)
            return self.memory[where]
        return 0xFF


# Fault injection

@dataclass
class Fault:
    """What the fake does to the answer of the commands that match. Kinds: opcode
    (first byte replaced by value), short (answer cut after value words, then
    silence), silent (no answer), stall (value words, then a pause of seconds, or for
    ever when seconds is None), late (whole answer after seconds), trickle (one word
    every seconds), close (the simulation server drops the connection). times is how
    often it fires, None for every match."""
    kind: str
    opcode: int | None = None
    address: int | None = None
    space: int | None = None
    value: int = 0
    seconds: float | None = None
    times: int | None = 1
    fired: int = 0

    def matches(self, command):
        if self.times is not None and self.fired >= self.times:
            return False
        if self.opcode is not None and command.opcode != self.opcode:
            return False
        if self.address is not None and command.address != self.address:
            return False
        if self.space is not None and command.space != self.space:
            return False
        return True


@dataclass
class Command:
    index: int
    opcode: int
    address: int | None = None
    value: int | None = None
    space: int | None = None
    start: int | None = None
    count: int | None = None
    reply: int | None = None
    owed: int = 0
    holdoff: bool = False
    raw: bytes = b''

    @property
    def name(self):
        return register_name(self.address) if self.address is not None else None


# Device

HOLDOFF_BIT = 1 << 6


@dataclass
class PortState:
    locked: bool = True
    admitted: bool = False
    held_out: bool = False
    resynchronizing: bool = False
    settling: bool = False
    ids_synchronized: bool = True
    holdoff: bool = False
    counters: dict = field(default_factory=dict)
    history_position: int = 0
    history_wrapped: bool = False
    history_frozen: bool = True
    write_sum: int = 0
    read_sum: int = 0
    cycle: int = 0x1000
    resume_at: int | None = None

    def status_word(self):
        bits = (self.locked, self.admitted, self.held_out, self.resynchronizing,
                self.settling, self.ids_synchronized, self.holdoff)
        return sum(1 << number for number, bit in enumerate(bits) if bit)


class FakePod:
    """The pod as the host sees it through the FT232H: the packet parser, the register
    bank with its mirror, the block spaces and the flash master. Time inside the pod
    is counted in host commands, so the hold-off and the settle window end after a
    set number of commands."""

    def __init__(self):
        self.identity = ID_VALUE
        self.version = VERSION_VALUE
        self.mirror = {row.offset: row.reset for row in GLOBAL_REGISTERS
                       if row.access == 'RW' and row.name not in FLASH_REGISTERS}
        for row in PORT_REGISTERS:
            if row.access == 'RW':
                for port in range(PORTS):
                    self.mirror[address(row.name, port)] = row.reset
        self.values = {}
        self.ports = [PortState() for _ in range(PORTS)]
        self.stop_latched = False
        self.armed = False
        self.active_step = 0
        self.stop_ack = False
        self.pll_lock = (True, True)
        self.order_fault = False
        self.break_count = 0
        self.released_cycle = 0
        self.capture_waiting = False
        self.capture_frozen = False
        self.capture_end = 0
        self.freeze_after_reads = None
        self.trace_status = 0x1 | 0x2
        self.trace_stored = 0
        self.log = []
        self.spaces = {}
        self.space_functions = {}
        self.flash = SpiFlash()
        self.flash_control = 0
        self.flash_received = 0
        self.faults = []
        self.readback_xor = {}
        self.arm_ignored = False
        self.release_ignored = False
        self.log_count_drift = False
        self.holdoff_commands = 12
        self.settle_commands = 10
        self.commands = []
        self.produced = 0
        self.consumed = 0
        self._pending = b''
        self._holdoff_until = None
        self._high_latch = {}

    # register image

    def preload(self, image):
        for where, value in image.items():
            row, port = by_address(where)
            self.mirror[where] = value & row.bits

    def register_value(self, where):
        if where in self.mirror:
            return self.mirror[where]
        return self._read(where)

    # log

    def add_log(self, entry):
        self.log.append(entry & ((1 << 128) - 1))

    def log_words(self):
        words = [0] * 1024
        first = max(0, len(self.log) - 256)
        for index in range(first, len(self.log)):
            entry = self.log[index]
            position = index % 256
            for word in range(4):
                words[4 * position + word] = (entry >> (32 * word)) & WORD_MASK
        return words

    # parser

    def feed(self, data):
        """Takes bytes from the host and returns the answer segments as (delay, bytes)
        pairs; a delay of None withholds that segment and everything after it."""
        segments = []
        buffer = self._pending + bytes(data)
        position = 0
        while position < len(buffer):
            opcode = buffer[position]
            length = {0x01: 7, 0x02: 3, 0x03: 8, 0x04: 1}.get(opcode)
            if length is None:
                segments.append((0.0, b'\xff'))
                self.produced += 1
                position += 1
                continue
            if len(buffer) - position < length:
                break
            raw = buffer[position:position + length]
            position += length
            segments += self._execute(raw)
        self._pending = buffer[position:]
        return segments

    def _execute(self, raw):
        opcode = raw[0]
        command = Command(len(self.commands), opcode, raw=bytes(raw),
                          owed=self.produced - self.consumed,
                          holdoff=any(port.holdoff for port in self.ports))
        if opcode == 0x01:
            command.address, command.value = struct.unpack('<HI', raw[1:])
        elif opcode == 0x02:
            (command.address,) = struct.unpack('<H', raw[1:])
        elif opcode == 0x03:
            command.space, command.start, command.count = struct.unpack('<BIH', raw[1:])
        self.commands.append(command)
        self._tick()

        if opcode == 0x01:
            self._write(command.address, command.value)
            answer = b'\x81'
        elif opcode == 0x02:
            command.reply = self._read(command.address)
            answer = b'\x82' + struct.pack('<I', command.reply)
        elif opcode == 0x03:
            count = command.count or 65536
            words = [self._block_word(command.space, command.start + number)
                     for number in range(count)]
            answer = b'\x83' + struct.pack(f'<{count}I', *words)
        else:
            answer = b'\x84'
        self.produced += len(answer)
        return self._apply_faults(command, answer)

    def _apply_faults(self, command, answer):
        for fault in self.faults:
            if not fault.matches(command):
                continue
            fault.fired += 1
            cut = 1 + 4 * fault.value
            if fault.kind == 'opcode':
                return [(0.0, bytes([fault.value]) + answer[1:])]
            if fault.kind == 'short':
                return [(0.0, answer[:cut]), (None, answer[cut:])]
            if fault.kind == 'silent':
                return [(None, answer)]
            if fault.kind == 'stall':
                return [(0.0, answer[:cut]), (fault.seconds, answer[cut:])]
            if fault.kind == 'late':
                return [(fault.seconds, answer)]
            if fault.kind == 'close':
                return [('close', b'')]
            if fault.kind == 'trickle':
                return [(0.0, answer[:1])] + [(fault.seconds, answer[at:at + 4])
                                              for at in range(1, len(answer), 4)]
            raise ValueError(f'unknown fault {fault.kind}')
        return [(0.0, answer)]

    # time in commands

    def _tick(self):
        now = len(self.commands)
        if self._holdoff_until is not None and now > self._holdoff_until:
            for port in self.ports:
                port.holdoff = False
            self._holdoff_until = None
        for number, port in enumerate(self.ports):
            if port.resume_at is not None and now >= port.resume_at:
                port.resume_at = None
                port.cycle += 40
                self.add_log(_log_entry(3, number, port.cycle))
                self.add_log(_log_entry(4, number, port.cycle + self.register_value(
                    address('SETTLE'))))
                port.resynchronizing = False
                port.settling = False

    # register bank

    def _write(self, where, value):
        found = by_address(where)
        if found is None:
            return
        row, port = found
        if row.name == 'CONTROL':
            self._control(value)
            return
        if row.name == 'FLASH_CONTROL':
            self._flash_control(value & 0x7)
            return
        if row.name == 'FLASH_DATA':
            self._flash_data(value)
            return
        if row.access != 'RW':
            return
        self.mirror[where] = value & row.bits
        if row.name.startswith('COND_USER'):
            self.ports[port].holdoff = True
            self._holdoff_until = len(self.commands) + self.holdoff_commands

    def _control(self, value):
        if value & 0x1 and not self.release_ignored:
            self.stop_latched = False
            self.capture_frozen = False
        if value & 0x2:
            self.stop_latched = True
        if value & 0x4 and not self.arm_ignored:
            self.armed = True
        if value & 0x8:
            self.armed = False
        if value & 0x10:
            self.trace_status = (self.trace_status & ~0x2) | 0x4
        if value & 0x20:
            self.trace_status = (self.trace_status & ~0x4) | 0x2
            self.trace_stored = 0
        for number in range(PORTS):
            if value & (0x100 << number):
                port = self.ports[number]
                self.add_log(_log_entry(8, number, port.cycle))
                if port.locked and not self.stop_latched:
                    port.resynchronizing = True
                    port.settling = True
                    port.resume_at = len(self.commands) + self.settle_commands

    def _flash_control(self, value):
        select = bool(value & 1)
        if select and not self.flash_control & 1:
            self.flash.select()
        if not select and self.flash_control & 1:
            self.flash.deselect()
        self.flash_control = value

    def _flash_data(self, value):
        length = ((self.flash_control >> 1) & 0x3) + 1
        received = 0
        for number in range(length):
            sent = (value >> (8 * number)) & 0xFF
            received |= self.flash.transfer(sent) << (8 * number)
        self.flash_received = received

    def _read(self, where):
        found = by_address(where)
        if found is None:
            return 0
        row, port = found
        if where in self.mirror:
            return self.mirror[where] ^ self.readback_xor.get(where, 0)
        name = row.name
        if port is not None:
            return self._read_port(self.ports[port], name, where)
        if name == 'ID':
            return self.identity
        if name == 'VERSION':
            return self.version
        if name == 'STATUS':
            return self._status()
        if name == 'LOG_COUNT':
            if self.log_count_drift:
                self.add_log(_log_entry(5, 0, 0))
            return len(self.log) & WORD_MASK
        if name == 'BREAK_COUNT':
            return self.break_count
        if name == 'RELEASED_LOW':
            self._high_latch['RELEASED'] = self.released_cycle >> 32
            return self.released_cycle & WORD_MASK
        if name == 'RELEASED_HIGH':
            return self._high_latch.get('RELEASED', 0) & 0xFF
        if name == 'CAPTURE_STATUS':
            if self.freeze_after_reads is not None:
                self.freeze_after_reads -= 1
                if self.freeze_after_reads <= 0:
                    self.freeze_after_reads = None
                    self.capture_frozen = True
                    self.capture_waiting = False
            return int(self.capture_waiting) | int(self.capture_frozen) << 1
        if name == 'CAPTURE_END_LOW':
            self._high_latch['END'] = self.capture_end >> 32
            return self.capture_end & WORD_MASK
        if name == 'CAPTURE_END_HIGH':
            return self._high_latch.get('END', 0) & 0xFF
        if name == 'TRACE_STATUS':
            return self.trace_status
        if name == 'TRACE_STORED':
            return self.trace_stored
        if name == 'FLASH_CONTROL':
            return self.flash_control
        if name == 'FLASH_DATA':
            return self.flash_received
        return self.values.get(name, 0) & row.bits

    def _read_port(self, port, name, where):
        if name == 'PORT_STATUS':
            return port.status_word()
        if name == 'HISTORY_STATUS':
            return (port.history_position | port.history_wrapped << 16 |
                    port.history_frozen << 17)
        if name == 'WRITE_SUM_LOW':
            self._high_latch[where] = port.write_sum >> 32
            return port.write_sum & WORD_MASK
        if name == 'READ_SUM_LOW':
            self._high_latch[where] = port.read_sum >> 32
            return port.read_sum & WORD_MASK
        if name in ('WRITE_SUM_HIGH', 'READ_SUM_HIGH'):
            return self._high_latch.get(where - 1, 0) & 0xFFFF
        return port.counters.get(name, 0) & WORD_MASK

    def _status(self):
        word = int(self.stop_latched) | int(self.armed) << 1 | self.active_step << 2
        word |= int(self.stop_ack) << 4
        for number, port in enumerate(self.ports):
            word |= int(port.locked) << (8 + number)
            word |= int(port.locked and not port.resynchronizing) << (12 + number)
            word |= int(port.held_out) << (16 + number)
        word |= int(self.pll_lock[0]) << 20 | int(self.pll_lock[1]) << 21
        return word | int(self.order_fault) << 22

    # block spaces

    def _block_word(self, space, word):
        if word > WORD_MASK or space > 9:
            return 0
        if space == 0:
            size = 1024
        elif space <= 4:
            size = 10240
        elif space <= 8:
            size = 1024
        else:
            if self.trace_status & 0x2:
                return 0
            size = 4 * self.trace_stored
        if word >= size:
            return 0
        if space == 0:
            return self.log_words()[word] if word < 1024 else 0
        function = self.space_functions.get(space)
        if function is not None:
            return function(word) & WORD_MASK
        contents = self.spaces.get(space, ())
        return contents[word] & WORD_MASK if word < len(contents) else 0


def _log_entry(kind, port, cycle):
    return kind | port << 4 | (cycle & CYCLE_MASK) << 18


# Transport in the same process

class DrainLimit(Exception):
    pass


def _resync_error(message):
    try:
        from reunion_pod.errors import ResyncError
    except ImportError:
        return DrainLimit(message)
    for arguments in ((message,), (message, 0, b'')):
        try:
            return ResyncError(*arguments)
        except TypeError:
            continue
    return DrainLimit(message)


class _Schedule:
    """Answer bytes of the fake with the time each may leave the pod."""

    def __init__(self, device):
        self.device = device
        self.queue = []
        self.withheld = False
        self.closing = False
        self.last = 0.0

    def add(self, segments):
        now = time.monotonic()
        for delay, data in segments:
            if delay == 'close':
                self.closing = True
                continue
            if self.withheld or delay is None:
                self.withheld = True
                continue
            self.last = max(self.last, now) + delay
            if data:
                self.queue.append([self.last, bytearray(data)])

    def take(self, count, now):
        out = bytearray()
        while self.queue and self.queue[0][0] <= now and len(out) < count:
            ready, data = self.queue[0]
            part = data[:count - len(out)]
            out += part
            del data[:len(part)]
            if not data:
                self.queue.pop(0)
        self.device.consumed += len(out)
        return bytes(out)

    def next_time(self):
        return self.queue[0][0] if self.queue else None


class FakeTransport(_TransportBase):
    """Transport straight into a FakePod, with the timing of the Transport interface
    in wall-clock seconds."""

    def __init__(self, device, defaults=None, name='fake'):
        self.device = device
        self.defaults = defaults
        self.name = name
        self.closed = False
        self.sent = bytearray()
        self.schedule = _Schedule(device)

    def __enter__(self):
        return self

    def __exit__(self, *exc):
        self.close()
        return False

    def write(self, data):
        data = bytes(data)
        self.sent += data
        self.schedule.add(self.device.feed(data))

    def read(self, count, timeout):
        deadline = time.monotonic() + timeout
        out = bytearray()
        while True:
            now = time.monotonic()
            out += self.schedule.take(count - len(out), now)
            if len(out) >= count or now >= deadline:
                return bytes(out)
            upcoming = self.schedule.next_time()
            wake = deadline if upcoming is None else min(deadline, upcoming)
            time.sleep(max(0.0, wake - now))

    def drain(self, quiet_time, limit):
        start = last = time.monotonic()
        discarded = 0
        while True:
            now = time.monotonic()
            taken = self.schedule.take(1 << 30, now)
            if taken:
                discarded += len(taken)
                last = now
            if now - last >= quiet_time:
                return discarded
            if now - start >= limit:
                raise _resync_error(f'{self.name}: bytes still arriving after {limit} s')
            upcoming = self.schedule.next_time()
            wake = last + quiet_time if upcoming is None else min(last + quiet_time,
                                                                  upcoming)
            time.sleep(max(0.0, min(wake, start + limit) - now))

    def close(self):
        self.closed = True


# Simulation transport server

class SimServer:
    """Serves a FakePod on 127.0.0.1 as the bridge of the simulation transport does:
    one TCP connection at a time, raw FT232H bytes both ways."""

    def __init__(self, device):
        self.device = device
        self.listener = socket.socket(socket.AF_INET, socket.SOCK_STREAM)
        self.listener.setsockopt(socket.SOL_SOCKET, socket.SO_REUSEADDR, 1)
        self.listener.bind(('127.0.0.1', 0))
        self.listener.listen(1)
        self.port = self.listener.getsockname()[1]
        self.connections = 0
        self.stopping = False
        self.thread = threading.Thread(target=self._serve, daemon=True)
        self.thread.start()

    @property
    def address(self):
        return f'127.0.0.1:{self.port}'

    def _serve(self):
        while not self.stopping:
            ready, _, _ = select.select([self.listener], [], [], 0.1)
            if not ready:
                continue
            connection, _ = self.listener.accept()
            self.connections += 1
            try:
                self._run(connection)
            finally:
                connection.close()

    def _run(self, connection):
        schedule = _Schedule(self.device)
        connection.setsockopt(socket.IPPROTO_TCP, socket.TCP_NODELAY, 1)
        while not self.stopping:
            now = time.monotonic()
            upcoming = schedule.next_time()
            wait = 0.05 if upcoming is None else max(0.0, min(0.05, upcoming - now))
            ready, _, _ = select.select([connection], [], [], wait)
            if ready:
                try:
                    data = connection.recv(65536)
                except ConnectionError:
                    return
                if not data:
                    return
                schedule.add(self.device.feed(data))
                if schedule.closing:
                    return
            out = schedule.take(1 << 30, time.monotonic())
            if out:
                try:
                    connection.sendall(out)
                except (ConnectionError, BrokenPipeError):
                    return

    def close(self):
        self.stopping = True
        self.thread.join(timeout=5)
        self.listener.close()


def closed_port():
    """A local port with nothing listening on it."""
    probe = socket.socket(socket.AF_INET, socket.SOCK_STREAM)
    probe.bind(('127.0.0.1', 0))
    number = probe.getsockname()[1]
    probe.close()
    return number
