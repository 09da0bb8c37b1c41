# Reference model, release 2: ranges 16 and 17, the user test, its hold-off and the user tables
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from podmodel import matchers, pod as pod_module, scenario as scenario_module, usertables  # noqa: E402
from podmodel.pod import Pod, predict  # noqa: E402
from podmodel.scenario import Scenario, read_scenario  # noqa: E402
from podmodel.tracker import PortTracker  # noqa: E402
from test_model_port import (AW, B, R, W, ar, aw, b, cond_regs, feed, match_with, only, r,  # noqa: E402
                             range_regs, synced_tracker, w)

TRAFFIC = ROOT / 'tests' / 'cases' / 'traffic'
EVERY = (1 << 8) - 1


# Release 2 port registers (Interface, Ranges 16 and 17 and the user test)

def high_range_regs(index, base, limit):
    at = 0xA0 + 4 * (index - 16)
    return [(at, base & 0xFFFFFFFF), (at + 1, base >> 32), (at + 2, limit & 0xFFFFFFFF),
            (at + 3, limit >> 32)]


def user_regs(index, value, mask):
    return [(0xA8 + index, value | mask << 16)]


def port_address(port, offset):
    return 0x0100 + 0x0100 * port + offset


def fired(events, kind, condition):
    return bool(only(events, kind).hits >> condition & 1)


# Ranges 16 and 17 (Matchers and conditions, Beat tests)

def check_range_edges():
    match = match_with(high_range_regs(16, 0x80_0000_1000, 0x80_0000_10FF)
                       + high_range_regs(17, 0x80_0000_2040, 0x80_0000_207F))
    assert match.range_hits(0x80_0000_0FFF) == 0
    assert match.range_hits(0x80_0000_1000) == 1 << 16
    assert match.range_hits(0x80_0000_10FF) == 1 << 16
    assert match.range_hits(0x80_0000_1100) == 0
    assert match.range_hits(0x80_0000_203F) == 0
    assert match.range_hits(0x80_0000_2040) == 1 << 17
    assert match.range_hits(0x80_0000_207F) == 1 << 17
    assert match.range_hits(0x00_0000_2040) == 0


def check_range_select():
    tracker = synced_tracker(range_regs(0, 0x100, 0x1FF), high_range_regs(16, 0x1000, 0x10FF),
                             high_range_regs(17, 0x2000, 0x20FF),
                             cond_regs(0, ranges=1 << 16), cond_regs(1, ranges=1 << 17),
                             cond_regs(2, ranges=0xFFFF), cond_regs(3, ranges=1 | 1 << 16))
    events = feed(tracker, [[ar(1, 0x1008)], [r(1)], [ar(2, 0x2010)], [r(2)],
                            [ar(3, 0x180)], [r(3)]])
    assert only(events[1], R).hits & 0xF == 0b1001
    assert only(events[3], R).hits & 0xF == 0b0010
    assert only(events[5], R).hits & 0xF == 0b1100


def check_trace_range_bits():
    pod = Pod(Scenario())
    pod.write(port_address(1, 0x0A), 1 << 25 | 1 << 24 | 0x12 << 16 | 0x8001, 0)
    settings = pod.capture.settings[1]
    assert settings.ranges == 1 << 17 | 1 << 16 | 0x8001
    assert settings.masks == 0x12


# User test (Matchers and conditions, User test)

def check_user_exact_and_near_misses():
    tracker = synced_tracker(cond_regs(0, reads=False), user_regs(0, 0x0A35, 0xFFFF),
                             cond_regs(1, writes=False), user_regs(1, 0x0A35, 0xFF0F))
    stream = []
    for user in (0x0A35, 0x0A36, 0x0A05, 0x0935, 0x3A35):
        stream += [[aw(1, 0x100, user=user), w()], [b(1)], [ar(2, 0x200, user=user)], [r(2)]]
    events = feed(tracker, stream)
    writes = [fired(events[4 * n + 1], B, 0) for n in range(5)]
    reads = [fired(events[4 * n + 3], R, 1) for n in range(5)]
    assert writes == [True, False, False, False, False]
    assert reads == [True, False, True, False, False]


def check_zero_mask_passes():
    tracker = synced_tracker(cond_regs(0), user_regs(0, 0x1234, 0x0000),
                             cond_regs(1), user_regs(1, 0x1234, 0xFFFF))
    events = feed(tracker, [[aw(1, 0x100, user=user), w()] for user in (0x0000, 0xFFFF, 0x1234)]
                  + [[b(1)], [b(1)], [b(1)]])
    assert [only(events[n], B).hits & 0b11 for n in (3, 4, 5)] == [0b01, 0b01, 0b11]


def check_user_on_every_beat():
    # A beat taken while the condition rejects the user field sets no accumulator bit,
    # even if the condition accepts it by the completion.
    tracker = synced_tracker(range_regs(0, 0x100, 0x107), cond_regs(0, writes=False, ranges=1),
                             user_regs(0, 0x0005, 0xFFFF))
    events = feed(tracker, [[ar(4, 0x100, length=1, user=0x0003)], [r(4, last=0)]])
    tracker.match.write(0xA8, 0x0003 | 0xFFFF << 16)
    events += feed(tracker, [[r(4, last=1)]], first=2)
    assert not fired(events[2], R, 0)


def check_user_at_completion():
    # The beat passes, then the condition's value moves away before the completion.
    tracker = synced_tracker(range_regs(0, 0x100, 0x107), cond_regs(0, reads=False, ranges=1),
                             user_regs(0, 0x0003, 0xFFFF))
    events = feed(tracker, [[aw(4, 0x100, user=0x0003), w()]])
    tracker.match.write(0xA8, 0x0005 | 0xFFFF << 16)
    events += feed(tracker, [[b(4)]], first=1)
    assert not fired(events[1], B, 0)


def check_wrong_last_takes_user_test():
    tracker = synced_tracker(cond_regs(0, anomaly=True), user_regs(0, 0x0A35, 0xFFFF))
    events = feed(tracker, [[ar(2, 0x100, length=3, user=0x0A36)], [r(2, last=1)],
                            [ar(3, 0x200, length=3, user=0x0A35)], [r(3, last=1)],
                            [aw(4, 0x300, user=0x1A35), w(last=0)],
                            [aw(5, 0x400, user=0x0A35), w(last=0)]])
    assert [fired(events[n], kind, 0) for n, kind in ((1, R), (3, R), (4, W), (5, W))] == \
        [False, True, False, True]


def check_no_transaction_skips_user_test():
    tracker = synced_tracker(cond_regs(0, anomaly=True), user_regs(0, 0x0A35, 0xFFFF))
    events = feed(tracker, [[b(9)], [r(9)]])
    assert fired(events[0], B, 0) and fired(events[1], R, 0)


# Hold-off (Interface, User tables and hold-off; Scenarios, Events)

def held_tracker():
    """Condition 0 at mask zero on range 0, condition 1 an anomaly at mask zero, and a
    user write at event 2 of cycle 1 that holds off three events."""
    tracker = synced_tracker(range_regs(0, 0x100, 0x1FF), cond_regs(0, ranges=1),
                             cond_regs(1, anomaly=True), cond_regs(2, ranges=1),
                             user_regs(2, 0x0001, 0xFFFF))
    tracker.match.schedule(1, 2, 3, [(0xA8 + 2, 0x0002 | 0xFFFF << 16)])
    return tracker


def check_holdoff_covers_beats_and_completions():
    tracker = held_tracker()
    events = feed(tracker, [
        [ar(1, 0x100, length=1, user=0x0002), aw(2, 0x180, length=1, user=0x0001), w(last=0)],
        [r(1, last=0), aw(3, 0x1C0, user=0x0002), w(last=1)],
        [r(1, last=1), w(last=1)],
        [b(2), ar(6, 0x100, user=0x0002)],
        [b(3), r(6)]])
    # Cycle 1 holds R (event 0) and AW (1) ahead of the hold-off, and W (2) inside it,
    # and so are both events of cycle 2. Write 2 took its first beat before the write
    # to condition 2, read 1 completes inside the hold-off, and write 3's one beat is
    # held off, so it fires nothing even at mask zero.
    assert [event.kind for event in events[1]] == [R, AW, W]
    assert only(events[2], R).hits == 0
    assert only(events[3], B).hits & 0b101 == 0b001
    assert only(events[4], B).hits & 0b101 == 0
    assert only(events[4], R).hits & 0b101 == 0b101


def check_holdoff_write_takes_effect_at_its_event():
    tracker = synced_tracker(cond_regs(0), user_regs(0, 0x0001, 0xFFFF))
    tracker.match.schedule(1, 1, 0, [(0xA8, 0x0002 | 0xFFFF << 16)])
    events = feed(tracker, [[aw(1, 0x100, user=0x0001), w()],
                            [b(1), aw(2, 0x100, user=0x0002), w()], [b(2)]])
    assert fired(events[1], B, 0)
    assert fired(events[2], B, 0)


def check_holdoff_covers_no_transaction_anomaly():
    tracker = synced_tracker(cond_regs(0, anomaly=True))
    tracker.match.schedule(0, 0, 1, [(0xA8 + 5, 0)])
    events = feed(tracker, [[b(9)], [b(9)]])
    assert not fired(events[0], B, 0)
    assert fired(events[1], B, 0)


def check_holdoff_line_takes_latest_write():
    # user_w_replay: the initial settings also write COND_USER, and the line must take
    # the write made before the replay record
    results, _ = predict(read_scenario(TRAFFIC / 'user_w_replay'))
    fired_1 = [hit['cycle'] for hit in results['hits'] if hit['port'] == 0 and hit['condition'] == 1]
    fired_2 = [hit for hit in results['hits'] if hit['port'] == 0 and hit['condition'] == 2]
    assert len(fired_1) == 1 and not fired_2


def check_holdoff_line_errors():
    scenario = Scenario()
    scenario.settings = [(0x10, port_address(0, 0xA8), 1)]
    scenario.holdoffs = [(0, 0x0E, 0, 4)]
    with pytest.raises(ValueError):
        Pod(scenario)
    scenario.holdoffs = [(0, 0x10, 0, 4), (0, 0x11, 0, 4)]
    with pytest.raises(ValueError):
        Pod(scenario)
    scenario.holdoffs = [(0, 0x0F, 0, 4)]
    assert Pod(scenario).holdoffs == {(0, 0x10): (0x0F, 0, 4)}


# Fill engine and hold-off, core cycle by core cycle (Interface, User tables and hold-off)

def span(cycles):
    return (cycles[0], cycles[-1]) if cycles else None


def spans(writes=(), reset_release=None):
    held = usertables.held_cycles(writes, reset_release)
    for port, cycles in held.items():
        assert cycles == list(range(cycles[0], cycles[-1] + 1)) if cycles else True, \
            f"port {port} hold-off has a gap"
    return [span(held[port]) for port in range(4)]


def check_holdoff_idle_engine():
    for port in range(4):
        expected = [None] * 4
        expected[port] = (3, 138)
        assert spans([(0, port)]) == expected


def check_holdoff_restart_on_walked_port():
    assert spans([(0, 1), (10, 1)])[1] == (3, 148)
    assert spans([(0, 1), (135, 1)])[1] == (3, 273)
    assert spans([(9 * n, 2) for n in range(8)])[2] == (3, 63 + 138)


def check_holdoff_queued_port():
    held = spans([(0, 2), (9, 1)])
    assert held[2] == (3, 138) and held[1] == (12, 138 + 136)
    assert held[0] is None and held[3] is None


def check_holdoff_lowest_pending_first():
    held = spans([(0, 2), (9, 1), (20, 0)])
    assert held[2] == (3, 138)
    assert held[0] == (23, 274)
    assert held[1] == (12, 410)


def check_holdoff_write_to_pending_port():
    # a second write to a waiting port moves nothing
    assert spans([(0, 2), (9, 1), (40, 1)]) == spans([(0, 2), (9, 1)])


def check_holdoff_bound():
    writes = [(0, 3), (1, 2), (2, 1), (3, 0)]
    held = spans(writes)
    assert max(end for _, end in held) == 3 + 3 + 4 * 136 - 4
    assert all(end <= 3 + 3 + 544 for _, end in held)
    assert [end for _, end in held] == [274, 410, 546, 138]


def check_holdoff_reset():
    assert spans(reset_release=0) == [(0, 40)] * 4
    held = usertables.held_cycles([(60, 1)], reset_release=5)
    assert held[0] == list(range(0, 46)) and held[1] == list(range(0, 46)) + list(range(63, 199))


def random_words(rng):
    return [rng.getrandbits(32) for _ in range(8)]


def run_until_idle(engine):
    while any(engine.cycle()):
        pass


def check_full_tables_equal_direct_test():
    rng = random.Random(7)
    engine = usertables.FillEngine()
    for port in (3, 0, 2, 1):
        for condition, data in enumerate(random_words(rng)):
            engine.cycle([(port, condition, data)])
    run_until_idle(engine)
    for port in range(4):
        values, masks = engine.values(port), engine.masks(port)
        for user in range(0, 1 << 16, 7):
            assert engine.lookup(port, user) == usertables.direct_hits(values, masks, user)


def check_write_during_walk_restarts():
    engine = usertables.FillEngine()
    engine.cycle([(0, 0, 0x5 | 0xFFFF << 16)])
    for _ in range(70):
        engine.cycle()
    engine.cycle([(0, 1, 0x3 | 0x000F << 16)])
    run_until_idle(engine)
    assert [walk[0] for walk in engine.walks] == [0]
    for user in (0x0003, 0x0005, 0x0013, 0x0000):
        assert engine.lookup(0, user) == usertables.direct_hits(engine.values(0), engine.masks(0), user)


def check_waiting_port_reads_newest_copy():
    engine = usertables.FillEngine()
    engine.cycle([(2, 0, 0x1111 | 0xFFFF << 16)])
    engine.cycle([(1, 0, 0x2222 | 0xFFFF << 16)])
    for _ in range(30):
        engine.cycle()
    engine.cycle([(1, 0, 0x3333 | 0xFFFF << 16)])
    run_until_idle(engine)
    assert [walk[0] for walk in engine.walks] == [2, 1]
    assert engine.lookup(1, 0x3333) & 1 and not engine.lookup(1, 0x2222) & 1
    assert engine.lookup(2, 0x1111) & 1


def check_reset_mid_walk():
    stale = [[[0x00] * 16 for _ in range(4)] for _ in range(4)]
    engine = usertables.FillEngine(contents=stale)
    engine.cycle([(0, 0, 0x0005 | 0xFFFF << 16)])
    engine.cycle([(3, 0, 0x0005 | 0xFFFF << 16)])
    for _ in range(40):
        engine.cycle()
    assert engine.cycle(reset=True) == [True] * 4
    held = [engine.cycle() for _ in range(42)]
    assert held == [[True] * 4] * 41 + [[False] * 4]
    assert all(engine.lookup(port, user) == EVERY for port in range(4) for user in (0, 5, 0xFFFF))
    assert engine.walks[-1][2] is None


def check_lookup_held_during_walk():
    engine = usertables.FillEngine()
    engine.cycle([(1, 0, 0)])
    assert engine.held == [False, True, False, False]
    assert engine.lookup(1, 0x1234) == 0 and engine.lookup(0, 0x1234) == EVERY


def accepted(scenario):
    try:
        scenario.validate()
        Pod(scenario)
    except ValueError as error:
        raise AssertionError(f"scenario rejected: {error}")


def check_holdoff_line_bound():
    scenario = Scenario(first_cycle=0x0E, last_cycle=0x20)
    scenario.settings = [(0x10, port_address(0, 0xA8), 1)]
    scenario.holdoffs = [(0, 0x0F, 0, 136)]
    accepted(scenario)
    scenario.holdoffs = [(0, 0x0F, 0, 137)]
    with pytest.raises(ValueError):
        Pod(scenario)
    scenario.settings.append((0x10, port_address(0, 0xA9), 1))
    accepted(scenario)
    scenario.settings = [(0x10, port_address(0, 0xA8), 1), (0x10, port_address(1, 0xA8), 1)]
    scenario.holdoffs = [(0, 0x0F, 0, 544), (1, 0x0F, 0, 3)]
    accepted(scenario)
    scenario.holdoffs = [(0, 0x0F, 0, 545), (1, 0x0F, 0, 3)]
    with pytest.raises(ValueError):
        scenario.validate()


CHECKS = {name[len('check_'):]: function for name, function in list(globals().items())
          if name.startswith('check_')}


@pytest.mark.parametrize('name', sorted(CHECKS))
def test_rule(name):
    CHECKS[name]()


# Planted wrong models. Each check above must fail on at least one of them.

def plant_sixteen_ranges(monkeypatch):
    original = matchers.PortMatch.range_hits
    monkeypatch.setattr(matchers.PortMatch, 'range_hits',
                        lambda self, addr: original(self, addr) & 0xFFFF)


def plant_range_select_16_bits(monkeypatch):
    original = matchers.PortMatch.write

    def write(self, offset, data):
        if 0x70 <= offset < 0x90 and offset % 4 == 1:
            data &= 0xFFFF
        return original(self, offset, data)
    monkeypatch.setattr(matchers.PortMatch, 'write', write)


def plant_trace_ranges_release1(monkeypatch):
    original = pod_module.Pod._trace_setting

    def trace_setting(self, port, offset, data):
        original(self, port, offset, data & 0xFFFFFF if offset == 0x0A else data)
    monkeypatch.setattr(pod_module.Pod, '_trace_setting', trace_setting)


def plant_no_user_test(monkeypatch):
    monkeypatch.setattr(matchers.Condition, 'user_ok', lambda self, user: True)


def plant_unmasked_user_test(monkeypatch):
    monkeypatch.setattr(matchers.Condition, 'user_ok', lambda self, user: user == self.user_value)


def plant_user_on_completion_only(monkeypatch):
    original = matchers.PortMatch.beat_ok
    monkeypatch.setattr(matchers.PortMatch, 'beat_ok',
                        lambda self, write, addr, data, strobes, user:
                        original(self, write, addr, data, strobes, self.conditions[0].user_value))


def plant_user_on_beats_only(monkeypatch):
    original = matchers.PortMatch.completion_hits

    def completion_hits(self, write, axi_id, resp, latency, reorder, accumulated, user):
        return original(self, write, axi_id, resp, latency, reorder, accumulated,
                        self.conditions[0].user_value)
    monkeypatch.setattr(matchers.PortMatch, 'completion_hits', completion_hits)


def plant_wrong_last_skips_user(monkeypatch):
    original = matchers.PortMatch.anomaly_hits
    monkeypatch.setattr(matchers.PortMatch, 'anomaly_hits',
                        lambda self, write, axi_id, user=None: original(self, write, axi_id))


def plant_stray_takes_user(monkeypatch):
    original = matchers.PortMatch.anomaly_hits
    monkeypatch.setattr(matchers.PortMatch, 'anomaly_hits',
                        lambda self, write, axi_id, user=None:
                        original(self, write, axi_id, 0 if user is None else user))


def plant_no_holdoff(monkeypatch):
    original = matchers.PortMatch.advance

    def advance(self, cycle):
        original(self, cycle)
        self.held = False
    monkeypatch.setattr(matchers.PortMatch, 'advance', advance)


def plant_holdoff_spares_stray(monkeypatch):
    original = matchers.PortMatch.anomaly_hits

    def anomaly_hits(self, write, axi_id, user=None):
        if user is None:
            held, self.held = self.held, False
            try:
                return original(self, write, axi_id, None)
            finally:
                self.held = held
        return original(self, write, axi_id, user)
    monkeypatch.setattr(matchers.PortMatch, 'anomaly_hits', anomaly_hits)


def plant_write_at_settings_cycle(monkeypatch):
    def schedule(self, cycle, position, count, writes):
        for offset, data in writes:
            self.write(offset, data)
    monkeypatch.setattr(matchers.PortMatch, 'schedule', schedule)


def plant_earliest_holdoff_write(monkeypatch):
    def assign(self):
        taken = {}
        for port, cycle, position, count in self.scenario.holdoffs:
            first = min(settings for settings, address, _ in self.scenario.settings
                        if self._user_offset(address, port) is not None)
            taken[(port, first)] = (cycle, position, count)
        return taken
    monkeypatch.setattr(pod_module.Pod, '_assign_holdoffs', assign)


class PerPortFill:
    """The first release 2 model: a fill engine of its own in every port, 16 entries in
    16 cycles from cycle 3 of a write, restarted by every write, and a reset fill of 16
    cycles after the port's reset copy. It must fail every hold-off check above."""

    def __init__(self, contents=None):
        self.entry = [None] * 4
        self.in_reset = False
        self.held = [False] * 4

    def cycle(self, writes=(), reset=False):
        if reset:
            self.entry = [None] * 4
            self.in_reset = True
            self.held = [True] * 4
            return list(self.held)
        if self.in_reset:
            self.in_reset = False
            self.entry = [-1] * 4
            self.held = [True] * 4
            return list(self.held)
        for port, _, _ in writes:
            self.entry[port] = 0
        for port in range(4):
            self.held[port] = self.entry[port] is not None
            if self.entry[port] is not None:
                self.entry[port] = self.entry[port] + 1 if self.entry[port] + 1 < 16 else None
        return list(self.held)


def plant_per_port_sixteen_cycle_fill(monkeypatch):
    monkeypatch.setattr(usertables, 'FillEngine', PerPortFill)


def plant_no_restart(monkeypatch):
    def take(self, port, condition, data):
        self.copy[port][condition] = data
        self.pending[port] = True
    monkeypatch.setattr(usertables.FillEngine, 'take', take)


def plant_restart_on_any_write(monkeypatch):
    original = usertables.FillEngine.take

    def take(self, port, condition, data):
        original(self, port, condition, data)
        self.step = 0
    monkeypatch.setattr(usertables.FillEngine, 'take', take)


def plant_highest_pending_first(monkeypatch):
    monkeypatch.setattr(usertables.FillEngine, 'next_port',
                        lambda self: 3 - self.pending[::-1].index(True))


def plant_waiting_port_not_held(monkeypatch):
    monkeypatch.setattr(usertables.FillEngine, 'holds', lambda self, port: port == self.walking)


def plant_copy_taken_when_pending(monkeypatch):
    original = usertables.FillEngine.take

    def take(self, port, condition, data):
        if not self.pending[port]:
            original(self, port, condition, data)
    monkeypatch.setattr(usertables.FillEngine, 'take', take)


def plant_short_reset_fill(monkeypatch):
    monkeypatch.setattr(usertables, 'RESET_FILL', 17)


def plant_no_reset_table_fill(monkeypatch):
    def reset_fill(self):
        self.reset_left = usertables.RESET_FILL
        self.copy = [[0] * 8 for _ in range(4)]
    monkeypatch.setattr(usertables.FillEngine, 'reset_fill', reset_fill)


def plant_word_bits_kept(monkeypatch):
    original = usertables.FillEngine.walk_step

    def walk_step(self):
        kept = list(self.words)
        original(self)
        self.words = [word | old for word, old in zip(self.words, kept)]
    monkeypatch.setattr(usertables.FillEngine, 'walk_step', walk_step)


def plant_lookup_during_hold(monkeypatch):
    original = usertables.FillEngine.lookup

    def lookup(self, port, user):
        held, self.held = self.held, [False] * 4
        try:
            return original(self, port, user)
        finally:
            self.held = held
    monkeypatch.setattr(usertables.FillEngine, 'lookup', lookup)


def plant_release2_holdoff_bound(monkeypatch):
    monkeypatch.setattr(pod_module, 'HOLDOFF_WALK', 16)


def plant_no_queued_bound(monkeypatch):
    monkeypatch.setattr(scenario_module, 'HOLDOFF_LIMIT', 1 << 20)


PLANTED = [
    ('range_edges', plant_sixteen_ranges),
    ('range_select', plant_range_select_16_bits),
    ('trace_range_bits', plant_trace_ranges_release1),
    ('user_exact_and_near_misses', plant_no_user_test),
    ('user_exact_and_near_misses', plant_unmasked_user_test),
    ('zero_mask_passes', plant_unmasked_user_test),
    ('user_on_every_beat', plant_user_on_completion_only),
    ('user_at_completion', plant_user_on_beats_only),
    ('wrong_last_takes_user_test', plant_wrong_last_skips_user),
    ('no_transaction_skips_user_test', plant_stray_takes_user),
    ('holdoff_covers_beats_and_completions', plant_no_holdoff),
    ('holdoff_covers_no_transaction_anomaly', plant_holdoff_spares_stray),
    ('holdoff_write_takes_effect_at_its_event', plant_write_at_settings_cycle),
    ('holdoff_line_takes_latest_write', plant_earliest_holdoff_write),
    ('holdoff_line_errors', plant_earliest_holdoff_write),
    ('holdoff_idle_engine', plant_per_port_sixteen_cycle_fill),
    ('holdoff_restart_on_walked_port', plant_per_port_sixteen_cycle_fill),
    ('holdoff_restart_on_walked_port', plant_no_restart),
    ('holdoff_queued_port', plant_per_port_sixteen_cycle_fill),
    ('holdoff_queued_port', plant_restart_on_any_write),
    ('holdoff_queued_port', plant_waiting_port_not_held),
    ('holdoff_lowest_pending_first', plant_highest_pending_first),
    ('holdoff_write_to_pending_port', plant_restart_on_any_write),
    ('holdoff_bound', plant_per_port_sixteen_cycle_fill),
    ('holdoff_bound', plant_highest_pending_first),
    ('holdoff_reset', plant_per_port_sixteen_cycle_fill),
    ('holdoff_reset', plant_short_reset_fill),
    ('full_tables_equal_direct_test', plant_word_bits_kept),
    ('write_during_walk_restarts', plant_no_restart),
    ('waiting_port_reads_newest_copy', plant_copy_taken_when_pending),
    ('reset_mid_walk', plant_no_reset_table_fill),
    ('reset_mid_walk', plant_short_reset_fill),
    ('lookup_held_during_walk', plant_lookup_during_hold),
    ('holdoff_line_bound', plant_release2_holdoff_bound),
    ('holdoff_line_bound', plant_no_queued_bound),
]


@pytest.mark.parametrize('name, plant', PLANTED, ids=[f'{name}-{plant.__name__}' for name, plant in PLANTED])
def test_planted_fault_is_caught(name, plant, monkeypatch):
    plant(monkeypatch)
    with pytest.raises((AssertionError, pytest.fail.Exception)):
        CHECKS[name]()


def test_every_rule_has_a_planted_fault():
    assert sorted(CHECKS) == sorted({name for name, _ in PLANTED})
