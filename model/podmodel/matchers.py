"""Beat addresses, ranges, data masks and breakpoint conditions of one port."""

from dataclasses import dataclass

FIXED, INCR, WRAP = 0, 1, 2
ADDR_MASK = (1 << 40) - 1
RANGES = 18
RELEASE1_RANGES = 16
DATA_MASKS = 8
CONDITIONS = 8

# port block offsets
RANGE_BASE = 0x10
MASK_BASE = 0x50
COND_BASE = 0x70
RANGE_HIGH_BASE = 0xA0     # ranges 16 and 17
USER_BASE = 0xA8


def beat_address(addr, size, length, burst, beat):
    """Address of beat `beat` (from 0) of a request with AxLEN `length`."""
    step = 1 << size
    if burst == FIXED:
        return addr
    if burst == WRAP and length in (1, 3, 7, 15):
        span = (length + 1) * step
        boundary = addr - addr % span
        return (boundary + (addr - boundary + beat * step) % span) & ADDR_MASK
    return ((addr - addr % step) + beat * step) & ADDR_MASK if beat else addr


@dataclass
class Condition:
    enable: int = 0
    anomaly: int = 0
    directions: int = 0      # bit 0 writes, bit 1 reads
    mask_enable: int = 0
    mask_index: int = 0
    responses: int = 0
    ranges: int = 0
    id_value: int = 0
    id_mask: int = 0
    latency_min: int = 0
    reorder_min: int = 0
    user_value: int = 0
    user_mask: int = 0

    def direction_ok(self, write):
        return bool(self.directions & (1 if write else 2))

    def id_ok(self, axi_id):
        return (axi_id & self.id_mask) == (self.id_value & self.id_mask)

    def user_ok(self, user):
        return not (user ^ self.user_value) & self.user_mask


class PortMatch:
    """Settings flip-flops of one port and the beat and completion tests."""

    def __init__(self):
        self.registers = {}
        self.bases = [0] * RANGES
        self.limits = [0] * RANGES
        self.masks = [0] * DATA_MASKS
        self.values = [0] * DATA_MASKS
        self.conditions = [Condition() for _ in range(CONDITIONS)]
        self.held = False          # the current event is in a user-table hold-off
        self.hold_left = 0
        self.pending = []
        self.event_cycle = None
        self.event_position = 0

    def write(self, offset, data):
        """Register write at an offset inside the port block. Returns False for an
        offset that holds no setting."""
        data &= 0xFFFFFFFF
        if (RANGE_BASE <= offset < RANGE_BASE + 4 * RELEASE1_RANGES
                or RANGE_HIGH_BASE <= offset < USER_BASE):
            if offset >= RANGE_HIGH_BASE:
                index, word = divmod(offset - RANGE_HIGH_BASE, 4)
                index += RELEASE1_RANGES
            else:
                index, word = divmod(offset - RANGE_BASE, 4)
            if word == 1 or word == 3:
                data &= 0xFF
            if word == 0:
                self.bases[index] = (self.bases[index] & ~0xFFFFFFFF) | data
            elif word == 1:
                self.bases[index] = (self.bases[index] & 0xFFFFFFFF) | ((data & 0xFF) << 32)
            elif word == 2:
                self.limits[index] = (self.limits[index] & ~0xFFFFFFFF) | data
            else:
                self.limits[index] = (self.limits[index] & 0xFFFFFFFF) | ((data & 0xFF) << 32)
        elif MASK_BASE <= offset < MASK_BASE + 4 * DATA_MASKS:
            index, word = divmod(offset - MASK_BASE, 4)
            target = self.masks if word < 2 else self.values
            if word % 2 == 0:
                target[index] = (target[index] & ~0xFFFFFFFF) | data
            else:
                target[index] = (target[index] & 0xFFFFFFFF) | (data << 32)
        elif COND_BASE <= offset < COND_BASE + 4 * CONDITIONS:
            index, word = divmod(offset - COND_BASE, 4)
            cond = self.conditions[index]
            if word == 0:
                cond.enable = data & 1
                cond.anomaly = (data >> 1) & 1
                cond.directions = (data >> 2) & 3
                cond.mask_enable = (data >> 4) & 1
                cond.mask_index = (data >> 5) & 7
                cond.responses = (data >> 8) & 0xF
                data &= 0xFFF
            elif word == 1:
                data &= (1 << RANGES) - 1
                cond.ranges = data
            elif word == 2:
                data &= 0xFFFF
                cond.id_value = data & 0xFF
                cond.id_mask = data >> 8
            else:
                data &= 0x1FFFFFF
                cond.latency_min = data & 0xFFFF
                cond.reorder_min = data >> 16
        elif USER_BASE <= offset < USER_BASE + CONDITIONS:
            cond = self.conditions[offset - USER_BASE]
            cond.user_value = data & 0xFFFF
            cond.user_mask = data >> 16
        else:
            return False
        self.registers[offset] = data
        return True

    # user writes at a given event, and the hold-off

    def schedule(self, cycle, position, count, writes):
        """Make `writes` (offset, data) at event `position` of record `cycle`, or at
        the first event after it, and hold off `count` events from there."""
        self.pending.append((cycle, position, count, writes))
        self.pending.sort(key=lambda item: item[:2])

    def advance(self, cycle):
        """Called once for every event as it reaches the match stage."""
        if cycle != self.event_cycle:
            self.event_cycle, self.event_position = cycle, 0
        position = self.event_position
        self.event_position += 1
        while self.pending and self.pending[0][:2] <= (cycle, position):
            _, _, count, writes = self.pending.pop(0)
            for offset, data in writes:
                self.write(offset, data)
            self.hold_left = count
        self.held = self.hold_left > 0
        if self.held:
            self.hold_left -= 1

    # beat tests

    def range_hits(self, addr):
        hits = 0
        for index in range(RANGES):
            if self.bases[index] <= addr <= self.limits[index]:
                hits |= 1 << index
        return hits

    def mask_ok(self, index, data, strobes):
        difference = (data ^ self.values[index]) & self.masks[index]
        for lane in range(8):
            if strobes >> lane & 1 and (difference >> (8 * lane)) & 0xFF:
                return False
        return True

    def user_hits(self, user):
        """Bit c set when condition c passes the user test; none in a hold-off."""
        if self.held:
            return 0
        return sum(1 << index for index, cond in enumerate(self.conditions)
                   if cond.user_ok(user))

    def beat_ok(self, write, addr, data, strobes, user):
        """Bit c set when the beat passes condition c's direction, range, mask and
        user tests."""
        ranges = self.range_hits(addr)
        users = self.user_hits(user)
        result = 0
        for index, cond in enumerate(self.conditions):
            if not cond.direction_ok(write) or not users >> index & 1:
                continue
            if cond.ranges and not cond.ranges & ranges:
                continue
            if cond.mask_enable and not self.mask_ok(cond.mask_index, data, strobes):
                continue
            result |= 1 << index
        return result

    # completion tests

    def completion_hits(self, write, axi_id, resp, latency, reorder, accumulated, user):
        result = 0
        users = self.user_hits(user)
        for index, cond in enumerate(self.conditions):
            if not cond.enable or cond.anomaly or not accumulated >> index & 1:
                continue
            if not users >> index & 1:
                continue
            if not cond.direction_ok(write) or not cond.id_ok(axi_id):
                continue
            if not cond.responses >> resp & 1:
                continue
            if latency < cond.latency_min or reorder < cond.reorder_min:
                continue
            result |= 1 << index
        return result

    def anomaly_hits(self, write, axi_id, user=None):
        """axi_id None means no ID test (a W beat that found no write). user None means
        no tracked transaction, which skips the user test but not the hold-off."""
        if self.held:
            return 0
        users = self.user_hits(user) if user is not None else (1 << CONDITIONS) - 1
        result = 0
        for index, cond in enumerate(self.conditions):
            if not cond.enable or not cond.anomaly or not cond.direction_ok(write):
                continue
            if not users >> index & 1:
                continue
            if axi_id is not None and not cond.id_ok(axi_id):
                continue
            result |= 1 << index
        return result
