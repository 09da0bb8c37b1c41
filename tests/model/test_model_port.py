# Reference model: beat addresses, matchers, conditions and transaction tracking of one port
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

from podmodel.frames import Record  # noqa: E402
from podmodel.matchers import PortMatch, beat_address  # noqa: E402
from podmodel.tracker import Overflow, PortTracker  # noqa: E402

FIXED, INCR, WRAP = 0, 1, 2
B, R, AW, W, AR, NONE = range(6)
NO_TRANSACTION, WRONG_LAST = 1, 2
MASK32 = 0xFFFFFFFF
TOP = (1 << 40) - 1


# Port register writes, offsets and fields from the port register table (Interface, Registers)

def range_regs(index, base, limit):
    at = 0x10 + 4 * index
    return [(at, base & MASK32), (at + 1, base >> 32), (at + 2, limit & MASK32),
            (at + 3, limit >> 32)]


def mask_regs(index, mask, value):
    at = 0x50 + 4 * index
    return [(at, mask & MASK32), (at + 1, mask >> 32), (at + 2, value & MASK32),
            (at + 3, value >> 32)]


def cond_regs(index, writes=True, reads=True, anomaly=False, mask=None, ranges=0,
              id_value=0, id_mask=0, responses=0xF, latency_min=0, reorder_min=0):
    control = 1 | int(anomaly) << 1 | int(writes) << 2 | int(reads) << 3 | responses << 8
    if mask is not None:
        control |= 1 << 4 | mask << 5
    at = 0x70 + 4 * index
    return [(at, control), (at + 1, ranges), (at + 2, id_value | id_mask << 8),
            (at + 3, latency_min | reorder_min << 16)]


# Record parts

def aw(axi_id, addr, length=0, size=3, burst=INCR, user=0):
    return dict(aw_valid=1, aw_id=axi_id, aw_addr=addr, aw_len=length, aw_size=size,
                aw_burst=burst, aw_user=user)


def w(data=0, strb=0xFF, last=1):
    return dict(w_valid=1, w_data=data, w_strb=strb, w_last=last)


def b(axi_id, resp=0):
    return dict(b_valid=1, b_id=axi_id, b_resp=resp)


def ar(axi_id, addr, length=0, size=3, burst=INCR, user=0):
    return dict(ar_valid=1, ar_id=axi_id, ar_addr=addr, ar_len=length, ar_size=size,
                ar_burst=burst, ar_user=user)


def r(axi_id, data=0, resp=0, last=1):
    return dict(r_valid=1, r_id=axi_id, r_data=data, r_resp=resp, r_last=last)


def record(*parts, trigger=0):
    fields = {'trigger': trigger}
    for part in parts:
        fields.update(part)
    return Record(**fields)


def match_with(settings):
    match = PortMatch()
    for offset, data in settings:
        assert match.write(offset, data), hex(offset)
    return match


def synced_tracker(*settings):
    """A port as it runs after power-on: every ID synchronized, hits enabled."""
    tracker = PortTracker(match_with([item for group in settings for item in group]))
    tracker.resume(0)
    for read in (0, 1):
        for axi_id in range(256):
            tracker.sync(read, axi_id, 0)
    tracker.hits_from = 0
    return tracker


def feed(tracker, stream, first=0):
    """stream holds one list of record parts per cycle; returns the events per cycle."""
    out = []
    for offset, parts in enumerate(stream):
        out.append(tracker.process(first + offset, record(*parts)))
    return out


def only(events, kind):
    found = [event for event in events if event.kind == kind]
    assert len(found) == 1, [event.kind for event in events]
    return found[0]


# Beat address (Matchers and conditions, Beat address)
BEATS = [
    (0x1000, 3, 3, INCR, [0x1000, 0x1008, 0x1010, 0x1018]),
    (0x1003, 2, 3, INCR, [0x1003, 0x1004, 0x1008, 0x100C]),
    (0x2001, 0, 2, INCR, [0x2001, 0x2002, 0x2003]),
    (0x3005, 1, 2, INCR, [0x3005, 0x3006, 0x3008]),
    (0x4007, 3, 1, INCR, [0x4007, 0x4008]),
    (0xFF_FFFF_FFF8, 3, 2, INCR, [0xFF_FFFF_FFF8, 0x0, 0x8]),
    (0xFF_FFFF_FFFD, 2, 1, INCR, [0xFF_FFFF_FFFD, 0x0]),
    (0x1000, 3, 1, INCR, [0x1000, 0x1008, 0x1010, 0x1018, 0x1020, 0x1028]),
    (0x1010, 3, 3, WRAP, [0x1010, 0x1018, 0x1000, 0x1008]),
    (0x204C, 2, 3, WRAP, [0x204C, 0x2040, 0x2044, 0x2048]),
    (0x300E, 1, 7, WRAP, [0x300E, 0x3000, 0x3002, 0x3004, 0x3006, 0x3008, 0x300A, 0x300C]),
    (0x5001, 0, 1, WRAP, [0x5001, 0x5000]),
    (0x5003, 0, 15, WRAP, [0x5003 + n for n in range(13)] + [0x5000, 0x5001, 0x5002]),
    (0x80, 3, 15, WRAP, [0x80 + 8 * n for n in range(16)]),
    (0x1013, 2, 1, WRAP, [0x1013, 0x1017, 0x1013]),
    # WRAPs other than 2, 4, 8 or 16 beats are rebuilt as INCR
    (0x30, 3, 2, WRAP, [0x30, 0x38, 0x40, 0x48]),
    (0x1010, 3, 0, WRAP, [0x1010, 0x1018, 0x1020]),
    (0x1F8, 3, 31, WRAP, [0x1F8 + 8 * n for n in range(33)]),
    (0x7FC, 2, 63, WRAP, [0x7FC, 0x800, 0x804]),
    (0x3FFE, 1, 127, WRAP, [0x3FFE, 0x4000, 0x4002]),
    (0x7FF8, 3, 255, WRAP, [0x7FF8, 0x8000, 0x8008]),
    (0xFF_FFFF_FFF8, 3, 3, WRAP, [0xFF_FFFF_FFF8, 0xFF_FFFF_FFE0, 0xFF_FFFF_FFE8,
                                  0xFF_FFFF_FFF0]),
    (0x1237, 0, 1, FIXED, [0x1237, 0x1237]),
    (0x2002, 1, 2, FIXED, [0x2002, 0x2002, 0x2002]),
    (0x1234, 2, 3, FIXED, [0x1234] * 4),
    (0xFF_FFFF_FFFF, 3, 2, FIXED, [0xFF_FFFF_FFFF] * 3),
    (0x1003, 2, 3, 3, [0x1003, 0x1004, 0x1008, 0x100C]),
]


@pytest.mark.parametrize('addr, size, length, burst, expected', BEATS)
def test_beat_address(addr, size, length, burst, expected):
    got = [beat_address(addr, size, length, burst, beat) for beat in range(len(expected))]
    assert got == expected


# Range test, inclusive, base above limit matches nothing (Matchers and conditions, Beat tests)
RANGE_SETTINGS = (range_regs(0, 0x1000, 0x1FFF) + range_regs(1, 0x5000, 0x4000)
                  + range_regs(2, 0x7, 0x7) + range_regs(3, 0xAB_0000_0000, 0xAB_FFFF_FFFF)
                  + range_regs(15, 0, TOP))
RANGE_BITS = 1 << 0 | 1 << 1 | 1 << 2 | 1 << 3 | 1 << 15


@pytest.mark.parametrize('addr, expected', [
    (0x0FFF, [15]), (0x1000, [0, 15]), (0x1FFF, [0, 15]), (0x2000, [15]),
    (0x4000, [15]), (0x4800, [15]), (0x5000, [15]),
    (0x6, [15]), (0x7, [2, 15]), (0x8, [15]),
    (0xAA_FFFF_FFFF, [15]), (0xAB_0000_0000, [3, 15]), (0xAB_1234_5678, [3, 15]),
    (0xAB_FFFF_FFFF, [3, 15]), (0xAC_0000_0000, [15]), (TOP, [15]),
])
def test_range_hits(addr, expected):
    match = match_with(RANGE_SETTINGS)
    assert match.range_hits(addr) & RANGE_BITS == sum(1 << bit for bit in expected)


# Data mask with strobes (Matchers and conditions, Beat tests)
MASK_SETTINGS = (mask_regs(0, 0xFF00, 0x5500)
                 + mask_regs(1, 0xF0F0F0F0_F0F0F0F0, 0xA0A0A0A0_A0A0A0A0)
                 + mask_regs(7, 0xFF00_0000_0000_0000, 0x8100_0000_0000_0000))


@pytest.mark.parametrize('index, data, strobes, expected', [
    (0, 0x5500, 0xFF, True),
    (0, 0x0000, 0xFF, False),
    (0, 0x0000, 0x01, True),
    (0, 0x0000, 0x02, False),
    (0, 0x0000, 0x00, True),
    (0, 0x5A00, 0xFF, False),
    (0, 0xFFFF_FFFF_FFFF_55FF, 0xFF, True),
    (1, 0xAFA1A2A3_A4A5A6A7, 0xFF, True),
    (1, 0xAFA1A2A3_A4A5A6B7, 0xFF, False),
    (1, 0xAFA1A2A3_A4A5A6B7, 0xFE, True),
    (7, 0x81FF_FFFF_FFFF_FFFF, 0xFF, True),
    (7, 0x0000_0000_0000_0000, 0x7F, True),
    (7, 0x0000_0000_0000_0000, 0x80, False),
])
def test_mask(index, data, strobes, expected):
    assert match_with(MASK_SETTINGS).mask_ok(index, data, strobes) is expected


# Range and mask must hold on the same beat (Matchers and conditions, Conditions)
@pytest.mark.parametrize('data, fires', [
    ([0x00, 0x00, 0xAA, 0x00], False),
    ([0xAA, 0x00, 0x00, 0x00], True),
    ([0x00, 0xAA, 0x00, 0x00], True),
    ([0x00, 0x00, 0x00, 0xAA], False),
])
def test_joint_beat_evaluation(data, fires):
    tracker = synced_tracker(range_regs(0, 0x1000, 0x100F), mask_regs(0, 0xFF, 0xAA),
                             cond_regs(0, writes=False, ranges=1, mask=0))
    stream = [[ar(1, 0x1000, length=3)]] + [[r(1, value, last=int(n == 3))]
                                             for n, value in enumerate(data)]
    events = feed(tracker, stream)
    beats = [only(events[1 + n], R) for n in range(4)]
    assert [event.addr for event in beats] == [0x1000, 0x1008, 0x1010, 0x1018]
    assert [event.completion for event in beats] == [False, False, False, True]
    assert beats[3].hits & 1 == int(fires)
    assert beats[3].txn_addr == 0x1000


# A write beat with no strobe matches every mask (Matchers and conditions, Beat tests)
@pytest.mark.parametrize('strobes, fires', [(0x00, True), (0x01, True), (0x02, False),
                                            (0xFF, False)])
def test_write_mask_strobes(strobes, fires):
    tracker = synced_tracker(mask_regs(1, 0xFF00, 0x5500), cond_regs(0, reads=False, mask=1))
    events = feed(tracker, [[aw(4, 0x800), w(0x0000, strobes)], [b(4)]])
    done = only(events[1], B)
    assert done.completion
    assert done.hits & 1 == int(fires)


# R beats count every strobe (Matchers and conditions, Beat tests)
def test_read_mask_counts_every_byte():
    tracker = synced_tracker(mask_regs(1, 0xFF00, 0x5500), cond_regs(0, writes=False, mask=1))
    events = feed(tracker, [[ar(4, 0x800)], [r(4, 0x0000)], [ar(5, 0x900)], [r(5, 0x5500)]])
    assert only(events[1], R).hits & 1 == 0
    assert only(events[3], R).hits & 1 == 1


# Direction select (Matchers and conditions, Conditions)
def test_direction_select():
    tracker = synced_tracker(cond_regs(0, writes=True, reads=False),
                             cond_regs(1, writes=False, reads=True))
    events = feed(tracker, [[aw(1, 0x10), w(), ar(1, 0x20)], [b(1), r(1)]])
    assert only(events[1], B).hits & 3 == 0b01
    assert only(events[1], R).hits & 3 == 0b10


# Read response is the highest code over its beats, write response is B's (Matchers and
# conditions, Conditions)
def test_response_set():
    tracker = synced_tracker(cond_regs(0, writes=True, reads=True, responses=0b0100),
                             cond_regs(1, writes=True, reads=True, responses=0b0001),
                             cond_regs(2, writes=True, reads=True, responses=0b1000),
                             cond_regs(3, writes=True, reads=True, responses=0b0010))
    stream = [
        [ar(1, 0x100, length=2)],
        [r(1, resp=0, last=0)], [r(1, resp=2, last=0)], [r(1, resp=0, last=1)],
        [ar(2, 0x200, length=2)],
        [r(2, resp=1, last=0)], [r(2, resp=3, last=0)], [r(2, resp=0, last=1)],
        [aw(3, 0x300), w()],
        [b(3, resp=1)],
    ]
    events = feed(tracker, stream)
    assert only(events[3], R).hits & 0xF == 0b0001
    assert only(events[7], R).hits & 0xF == 0b0100
    assert only(events[9], B).hits & 0xF == 0b1000


# ID value and mask (Matchers and conditions, Conditions)
@pytest.mark.parametrize('axi_id, expected', [(0x30, 0b11), (0x3F, 0b11), (0x40, 0b10),
                                              (0x20, 0b10), (0x99, 0b10)])
def test_id_value_mask(axi_id, expected):
    tracker = synced_tracker(cond_regs(0, id_value=0x30, id_mask=0xF0),
                             cond_regs(1, id_value=0x55, id_mask=0x00))
    events = feed(tracker, [[ar(axi_id, 0x40)], [r(axi_id)]])
    assert only(events[1], R).hits & 0b11 == expected


# Latency minimum (Matchers and conditions, Conditions; Port data path, Transaction tracking)
def test_latency_minimum():
    tracker = synced_tracker(cond_regs(0, latency_min=4), cond_regs(1, latency_min=5),
                             cond_regs(2, latency_min=0))
    events = feed(tracker, [[ar(6, 0x40)], [], [], [], [r(6)]], first=10)
    done = only(events[4], R)
    assert done.latency == 4
    assert done.hits & 0b111 == 0b101


# Reorder distance for thresholds 0 to 3 (Port data path, Transaction tracking)
def test_reorder_distance_thresholds():
    tracker = synced_tracker(*(cond_regs(t, writes=False, reorder_min=t) for t in range(4)))
    stream = [[ar(axi_id, 0x100 * axi_id)] for axi_id in range(6)]
    order = [3, 1, 0, 2, 5, 4]
    stream += [[r(axi_id)] for axi_id in order]
    events = feed(tracker, stream)
    done = [only(events[6 + n], R) for n in range(6)]
    assert [event.txn_addr for event in done] == [0x100 * axi_id for axi_id in order]
    assert [event.reorder for event in done] == [0, 2, 3, 1, 0, 1]
    assert [event.hits & 0xF for event in done] == [0b0001, 0b0111, 0b1111, 0b0011,
                                                    0b0001, 0b0011]


# Writes and reads are numbered apart (Port data path, Transaction tracking)
def test_reorder_distance_per_direction():
    tracker = synced_tracker()
    events = feed(tracker, [[aw(0, 0x10), w()], [ar(0, 0x20)], [aw(1, 0x30), w()],
                            [b(1)], [b(0)], [r(0)]])
    assert only(events[3], B).reorder == 0
    assert only(events[4], B).reorder == 1
    assert only(events[5], R).reorder == 0


# Completion with no outstanding transaction (Port data path, Transaction tracking; Matchers and
# conditions, Conditions)
def test_anomaly_no_transaction():
    tracker = synced_tracker(cond_regs(0, anomaly=True, writes=True, reads=False),
                             cond_regs(1, anomaly=True, writes=False, reads=True),
                             cond_regs(2, anomaly=True, id_value=8, id_mask=0xFF),
                             cond_regs(3))
    events = feed(tracker, [[b(9)], [r(9)]])
    lone_b, lone_r = only(events[0], B), only(events[1], R)
    assert lone_b.anomaly == NO_TRANSACTION and not lone_b.completion
    assert lone_r.anomaly == NO_TRANSACTION and not lone_r.completion
    assert lone_b.hits & 0xF == 0b0001
    assert lone_r.hits & 0xF == 0b0010


# RLAST before the last beat fires anomaly conditions only (Port data path, Transaction
# tracking; Matchers and conditions, Conditions)
def test_anomaly_rlast_early():
    tracker = synced_tracker(cond_regs(0, anomaly=True), cond_regs(1))
    events = feed(tracker, [[ar(2, 0x100, length=3)], [r(2, last=0)], [r(2, last=1)],
                            [r(2, last=1)]])
    first, early, stray = (only(events[n], R) for n in (1, 2, 3))
    assert first.anomaly == 0 and not first.completion
    assert early.anomaly == WRONG_LAST
    assert early.completion and early.addr == 0x108 and early.txn_addr == 0x100
    assert early.hits & 0b11 == 0b01
    assert stray.anomaly == NO_TRANSACTION
    assert stray.hits & 0b11 == 0b01


# RLAST missing at the last beat, beats keep counting (Port data path, Transaction tracking)
def test_anomaly_rlast_late():
    tracker = synced_tracker(cond_regs(0, anomaly=True))
    events = feed(tracker, [[ar(3, 0x200, length=1)], [r(3, last=0)], [r(3, last=0)],
                            [r(3, last=1)]])
    beats = [only(events[n], R) for n in (1, 2, 3)]
    assert [event.addr for event in beats] == [0x200, 0x208, 0x210]
    assert beats[0].anomaly == 0
    assert beats[1].anomaly == WRONG_LAST and not beats[1].completion
    assert beats[1].hits & 1
    assert beats[2].completion and beats[2].txn_addr == 0x200


# WLAST on the first of two beats (Port data path, Transaction tracking)
def test_anomaly_wlast_early():
    tracker = synced_tracker(cond_regs(0, anomaly=True, reads=False, id_value=5,
                                       id_mask=0xFF))
    events = feed(tracker, [[aw(5, 0x500, length=1), w(last=1)]])
    beat = only(events[0], W)
    assert beat.anomaly == WRONG_LAST
    assert beat.id == 5
    assert beat.hits & 1


# The AW's beat count ends the write's data, WLAST only flags (Port data path, Transaction
# tracking)
def test_wlast_early_beat_count_decides():
    tracker = synced_tracker()
    events = feed(tracker, [[aw(5, 0x500, length=1), w(0x01, last=1)], [w(0x02, last=1)],
                            [aw(6, 0x600), w(0x03, last=1)], [b(5)], [b(6)]])
    second = only(events[1], W)
    assert (second.id, second.addr, second.anomaly) == (5, 0x508, 0)
    third = only(events[2], W)
    assert (third.id, third.addr) == (6, 0x600)
    assert only(events[3], B).completion and only(events[4], B).completion


# Split order B, R, AW, W, AR and the end-of-cycle flag (Port data path, Event split)
def test_split_order():
    tracker = synced_tracker()
    events = feed(tracker, [[aw(1, 0x10), w()], [ar(2, 0x20)], [],
                            [b(1), r(2), aw(3, 0x30), w(), ar(4, 0x40)]])
    last = events[3]
    assert [event.kind for event in last] == [B, R, AW, W, AR]
    assert [event.end_of_cycle for event in last] == [False, False, False, False, True]
    assert last[0].completion and last[0].txn_addr == 0x10
    assert last[1].completion and last[1].txn_addr == 0x20
    assert last[3].id == 3 and last[3].addr == 0x30 and not last[3].staged
    assert [event.kind for event in events[2]] == [NONE]
    assert events[2][0].end_of_cycle


# Completions of one ID in request order (Port data path, Transaction tracking)
def test_per_id_order():
    tracker = synced_tracker()
    events = feed(tracker, [[ar(5, 0x100)], [ar(5, 0x200)], [ar(6, 0x300)],
                            [r(6)], [r(5)], [r(5)]])
    assert [only(events[n], R).txn_addr for n in (3, 4, 5)] == [0x300, 0x100, 0x200]
    assert [only(events[n], R).latency for n in (3, 4, 5)] == [1, 4, 4]


# Back-to-back and interleaved beats (Port data path, Transaction tracking)
def test_back_to_back_and_interleaved_beats():
    tracker = synced_tracker()
    stream = [[ar(7, 0x1000, length=3)], [r(7, last=0)], [r(7, last=0)], [r(7, last=0)],
              [r(7)],
              [ar(1, 0x100, length=1)], [ar(2, 0x200, length=1)],
              [r(1, last=0)], [r(2, last=0)], [r(1)], [r(2)]]
    events = feed(tracker, stream)
    beats = [only(events[n], R) for n in range(1, 5)]
    assert [event.addr for event in beats] == [0x1000, 0x1008, 0x1010, 0x1018]
    assert [event.completion for event in beats] == [False, False, False, True]
    mixed = [only(events[n], R) for n in range(7, 11)]
    assert [event.addr for event in mixed] == [0x100, 0x200, 0x108, 0x208]
    assert [event.completion for event in mixed] == [False, False, True, True]
    assert mixed[2].txn_addr == 0x100 and mixed[3].txn_addr == 0x200


# ID reused in the cycle of its completion (Port data path, Event split and Transaction tracking)
def test_id_reuse_after_completion():
    tracker = synced_tracker(cond_regs(0, latency_min=2))
    events = feed(tracker, [[ar(9, 0xA00), aw(3, 0x300), w()], [], [],
                            [r(9), ar(9, 0xB00), b(3), aw(3, 0x400), w()],
                            [r(9), b(3)]])
    assert only(events[3], R).txn_addr == 0xA00 and only(events[3], R).latency == 3
    assert only(events[3], B).txn_addr == 0x300
    assert only(events[3], W).addr == 0x400
    second_read, second_write = only(events[4], R), only(events[4], B)
    assert second_read.completion and second_read.txn_addr == 0xB00
    assert second_read.latency == 1 and second_read.hits & 1 == 0
    assert second_write.completion and second_write.txn_addr == 0x400


# First W beat in its AW's cycle (Port data path, Event split)
def test_w_in_aw_cycle():
    tracker = synced_tracker(mask_regs(0, 0xFF, 0x5C), cond_regs(0, reads=False, mask=0))
    events = feed(tracker, [[aw(6, 0x600, length=1), w(0x5C, last=0)], [w(0x00, last=1)],
                            [b(6)]])
    assert [event.kind for event in events[0]] == [AW, W]
    first = events[0][1]
    assert (first.staged, first.id, first.addr) == (False, 6, 0x600)
    assert only(events[1], W).addr == 0x608
    assert only(events[2], B).hits & 1


# W leading its AW is staged and replayed (Port data path, Transaction tracking)
def test_w_leading_aw_replayed():
    tracker = synced_tracker(range_regs(0, 0x48, 0x48), mask_regs(0, 0xFF, 0xD1),
                             cond_regs(0, reads=False, ranges=1, mask=0))
    events = feed(tracker, [[w(0xD0, last=0)], [w(0xD1, last=1)],
                            [aw(4, 0x40, length=1)], [b(4)]])
    assert only(events[0], W).staged and only(events[1], W).staged
    replayed = [event for event in events[2] if event.kind == W]
    assert events[2][0].kind == AW
    assert len(replayed) == 2 and all(event.replay for event in replayed)
    assert [event.addr for event in replayed] == [0x40, 0x48]
    assert [event.data for event in replayed] == [0xD0, 0xD1]
    done = only(events[3], B)
    assert done.completion and done.hits & 1


# B right behind its last W (Port data path, Transaction tracking)
def test_b_right_behind_last_w():
    tracker = synced_tracker(mask_regs(0, 0xFF, 0x77), cond_regs(0, reads=False, mask=0))
    events = feed(tracker, [[aw(2, 0x20, length=1)], [w(0x00, last=0)], [w(0x77, last=1)],
                            [b(2)]])
    assert [only(events[n], W).addr for n in (1, 2)] == [0x20, 0x28]
    done = only(events[3], B)
    assert done.completion and done.latency == 3 and done.hits & 1


# B before the write's data: the leftover beats leave with ID 0 and address 0, dropped,
# whether the slot stays free or a later write takes it (Context pipeline, Output)
def test_b_before_last_w():
    tracker = synced_tracker(cond_regs(0, reads=False), cond_regs(1, anomaly=True))
    events = feed(tracker, [[aw(2, 0x20, length=3)], [w(0xA0, last=0)], [w(0xA1, last=0)],
                            [b(2)], [w(0xA2, last=0)], [aw(3, 0x300, length=1)],
                            [w(0xA3, last=0)], [w(0x30, last=0)], [w(0x31, last=1)], [b(3)]])
    first = only(events[1], W)
    assert (first.id, first.addr, first.txn_addr, first.dropped) == (2, 0x20, 0x20, False)
    done = only(events[3], B)
    assert done.completion and done.hits & 1
    for cycle in (4, 6):
        beat = only(events[cycle], W)
        assert (beat.id, beat.addr, beat.txn_addr, beat.dropped) == (0, 0, 0, True), cycle
        assert beat.anomaly == 0 and beat.hits == 0 and not beat.completion
    later = [only(events[cycle], W) for cycle in (7, 8)]
    assert [(beat.id, beat.addr, beat.dropped) for beat in later] == [(3, 0x300, False),
                                                                      (3, 0x308, False)]
    assert only(events[9], B).hits & 1
    assert tracker.anomalies == 0


# Exactly 256 outstanding per direction, 257th overflows (Port data path, Transaction tracking)
def test_outstanding_reads_limit():
    tracker = synced_tracker()
    feed(tracker, [[ar(n % 256, 0x40 * n)] for n in range(256)])
    feed(tracker, [[r(0), ar(0, 0x8000)]], first=256)
    with pytest.raises(Overflow):
        tracker.process(257, record(ar(1, 0x9000)))


def test_outstanding_writes_limit():
    tracker = synced_tracker()
    feed(tracker, [[aw(n % 256, 0x40 * n), w()] for n in range(256)])
    events = feed(tracker, [[b(0), aw(0, 0x8000), w()]], first=256)
    assert only(events[0], B).completion
    with pytest.raises(Overflow):
        tracker.process(257, record(aw(1, 0x9000), w()))


# 16 W beats may wait, the 17th overflows (Port data path, Transaction tracking)
def test_staging_limit():
    tracker = synced_tracker()
    events = feed(tracker, [[w(n, last=int(n == 15))] for n in range(16)])
    assert all(only(cycle, W).staged for cycle in events)
    with pytest.raises(Overflow):
        tracker.process(16, record(w(16)))


def test_staging_full_then_replayed():
    tracker = synced_tracker()
    feed(tracker, [[w(n, last=int(n == 15))] for n in range(16)])
    events = feed(tracker, [[aw(8, 0x1000, length=15)], [b(8)]], first=16)
    replayed = [event for event in events[0] if event.kind == W]
    assert [event.addr for event in replayed] == [0x1000 + 8 * n for n in range(16)]
    assert [event.data for event in replayed] == list(range(16))
    assert only(events[1], B).completion
