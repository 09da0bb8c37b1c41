"""Register map of the pod, as the Interface page gives it."""

from dataclasses import dataclass

PORTS = 4
PORT_BASE = 0x0100
PORT_STRIDE = 0x0100

ID_VALUE = 0x42504F44
VERSION_MAJOR = 0x0002

# block spaces
SPACE_LOG = 0
SPACE_HISTORY = 1
SPACE_HISTOGRAM = 5
SPACE_TRACE = 9

LOG_ENTRIES = 256
LOG_WORDS = 4 * LOG_ENTRIES
HISTORY_ENTRIES = 2048
HISTORY_WORDS = 5 * HISTORY_ENTRIES
HISTOGRAM_BINS = 512
HISTOGRAM_WORDS = 2 * HISTOGRAM_BINS
TRACE_WORDS_PER_RECORD = 4

RANGES = 18
MASKS = 8
CONDITIONS = 8
STEPS = 4


@dataclass(frozen=True)
class Field:
    name: str
    low: int
    width: int = 1
    read_only: bool = False

    @property
    def mask(self):
        return ((1 << self.width) - 1) << self.low

    def get(self, word):
        return (word >> self.low) & ((1 << self.width) - 1)

    def put(self, value):
        if not 0 <= value < (1 << self.width):
            raise ValueError(f"{value} does not fit field {self.name} of {self.width} bits")
        return value << self.low


@dataclass(frozen=True)
class Register:
    name: str
    scope: str
    offset: int
    access: str
    fields: tuple
    reset: int = 0
    rtl: str = None

    @property
    def writable(self):
        bits = 0
        for field in self.fields:
            if not field.read_only:
                bits |= field.mask
        return bits

    def field(self, name):
        for field in self.fields:
            if field.name == name:
                return field
        raise KeyError(f"{self.name} has no field {name}")

    def pack(self, **values):
        word = 0
        for name, value in values.items():
            word |= self.field(name).put(int(value))
        return word

    def unpack(self, word):
        return {field.name: field.get(word) for field in self.fields}

    def get(self, word, name):
        return self.field(name).get(word)


def _word(name="value"):
    return (Field(name, 0, 32),)


def _flags(*names):
    return tuple(Field(name, bit) for bit, name in enumerate(names) if name)


# global registers
_GLOBAL = [
    Register("ID", "global", 0x0000, "R", _word("identity"), rtl="A_ID"),
    Register("VERSION", "global", 0x0001, "R",
             (Field("minor", 0, 16), Field("major", 16, 16)), rtl="A_VERSION"),
    Register("CONTROL", "global", 0x0002, "W",
             _flags("release_stop", "set_stop", "arm", "disarm", "trace_stop", "trace_restart")
             + (Field("flush", 8, PORTS),), rtl="A_CONTROL"),
    Register("STATUS", "global", 0x0003, "R",
             (Field("stop_latch", 0), Field("armed", 1), Field("active_step", 2, 2),
              Field("stop_acknowledge", 4), Field("port_locked", 8, PORTS),
              Field("port_live", 12, PORTS), Field("port_held_out", 16, PORTS),
              Field("pll0_lock", 20), Field("pll1_lock", 21), Field("usb_order_fault", 22)),
             rtl="A_STATUS"),
    Register("STEPS", "global", 0x0004, "RW", (Field("last_step", 0, 2),)),
    Register("TRIGGER_OUT", "global", 0x0005, "RW",
             (Field("outputs", 0, 3), Field("width", 8, 8))),
    Register("SETTLE", "global", 0x0006, "RW", _word("window"), reset=4096, rtl="A_SETTLE"),
    Register("POST_COUNT", "global", 0x0007, "RW", _word("count")),
    Register("LOG_COUNT", "global", 0x0008, "R", _word("count"), rtl="A_LOG_COUNT"),
    Register("BREAK_COUNT", "global", 0x0009, "R", _word("count"), rtl="A_BREAK_COUNT"),
    Register("RELEASED_LOW", "global", 0x000A, "R", _word("cycle"), rtl="A_RELEASED_LOW"),
    Register("RELEASED_HIGH", "global", 0x000B, "R", (Field("cycle", 0, 8),),
             rtl="A_RELEASED_HIGH"),
    Register("LATE_COUNT", "global", 0x000C, "R", _word("count"), rtl="A_LATE_COUNT"),
    Register("DEADLINE_COUNT", "global", 0x000D, "R", _word("count"), rtl="A_DEADLINES"),
    Register("SEQUENCER_DROPS", "global", 0x000E, "R", _word("count"), rtl="A_SEQ_DROPS"),
    Register("FLASH_CONTROL", "global", 0x0020, "RW",
             (Field("chip_select", 0), Field("length", 1, 2), Field("busy", 8, read_only=True)),
             rtl="A_FLASH_CONTROL"),
    Register("FLASH_DATA", "global", 0x0021, "RW", _word("data"), rtl="A_FLASH_DATA"),
    Register("CAPTURE_STATUS", "global", 0x0030, "R", _flags("waiting", "frozen"),
             rtl="A_CAPTURE"),
    Register("CAPTURE_END_LOW", "global", 0x0031, "R", _word("cycle"), rtl="A_END_LOW"),
    Register("CAPTURE_END_HIGH", "global", 0x0032, "R", (Field("cycle", 0, 8),),
             rtl="A_END_HIGH"),
    Register("TRACE_STATUS", "global", 0x0033, "R",
             _flags("initialized", "running", "stopped", "wrapped", "at_capture_end"),
             rtl="A_TRACE_STATUS"),
    Register("TRACE_STORED", "global", 0x0034, "R", _word("records"), rtl="A_TRACE_STORED"),
]

for _step in range(STEPS):
    _GLOBAL += [
        Register(f"STEP_SOURCES_LOW[{_step}]", "global", 0x0010 + 4 * _step, "RW",
                 _word("sources")),
        Register(f"STEP_SOURCES_HIGH[{_step}]", "global", 0x0011 + 4 * _step, "RW",
                 (Field("sources", 0, 4),)),
        Register(f"STEP_COUNT[{_step}]", "global", 0x0012 + 4 * _step, "RW",
                 (Field("count", 0, 16),)),
        Register(f"STEP_WINDOW[{_step}]", "global", 0x0013 + 4 * _step, "RW",
                 (Field("window", 0, 24),)),
    ]

# port registers
_PORT = [
    Register("PORT_STATUS", "port", 0x00, "R",
             _flags("locked", "admitted", "held_out", "resynchronizing", "settling",
                    "ids_synchronized", "user_holdoff")),
    Register("RECORDS", "port", 0x01, "R", _word("count")),
    Register("LOSSES", "port", 0x02, "R", _word("count")),
    Register("OVERFLOWS", "port", 0x03, "R", _word("count")),
    Register("UNTRACKED", "port", 0x04, "R", _word("count")),
    Register("ANOMALIES", "port", 0x05, "R", _word("count")),
    Register("HITS", "port", 0x06, "R", _word("count")),
    Register("OUTSTANDING", "port", 0x07, "R", (Field("writes", 0, 9), Field("reads", 16, 9))),
    Register("TRACE_FILTER", "port", 0x08, "RW", (Field("kinds", 0, 5), Field("conditions", 8, 8))),
    Register("TRACE_ID", "port", 0x09, "RW", (Field("id_value", 0, 8), Field("id_mask", 8, 8))),
    Register("TRACE_RANGES", "port", 0x0A, "RW",
             (Field("ranges", 0, 16), Field("masks", 16, 8), Field("upper_ranges", 24, 2))),
    Register("TRACE_BUDGET", "port", 0x0B, "RW", (Field("rate", 0, 6), Field("resume", 8, 7))),
    Register("HISTOGRAM_SHIFT", "port", 0x0C, "RW", (Field("shift", 0, 3),)),
    Register("HISTORY_STATUS", "port", 0x90, "R",
             (Field("position", 0, 11), Field("wrapped", 16), Field("frozen", 17))),
    Register("HISTORY_OVERFLOWS", "port", 0x91, "R", _word("count")),
    Register("WRITE_LATENCY", "port", 0x92, "R", (Field("minimum", 0, 16), Field("maximum", 16, 16))),
    Register("READ_LATENCY", "port", 0x93, "R", (Field("minimum", 0, 16), Field("maximum", 16, 16))),
    Register("WRITE_SUM_LOW", "port", 0x94, "R", _word("sum")),
    Register("WRITE_SUM_HIGH", "port", 0x95, "R", (Field("sum", 0, 16),)),
    Register("READ_SUM_LOW", "port", 0x96, "R", _word("sum")),
    Register("READ_SUM_HIGH", "port", 0x97, "R", (Field("sum", 0, 16),)),
    Register("WRITE_COUNT", "port", 0x98, "R", _word("count")),
    Register("READ_COUNT", "port", 0x99, "R", _word("count")),
    Register("HISTOGRAM_MISSES", "port", 0x9A, "R", _word("count")),
    Register("TRACE_DROPPED", "port", 0x9B, "R", _word("count")),
    Register("TRACE_OVERFLOWS", "port", 0x9C, "R", _word("count")),
]


def _range_offset(index):
    return 0x10 + 4 * index if index < 16 else 0xA0 + 4 * (index - 16)


for _range in range(RANGES):
    _base = _range_offset(_range)
    _PORT += [
        Register(f"RANGE_BASE_LOW[{_range}]", "port", _base, "RW", _word("base")),
        Register(f"RANGE_BASE_HIGH[{_range}]", "port", _base + 1, "RW", (Field("base", 0, 8),)),
        Register(f"RANGE_LIMIT_LOW[{_range}]", "port", _base + 2, "RW", _word("limit")),
        Register(f"RANGE_LIMIT_HIGH[{_range}]", "port", _base + 3, "RW", (Field("limit", 0, 8),)),
    ]

for _mask in range(MASKS):
    _base = 0x50 + 4 * _mask
    _PORT += [
        Register(f"MASK_LOW[{_mask}]", "port", _base, "RW", _word("mask")),
        Register(f"MASK_HIGH[{_mask}]", "port", _base + 1, "RW", _word("mask")),
        Register(f"VALUE_LOW[{_mask}]", "port", _base + 2, "RW", _word("value")),
        Register(f"VALUE_HIGH[{_mask}]", "port", _base + 3, "RW", _word("value")),
    ]

for _condition in range(CONDITIONS):
    _base = 0x70 + 4 * _condition
    _PORT += [
        Register(f"COND_CONTROL[{_condition}]", "port", _base, "RW",
                 (Field("enable", 0), Field("anomaly", 1), Field("writes", 2), Field("reads", 3),
                  Field("mask_enable", 4), Field("mask_index", 5, 3), Field("responses", 8, 4))),
        Register(f"COND_RANGES[{_condition}]", "port", _base + 1, "RW", (Field("ranges", 0, RANGES),)),
        Register(f"COND_ID[{_condition}]", "port", _base + 2, "RW",
                 (Field("id_value", 0, 8), Field("id_mask", 8, 8))),
        Register(f"COND_LIMITS[{_condition}]", "port", _base + 3, "RW",
                 (Field("latency_minimum", 0, 16), Field("reorder_minimum", 16, 9))),
    ]

for _condition in range(CONDITIONS):
    _PORT.append(Register(f"COND_USER[{_condition}]", "port", 0xA8 + _condition, "RW",
                          (Field("user_value", 0, 16), Field("user_mask", 16, 16))))

GLOBAL_REGISTERS = tuple(_GLOBAL)
PORT_REGISTERS = tuple(_PORT)
REGISTERS = GLOBAL_REGISTERS + PORT_REGISTERS

_BY_NAME = {register.name: register for register in REGISTERS}
_GLOBAL_BY_ADDRESS = {register.offset: register for register in GLOBAL_REGISTERS}
_PORT_BY_OFFSET = {register.offset: register for register in PORT_REGISTERS}

# match settings: ranges, data masks, conditions and user values
MATCH_OFFSETS = tuple(range(0x10, 0x90)) + tuple(range(0xA0, 0xB0))


def register(name):
    try:
        return _BY_NAME[name]
    except KeyError:
        raise KeyError(f"no register {name}") from None


def address(name, port=None):
    entry = register(name)
    if entry.scope == "global":
        if port is not None:
            raise ValueError(f"{name} is a global register")
        return entry.offset
    if port is None or not 0 <= port < PORTS:
        raise ValueError(f"{name} needs a port from 0 to {PORTS - 1}")
    return PORT_BASE + PORT_STRIDE * port + entry.offset


def by_address(word_address):
    if word_address < PORT_BASE:
        entry = _GLOBAL_BY_ADDRESS.get(word_address)
        return None if entry is None else (entry, None)
    port = (word_address - PORT_BASE) // PORT_STRIDE
    if port >= PORTS:
        return None
    entry = _PORT_BY_OFFSET.get(word_address & 0xFF)
    return None if entry is None else (entry, port)


def describe(word_address):
    found = by_address(word_address)
    if found is None:
        return None
    entry, port = found
    return entry.name if port is None else f"p{port}.{entry.name}"
