"""Link format: CRC-16, record payload layout, record and idle frames, lanes."""

from dataclasses import dataclass

SYNC_RECORD = 0xD8
SYNC_IDLE = 0x27
RECORD_WORDS = 12
IDLE_WORDS = 2
KIND_BALANCE = 0
KIND_COUNT = 1
CRC_POLY = 0x1021
CRC_INIT = 0xFFFF
PAYLOAD_BITS = 320
CYCLE_MASK = (1 << 40) - 1

# payload field: (lowest bit, width)
LAYOUT = {
    "aw_valid": (0, 1),
    "w_valid": (1, 1),
    "b_valid": (2, 1),
    "ar_valid": (3, 1),
    "r_valid": (4, 1),
    "aw_id": (5, 8),
    "aw_addr": (13, 40),
    "aw_len": (53, 8),
    "aw_size": (61, 3),
    "aw_burst": (64, 2),
    "aw_user": (66, 16),
    "w_data": (82, 64),
    "w_strb": (146, 8),
    "w_last": (154, 1),
    "b_id": (155, 8),
    "b_resp": (163, 2),
    "ar_id": (165, 8),
    "ar_addr": (173, 40),
    "ar_len": (213, 8),
    "ar_size": (221, 3),
    "ar_burst": (224, 2),
    "ar_user": (226, 16),
    "r_id": (242, 8),
    "r_data": (250, 64),
    "r_resp": (314, 2),
    "r_last": (316, 1),
    "trigger": (317, 1),
}

CHANNEL_FIELDS = {
    "aw": ("aw_id", "aw_addr", "aw_len", "aw_size", "aw_burst", "aw_user"),
    "w": ("w_data", "w_strb", "w_last"),
    "b": ("b_id", "b_resp"),
    "ar": ("ar_id", "ar_addr", "ar_len", "ar_size", "ar_burst", "ar_user"),
    "r": ("r_id", "r_data", "r_resp", "r_last"),
}


class FrameError(ValueError):
    """A frame failed its sync, kind or CRC check."""

    def __init__(self, reason, message):
        super().__init__(message)
        self.reason = reason


@dataclass
class Record:
    """One prototype cycle of one port, as carried in a record frame."""

    aw_valid: int = 0
    w_valid: int = 0
    b_valid: int = 0
    ar_valid: int = 0
    r_valid: int = 0
    aw_id: int = 0
    aw_addr: int = 0
    aw_len: int = 0
    aw_size: int = 0
    aw_burst: int = 0
    aw_user: int = 0
    w_data: int = 0
    w_strb: int = 0
    w_last: int = 0
    b_id: int = 0
    b_resp: int = 0
    ar_id: int = 0
    ar_addr: int = 0
    ar_len: int = 0
    ar_size: int = 0
    ar_burst: int = 0
    ar_user: int = 0
    r_id: int = 0
    r_data: int = 0
    r_resp: int = 0
    r_last: int = 0
    trigger: int = 0

    def pack(self):
        return pack_payload(self)



def pack_payload(record):
    """Payload integer (320 bits) of a Record. Fields of idle channels go out as zero."""
    value = 0
    for channel, names in CHANNEL_FIELDS.items():
        if not getattr(record, channel + "_valid"):
            continue
        for name in names:
            value |= _field_bits(name, getattr(record, name))
    for name in ("aw_valid", "w_valid", "b_valid", "ar_valid", "r_valid", "trigger"):
        value |= _field_bits(name, getattr(record, name))
    return value


def unpack_payload(value):
    """Record from a payload integer. Every field is extracted, valid or not."""
    if value < 0 or value >> PAYLOAD_BITS:
        raise ValueError("payload wider than 320 bits")
    record = Record()
    for name, (low, width) in LAYOUT.items():
        setattr(record, name, (value >> low) & ((1 << width) - 1))
    return record


def _field_bits(name, field_value):
    low, width = LAYOUT[name]
    if field_value < 0 or field_value >> width:
        raise ValueError(f"{name} = {field_value:#x} does not fit {width} bits")
    return field_value << low


# CRC-16/CCITT-FALSE

def crc16_bits(value, bit_count, crc=CRC_INIT):
    """Feed the bit_count low bits of value, most significant first."""
    for position in range(bit_count - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc16(data):
    """CRC-16/CCITT-FALSE of a byte string (0x29B1 for b"123456789")."""
    crc = CRC_INIT
    for byte in data:
        crc = crc16_bits(byte, 8, crc)
    return crc


def frame_crc(words):
    """CRC over every word but the last, then the top 16 bits of the last word."""
    crc = CRC_INIT
    for word in words[:-1]:
        crc = crc16_bits(word, 32, crc)
    return crc16_bits(words[-1] >> 16, 16, crc)


# frames

def record_frame(cycle, payload):
    """Twelve 32-bit words of the record frame for one cycle."""
    if isinstance(payload, Record):
        payload = payload.pack()
    words = [(SYNC_RECORD << 24) | (cycle & 0xFFFFFF)]
    words += [(payload >> (32 * k)) & 0xFFFFFFFF for k in range(10)]
    words.append(((cycle >> 24) & 0xFFFF) << 16)
    words[-1] |= frame_crc(words)
    return words


def idle_frame(kind, info):
    """Two 32-bit words of an idle frame. info is the 24-bit field, already encoded."""
    words = [(SYNC_IDLE << 24) | (info & 0xFFFFFF), (kind & 0xF) << 28]
    words[1] |= frame_crc(words)
    return words


def balance_info(balance):
    """Information field of a kind 0 frame (24-bit two's complement)."""
    if not -(1 << 23) <= balance < (1 << 23):
        raise ValueError("balance out of 24-bit range")
    return balance & 0xFFFFFF


def count_info(read, axi_id, count):
    """Information field of a kind 1 frame."""
    return ((read & 1) << 17) | ((axi_id & 0xFF) << 9) | (count & 0x1FF)


def decode_balance(info):
    return info - (1 << 24) if info & 0x800000 else info


def decode_count(info):
    """(read, id, count) of a kind 1 information field."""
    return (info >> 17) & 1, (info >> 9) & 0xFF, info & 0x1FF


@dataclass
class Frame:
    kind: str          # "record" or "idle"
    length: int        # words
    cycle: int = 0     # record frames
    payload: int = 0   # record frames
    idle_kind: int = 0
    info: int = 0


def decode_frame(words, position=0):
    """Decode the frame that starts at words[position]. Raises FrameError with the
    loss reason bit (1 CRC, 4 framing) of the link format."""
    sync = words[position] >> 24
    if sync == SYNC_RECORD:
        frame = words[position:position + RECORD_WORDS]
        if len(frame) < RECORD_WORDS:
            raise FrameError(4, "record frame cut short")
        if frame_crc(frame) != frame[-1] & 0xFFFF:
            raise FrameError(1, "record frame CRC error")
        cycle = ((frame[-1] >> 16) << 24) | (frame[0] & 0xFFFFFF)
        payload = 0
        for k in range(10):
            payload |= frame[k + 1] << (32 * k)
        return Frame("record", RECORD_WORDS, cycle=cycle, payload=payload)
    if sync == SYNC_IDLE:
        frame = words[position:position + IDLE_WORDS]
        if len(frame) < IDLE_WORDS:
            raise FrameError(4, "idle frame cut short")
        if frame_crc(frame) != frame[-1] & 0xFFFF:
            raise FrameError(1, "idle frame CRC error")
        kind = frame[1] >> 28
        if kind > KIND_COUNT or (frame[1] >> 16) & 0xFFF:
            raise FrameError(4, f"idle frame of reserved kind {kind}")
        return Frame("idle", IDLE_WORDS, idle_kind=kind, info=frame[0] & 0xFFFFFF)
    raise FrameError(4, f"sync byte {sync:#04x} at a frame start")


# lanes: pair L carries word bits 4L+3 down to 4L, most significant bit first

def word_to_lanes(word):
    """Four bit times of the eight lanes: a list of 4 bytes, bit L of each is lane L."""
    times = []
    for slot in range(4):
        byte = 0
        for lane in range(8):
            byte |= ((word >> (4 * lane + 3 - slot)) & 1) << lane
        times.append(byte)
    return times


def lanes_to_word(times):
    word = 0
    for slot, byte in enumerate(times):
        for lane in range(8):
            word |= ((byte >> lane) & 1) << (4 * lane + 3 - slot)
    return word


class StreamCounts:
    """Write-data balance and outstanding counts of a transmitter, as sent in idle
    frames. A completion with no outstanding request leaves its count at zero."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.balance = 0
        self.outstanding = [[0] * 256, [0] * 256]   # [write, read][id]

    def add(self, record):
        if record.aw_valid:
            self.balance += record.aw_len + 1
            self.outstanding[0][record.aw_id] += 1
        if record.w_valid:
            self.balance -= 1
        if record.b_valid and self.outstanding[0][record.b_id] > 0:
            self.outstanding[0][record.b_id] -= 1
        if record.ar_valid:
            self.outstanding[1][record.ar_id] += 1
        if record.r_valid and record.r_last and self.outstanding[1][record.r_id] > 0:
            self.outstanding[1][record.r_id] -= 1
