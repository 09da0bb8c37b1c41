"""Register addresses and the writes that set ranges, masks, conditions and steps."""

CONTROL = 0x0002
STEPS = 0x0004
TRIGGER_OUT = 0x0005
SETTLE = 0x0006
POST_COUNT = 0x0007
STEP_BASE = 0x0010
PORT_BASE = 0x0100
PORT_STRIDE = 0x0100

RELEASE = 1 << 0
STOP = 1 << 1
ARM = 1 << 2
DISARM = 1 << 3
STOP_TRACE = 1 << 4
RESTART_TRACE = 1 << 5


# Trace and histogram settings of a port block. The interface lists no registers for
# them yet, so these offsets are the model's own and change with the interface.
TRACE_FILTER = 0x08        # bits 4:0 event kinds, bits 15:8 condition set
TRACE_ID = 0x09            # bits 7:0 ID value, bits 15:8 ID mask
TRACE_RANGES = 0x0A        # bits 15:0 range set
TRACE_BUDGET = 0x0B        # bits 5:0 rate in sixteenths, bits 14:8 resume level (0 is 32)
HISTOGRAM_SHIFT = 0x0C     # bits 2:0


def flush(port):
    return 1 << (8 + port)


def port_address(port, offset):
    return PORT_BASE + PORT_STRIDE * port + offset


def range_writes(port, index, base, limit):
    at = port_address(port, 0x10 + 4 * index if index < 16 else 0xA0 + 4 * (index - 16))
    return [(at, base & 0xFFFFFFFF), (at + 1, base >> 32 & 0xFF),
            (at + 2, limit & 0xFFFFFFFF), (at + 3, limit >> 32 & 0xFF)]


def mask_writes(port, index, mask, value):
    at = port_address(port, 0x50 + 4 * index)
    return [(at, mask & 0xFFFFFFFF), (at + 1, mask >> 32),
            (at + 2, value & 0xFFFFFFFF), (at + 3, value >> 32)]


def condition_writes(port, index, enable=True, anomaly=False, writes=True, reads=True,
                     mask=None, ranges=0, id_value=0, id_mask=0, responses=0xF,
                     latency_min=0, reorder_min=0):
    control = (int(enable) | int(anomaly) << 1 | int(writes) << 2 | int(reads) << 3
               | responses << 8)
    if mask is not None:
        control |= 1 << 4 | mask << 5
    at = port_address(port, 0x70 + 4 * index)
    return [(at, control), (at + 1, ranges), (at + 2, id_value | id_mask << 8),
            (at + 3, latency_min | reorder_min << 16)]


def user_writes(port, index, value, mask):
    return [(port_address(port, 0xA8 + index), value & 0xFFFF | (mask & 0xFFFF) << 16)]


def trace_ranges(ranges, masks=0):
    """TRACE_RANGES data for an 18-bit range set and an 8-bit data-mask set."""
    return ranges & 0xFFFF | (masks & 0xFF) << 16 | (ranges >> 16 & 3) << 24


def step_writes(index, sources, count=1, window=0):
    at = STEP_BASE + 4 * index
    return [(at, sources & 0xFFFFFFFF), (at + 1, sources >> 32 & 0xF), (at + 2, count),
            (at + 3, window)]


def source(port, condition):
    return 1 << (8 * port + condition)


def trigger_source(index):
    return 1 << (32 + index)


PROTOTYPE_TRIGGER = 1 << 35
