# Reference model: flush, overflow and resynchronization of a port
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from podmodel.tracker import PortTracker  # noqa: E402
from test_model_pod import (SETTLE, Traffic, log_of, port_settings,  # noqa: E402
                            run)
from test_model_port import (B, R, W, ar, aw, b, cond_regs, mask_regs,  # noqa: E402
                             match_with, only, r, record, w)


def resumed_tracker(balance, settings=(), synced=None, counts=None):
    """A port at its resume point. synced lists the (read, id) pairs whose kind 1 entry
    has arrived, or None for all of them; counts gives their outstanding counts."""
    tracker = PortTracker(match_with(settings))
    tracker.flush()
    tracker.resume(balance)
    counts = counts or {}
    pairs = synced if synced is not None else [(read, axi_id) for read in (0, 1)
                                               for axi_id in range(256)]
    for read, axi_id in pairs:
        tracker.sync(read, axi_id, counts.get((read, axi_id), 0))
    tracker.hits_from = 0
    return tracker


def feed(tracker, stream, first=0):
    return [tracker.process(first + offset, record(*parts)) for offset, parts in
            enumerate(stream)]


# Positive balance discards the owed beats (Port data path, Resynchronization after a flush,
# step 2)
def test_positive_balance_discards():
    tracker = resumed_tracker(2, mask_regs(0, 0xFF, 0x33) + cond_regs(0, reads=False, mask=0))
    events = feed(tracker, [[w(0x11, last=0)], [w(0x22, last=1)], [aw(1, 0x100)], [w(0x33)],
                            [b(1)]])
    for cycle in (0, 1):
        beat = only(events[cycle], W)
        assert beat.dropped and not beat.staged
    beat = only(events[3], W)
    assert (beat.id, beat.addr, beat.dropped) == (1, 0x100, False)
    done = only(events[4], B)
    assert done.completion and done.hits & 1


# Negative balance spans writes X and Y, Z gets its own beat (Port data path, Resynchronization
# after a flush, step 2)
def test_negative_balance_across_two_writes():
    settings = cond_regs(0, reads=False) + mask_regs(0, 0xFF, 0x33) + \
        cond_regs(1, reads=False, mask=0)
    tracker = resumed_tracker(-2, settings)
    events = feed(tracker, [[aw(1, 0x100)], [aw(2, 0x200)], [aw(3, 0x300), w(0x33)],
                            [b(1)], [b(2)], [b(3)]])
    beat = only(events[2], W)
    assert (beat.id, beat.addr) == (3, 0x300)
    x_done, y_done, z_done = (only(events[n], B) for n in (3, 4, 5))
    assert x_done.hits == 0 and x_done.dropped
    assert y_done.hits == 0 and y_done.dropped
    assert z_done.completion and z_done.hits & 0b11 == 0b11 and not z_done.dropped


# A deficit smaller than the first write leaves it one beat to take (Port data path,
# Resynchronization after a flush, step 2)
def test_negative_balance_inside_first_write():
    settings = cond_regs(0, reads=False) + mask_regs(0, 0xFF, 0x33) + \
        cond_regs(1, reads=False, mask=0)
    tracker = resumed_tracker(-2, settings)
    events = feed(tracker, [[aw(1, 0x100, length=2)], [aw(2, 0x200)], [w(0x44)], [w(0x33)],
                            [b(1)], [b(2)]])
    assert (only(events[2], W).id, only(events[2], W).addr) == (1, 0x110)
    assert (only(events[3], W).id, only(events[3], W).addr) == (2, 0x200)
    assert only(events[4], B).hits == 0
    assert only(events[5], B).hits & 0b11 == 0b11


# Completions of an unsynchronized ID are counted and dropped (Port data path, Resynchronization
# after a flush, step 3)
def test_unsynchronized_read_dropped():
    tracker = resumed_tracker(0, cond_regs(0), synced=[(1, 5)])
    events = feed(tracker, [[ar(6, 0x600)], [ar(5, 0x500)], [r(6)], [r(5)]])
    lost = only(events[2], R)
    assert lost.dropped and not lost.completion and lost.anomaly == 0 and lost.hits == 0
    done = only(events[3], R)
    assert done.completion and done.txn_addr == 0x500 and done.hits & 1
    assert tracker.untracked == 1
    assert tracker.anomalies == 0


# An AW of an unsynchronized ID holds its place for its W beats (Port data path,
# Resynchronization after a flush, step 3)
def test_unsynchronized_write_placeholder():
    settings = mask_regs(0, 0xFF, 0x33) + cond_regs(0, reads=False, mask=0)
    tracker = resumed_tracker(0, settings, synced=[(0, 2)])
    events = feed(tracker, [[aw(1, 0x100, length=1)], [aw(2, 0x200)], [w(0x11, last=0)],
                            [w(0x22)], [w(0x33)], [b(1)], [b(2)]])
    for cycle in (2, 3):
        beat = only(events[cycle], W)
        assert (beat.id, beat.addr, beat.txn_addr, beat.dropped) == (1, 0, 0, True), cycle
    beat = only(events[4], W)
    assert (beat.id, beat.addr, beat.dropped) == (2, 0x200, False)
    lost = only(events[5], B)
    assert lost.dropped and not lost.completion and lost.hits == 0
    done = only(events[6], B)
    assert done.completion and done.hits & 1


# Kind 1 count sets the skip, R beats up to each RLAST are dropped (Port data path,
# Resynchronization after a flush, step 4)
def test_skip_count():
    tracker = resumed_tracker(0, cond_regs(0, writes=False), counts={(1, 4): 2})
    events = feed(tracker, [[ar(4, 0x900)], [r(4, last=0)], [r(4)], [r(4)], [r(4)]])
    for cycle in (1, 2, 3):
        beat = only(events[cycle], R)
        assert beat.dropped and not beat.completion and beat.hits == 0, cycle
    done = only(events[4], R)
    assert done.completion and done.txn_addr == 0x900 and done.latency == 4
    assert done.hits & 1


# Four reads of one ID kept outstanding across a loss (Port data path, Resynchronization
# after a flush, steps 3 and 4)
def test_four_reads_of_one_id_across_loss():
    everything_but_7 = [(read, axi_id) for read in (0, 1) for axi_id in range(256)
                        if (read, axi_id) != (1, 7)]
    tracker = resumed_tracker(0, cond_regs(0, writes=False, id_value=7, id_mask=0xFF),
                              synced=everything_but_7)
    before = feed(tracker, [[r(7)], [ar(7, 0x500)], [r(7)]])
    tracker.sync(1, 7, 3)
    after = feed(tracker, [[ar(7, 0x600)], [r(7)], [r(7)], [r(7), ar(7, 0x700)], [r(7)],
                           [ar(7, 0x800)], [r(7)], [r(7)]], first=3)
    for cycle in (0, 2):
        assert only(before[cycle], R).dropped
    for index in (1, 2, 3):
        assert only(after[index], R).dropped and only(after[index], R).hits == 0
    done = [only(after[index], R) for index in (4, 6, 7)]
    assert [event.completion for event in done] == [True, True, True]
    assert [event.txn_addr for event in done] == [0x600, 0x700, 0x800]
    assert [event.latency for event in done] == [4, 3, 2]
    assert all(event.hits & 1 for event in done)


# A new kind 1 entry for an ID already synchronized changes nothing (Port data path,
# Resynchronization after a flush, step 4)
def test_second_sync_ignored():
    tracker = resumed_tracker(0, cond_regs(0), counts={(1, 4): 0})
    tracker.sync(1, 4, 5)
    events = feed(tracker, [[ar(4, 0x40)], [r(4)]])
    assert only(events[1], R).completion


# Cable pull with a positive balance, settle window (Link format, Idle frame kinds; Port data
# path, Resynchronization after a flush)
def test_pull_positive_balance():
    traffic = Traffic()
    traffic.add(0, 10, aw(1, 0x100, length=3))
    traffic.add(0, 11, w(0x11, last=0))
    traffic.add(0, 12, w(0x12, last=0))
    traffic.add(0, 16, w(0x13, last=0), ar(9, 0x900))
    traffic.add(0, 17, w(0x14, last=1), r(9))
    traffic.add(0, 18, aw(2, 0x2000), w(0x33), ar(9, 0x980))
    traffic.add(0, 19, b(1))
    traffic.add(0, 20, b(2))
    traffic.add(0, 21, r(9))
    settings = [(0, SETTLE, 2)] + port_settings(0, mask_regs(0, 0xFF, 0x33)
                                                + cond_regs(0, reads=False, mask=0)
                                                + cond_regs(1, writes=False))
    results = run(traffic, 30, settings, pulls=[(0, 12, 15)], resume={0: [16]})
    hits = [(hit['cycle'], hit['port'], hit['condition'], hit['read'], hit['id'], hit['addr'],
             hit['latency']) for hit in results['hits']]
    assert hits == [(20, 0, 0, 0, 2, 0x2000, 2), (21, 0, 1, 1, 9, 0x980, 3)]
    loss = log_of(results, 'loss')
    assert [(item['port'], item['cycle'], item['reason']) for item in loss] == [(0, 11, 8)]
    assert [item['cycle'] for item in log_of(results, 'resume')] == [16]
    assert [item['cycle'] for item in log_of(results, 'hitson')] == [18]
    assert results['counters'][0]['LOSSES'] == 1
    assert results['counters'][0]['ANOMALIES'] == 0
    assert results['counters'][0]['UNTRACKED'] == 1
    writes = [item for item in results['latency'] if item['port'] == 0 and item['read'] == 0]
    assert (writes[0]['count'], writes[0]['minimum']) == (1, 2)


# Cable pull with W leading, deficit across two writes (Port data path, Resynchronization
# after a flush, steps 2, 5 and 6; History, latency and trace, Latency)
def test_pull_negative_balance():
    traffic = Traffic()
    traffic.add(1, 10, w(0xA1))
    traffic.add(1, 12, w(0xB1))
    traffic.add(1, 15, aw(1, 0x100))
    traffic.add(1, 17, aw(2, 0x200))
    traffic.add(1, 18, aw(3, 0x300), w(0x33))
    traffic.add(1, 19, b(1))
    traffic.add(1, 20, b(2))
    traffic.add(1, 21, b(3))
    settings = [(0, SETTLE, 2)] + port_settings(1, cond_regs(0, reads=False)
                                                + mask_regs(0, 0xFF, 0x33)
                                                + cond_regs(1, reads=False, mask=0))
    results = run(traffic, 30, settings, pulls=[(1, 11, 14)], resume={1: [15]})
    assert [item['cycle'] for item in log_of(results, 'hitson')] == [17]
    hits = [(hit['cycle'], hit['port'], hit['condition'], hit['id'], hit['addr'])
            for hit in results['hits']]
    assert hits == [(21, 1, 0, 3, 0x300), (21, 1, 1, 3, 0x300)]

    # the second absorbing write is eligible, so it counts although it never fires
    writes = [item for item in results['latency'] if item['port'] == 1 and item['read'] == 0]
    assert [(item['count'], item['minimum'], item['maximum'], item['total'])
            for item in writes] == [(2, 3, 3, 6)]


# Hits wait for every ID and the settle window and take only reads requested from then on,
# other ports lose nothing (Port data path, Resynchronization after a flush, steps 3 to 6)
def test_pull_four_reads_and_late_sync():
    traffic = Traffic()
    for n in range(4):
        traffic.add(2, 2 + n, ar(7, 0x100 * (n + 1)))
    traffic.read(3, 1, 8, addr=0x3000, latency=3)
    traffic.add(2, 10, ar(3, 0x3100))
    traffic.add(2, 11, r(7))
    traffic.add(2, 12, ar(7, 0x500), r(3))
    traffic.add(2, 13, r(7), ar(3, 0x3300))
    traffic.add(2, 14, ar(7, 0x600))
    traffic.add(2, 15, r(7), ar(3, 0x3400))
    traffic.add(2, 16, r(7))
    traffic.add(2, 17, r(7), ar(7, 0x700))
    traffic.add(2, 18, r(7))
    traffic.add(2, 19, r(3))
    traffic.add(2, 20, r(7))
    traffic.add(2, 21, r(3))
    settings = [(0, SETTLE, 2)]
    settings += port_settings(2, cond_regs(0, writes=False)
                              + cond_regs(1, writes=False, id_value=3, id_mask=0xFF))
    settings += port_settings(3, cond_regs(0))
    results = run(traffic, 30, settings, pulls=[(2, 6, 9)], resume={2: [10]},
                  syncs={2: {(1, 7): 14}})
    hits = [(hit['cycle'], hit['port'], hit['condition'], hit['id'], hit['addr'],
             hit['latency']) for hit in results['hits']]
    assert hits == [(8, 3, 0, 1, 0x3000, 3),
                    (18, 2, 0, 7, 0x600, 4),
                    (20, 2, 0, 7, 0x700, 3),
                    (21, 2, 0, 3, 0x3400, 6), (21, 2, 1, 3, 0x3400, 6)]
    assert [item['cycle'] for item in log_of(results, 'hitson')] == [14]
    assert results['counters'][2]['ANOMALIES'] == 0
    assert results['counters'][2]['UNTRACKED'] == 5
    assert results['counters'][3]['LOSSES'] == 0
    reads = [item for item in results['latency'] if item['port'] == 2 and item['read'] == 1]
    assert [(item['count'], item['minimum'], item['maximum'], item['total'])
            for item in reads] == [(3, 3, 6, 13)]


# After a pull, a read requested one cycle before the hit-enable cycle neither fires nor
# counts in latency, and one requested at it does (Port data path, Resynchronization after a
# flush, steps 5 and 6; History, latency and trace, Latency)
def test_pull_eligibility_boundary():
    traffic = Traffic()
    traffic.add(0, 12, ar(1, 0x100))
    traffic.add(0, 13, ar(2, 0x200))
    traffic.add(0, 15, r(2))
    traffic.add(0, 17, r(1))
    settings = [(0, SETTLE, 4)] + port_settings(0, cond_regs(0, writes=False))
    results = run(traffic, 30, settings, pulls=[(0, 5, 8)], resume={0: [9]})
    assert [item['cycle'] for item in log_of(results, 'hitson')] == [13]
    hits = [(hit['cycle'], hit['port'], hit['condition'], hit['read'], hit['id'], hit['addr'],
             hit['latency']) for hit in results['hits']]
    assert hits == [(15, 0, 0, 1, 2, 0x200, 2)]
    assert results['counters'][0]['HITS'] == 1
    reads = [item for item in results['latency'] if item['port'] == 0 and item['read'] == 1]
    assert [(item['count'], item['minimum'], item['maximum'], item['total'], item['bins'])
            for item in reads] == [(1, 2, 2, 2, {'2': 1})]


# Sequence numbers count a request that got no slot, so the reorder distance spans it (Port
# data path, Transaction tracking; Resynchronization after a flush)
def test_reorder_distance_counts_untracked_request():
    all_but_6 = [(read, axi_id) for read in (0, 1) for axi_id in range(256)
                 if (read, axi_id) != (1, 6)]
    tracker = resumed_tracker(0, cond_regs(0, writes=False, reorder_min=2), synced=all_but_6)
    events = feed(tracker, [[ar(4, 0x400)], [ar(6, 0x600)], [ar(5, 0x500)], [r(5)], [r(4)]])
    later, earlier = only(events[3], R), only(events[4], R)
    assert (later.completion, later.txn_addr, later.reorder) == (True, 0x500, 0)
    assert later.hits & 1 == 0

    # numbers 0, 1 and 2 went to the reads of IDs 4, 6 and 5
    assert (earlier.completion, earlier.txn_addr, earlier.reorder) == (True, 0x400, 2)
    assert earlier.hits & 1


# 257 outstanding reads flush the port (Port data path, Transaction tracking; Interface,
# Breakpoint log)
def test_overflow_logged_and_flushed():
    traffic = Traffic()
    for n in range(257):
        traffic.add(0, n, ar(n & 0xFF, 0x40 * n))
    results = run(traffic, 300, [])
    overflow = log_of(results, 'overflow')
    assert [(item['port'], item['cycle']) for item in overflow] == [(0, 256)]
    assert results['counters'][0]['OVERFLOWS'] == 1
    assert results['counters'][0]['OUTSTANDING'] & 0x1FF0000 == 0


# 17 staged W beats flush the port (Port data path, Transaction tracking)
def test_staging_overflow_logged():
    traffic = Traffic()
    for n in range(17):
        traffic.add(1, n, w(n, last=int(n == 16)))
    results = run(traffic, 40, [])
    assert [(item['port'], item['cycle']) for item in log_of(results, 'overflow')] == [(1, 16)]


@pytest.mark.parametrize('balance', [0, 3, -3])
def test_resume_keeps_ids_unsynchronized(balance):
    tracker = PortTracker(match_with([]))
    tracker.resume(balance)
    assert not tracker.all_synced()
