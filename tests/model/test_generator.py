"""Placed traffic of the scenario generator."""

import random

import pytest

import gen_traffic as gen
from podmodel.traffic import check_axi

BASE = 0x80_4000_0000


def placed_burst(replay=200, chain=0):
    hand = gen.HandPort(random.Random(1))
    hit, staged, chained = gen.staged_burst(hand, BASE, 100, replay, chain=chain)
    hand.reads(BASE + 0x10000, range(100, replay + chain + 1), range(110, replay + chain + 11))
    return hand, hit, staged, chained


def test_staged_burst_is_legal_and_fills_every_channel():
    hand, hit, staged, chained = placed_burst(chain=8)
    records = hand.records(90, 260)
    assert check_axi(records, 90, 260) == []
    assert hit.complete_cycle == 200
    assert staged.beat_cycles == list(range(184, 200)) and staged.request_cycle == 200
    for cycle in range(200, 208):
        assert gen.channels(records[cycle]) == "brawwar"
    assert all(records[cycle].w_valid and not records[cycle].aw_valid for cycle in range(184, 200))
    assert [txn.beat_cycles[0] for txn in chained] == [txn.request_cycle - 1 for txn in chained]


def test_two_handshakes_in_one_cycle_are_refused():
    hand, _, _, _ = placed_burst()
    hand.write(0x11, BASE + 0x9000, 150, [150], 151)
    with pytest.raises(AssertionError, match="two aw handshakes"):
        hand.records(90, 260)


def test_read_before_its_request_is_refused():
    hand = gen.HandPort(random.Random(1))
    with pytest.raises(AssertionError, match="not after its AR"):
        hand.reads(BASE, [10, 11], [11, 11])


def test_placed_port_must_not_mix_with_scheduled_traffic():
    builder = gen.Builder("mixed", 1)
    builder.placed(0).write(0x11, BASE, builder.first + 40, [builder.first + 40], builder.first + 45)
    builder.background(0, builder.first + 4, builder.first + 100, 4)
    with pytest.raises(AssertionError, match="mixes placed and scheduled traffic"):
        builder.build(builder.first + 200)


def test_broken_placed_traffic_fails_the_protocol_check():
    hand = gen.HandPort(random.Random(1))
    hand.write(0x11, BASE, 50, [49, 50], 51)
    records = hand.records(40, 60)
    assert check_axi(records, 40, 60) == []
    records[51].b_id = 0x12
    assert check_axi(records, 40, 60)


def test_every_scenario_returns_its_check():
    """A scenario function that forgets to return its check must not pass unchecked."""
    import ast
    import inspect
    tree = ast.parse(inspect.getsource(gen))
    missing = []
    for node in tree.body:
        if not isinstance(node, ast.FunctionDef) or node.name not in gen.SCENARIOS:
            continue
        returns = [n for n in ast.walk(node) if isinstance(n, ast.Return) and n.value is not None]
        if not returns:
            missing.append(node.name)
    assert missing == []


def test_scenario_without_check_stops_the_generator(tmp_path, monkeypatch):
    monkeypatch.setitem(gen.SCENARIOS, "no_check", (lambda builder: None, 1, gen.FIRST))
    with pytest.raises(SystemExit, match="returns no check"):
        gen.generate("no_check", None, str(tmp_path))


def one_beat(write, axi_id, request, complete):
    txn = gen.Txn(write=write, id=axi_id, addr=BASE)
    txn.request_cycle, txn.complete_cycle = request, complete
    txn.beat_cycles = [complete]
    return txn


def test_reuse_counts_only_an_emptied_id():
    first = one_beat(False, 4, 100, 110)
    again = one_beat(False, 4, 111, 120)
    assert gen.emptied_reuse([first, again], 1) == 1
    assert gen.emptied_reuse([first, again], 0) == 0
    other = one_beat(False, 4, 105, 130)
    assert gen.emptied_reuse([first, again, other], 1) == 0


def test_beat_counts_tell_interleaved_from_same_id():
    long_read = gen.Txn(write=False, id=1, addr=BASE, beats=3)
    long_read.beat_cycles = [10, 12, 14]
    other = gen.Txn(write=False, id=2, addr=BASE, beats=1)
    other.beat_cycles = [11]
    follower = gen.Txn(write=False, id=1, addr=BASE, beats=1)
    follower.beat_cycles = [15]
    assert gen.interleaved_beats([long_read, other]) == 1
    assert gen.same_id_beats([long_read, other]) == 0
    assert gen.same_id_beats([long_read, follower]) == 1


@pytest.fixture(scope="module")
def acceptance():
    builder = gen.Builder("acceptance", gen.SCENARIOS["acceptance"][1])
    check = gen.acceptance(builder)
    results, pod = builder.predict()
    check(results, pod)
    return builder, check


def test_acceptance_check_fails_without_the_port_0_breakpoint(acceptance):
    builder, check = acceptance
    kept = builder.scenario.settings
    second_arm = sorted({cycle for cycle, address, _ in kept if address == gen.reg.CONTROL})[1]
    builder.scenario.settings = [item for item in kept if item[0] != second_arm]
    try:
        results, pod = builder.predict()
        with pytest.raises(AssertionError, match="breakpoints, expected 3"):
            check(results, pod)
    finally:
        builder.scenario.settings = kept


def test_acceptance_check_fails_with_the_pull_moved(acceptance):
    builder, check = acceptance
    kept = builder.scenario.pulls
    port, start, end = kept[0]
    builder.scenario.pulls = [(port, start + 1, end + 1)]
    try:
        results, pod = builder.predict()
        with pytest.raises(AssertionError, match="loss and resume entries"):
            check(results, pod)
    finally:
        builder.scenario.pulls = kept


# The release 2 scenarios' own checks, each on the model and on a planted wrong one

def ignore_ranges_16_17(monkeypatch):
    from podmodel import matchers
    original = matchers.PortMatch.range_hits
    monkeypatch.setattr(matchers.PortMatch, 'range_hits', lambda self, addr: original(self, addr) & 0xFFFF)


def ignore_user_test(monkeypatch):
    from podmodel import matchers
    monkeypatch.setattr(matchers.Condition, 'user_ok', lambda self, user: True)


def wrong_last_skips_user(monkeypatch):
    from podmodel import matchers
    original = matchers.PortMatch.anomaly_hits
    monkeypatch.setattr(matchers.PortMatch, 'anomaly_hits',
                        lambda self, write, axi_id, user=None: original(self, write, axi_id))


def no_holdoff(monkeypatch):
    from podmodel import matchers
    original = matchers.PortMatch.advance

    def advance(self, cycle):
        original(self, cycle)
        self.held = False
    monkeypatch.setattr(matchers.PortMatch, 'advance', advance)


def writes_ignored(monkeypatch):
    from podmodel import pod
    original = pod.Pod.write

    def write(self, address, data, cycle):
        if cycle > self.scenario.first_cycle and 0xA8 <= address & 0xFF < 0xB0:
            return
        original(self, address, data, cycle)
    monkeypatch.setattr(pod.Pod, 'write', write)


RELEASE_2 = [("range16_17", ignore_ranges_16_17), ("user_match", ignore_user_test),
             ("user_wrong_last", wrong_last_skips_user), ("user_w_replay", no_holdoff),
             ("user_writes_back_to_back", writes_ignored), ("user_random", ignore_user_test)]


@pytest.mark.parametrize("name, plant", RELEASE_2, ids=[name for name, _ in RELEASE_2])
def test_release_2_scenario_checks(name, plant, monkeypatch):
    function, seed, first = gen.SCENARIOS[name]
    builder = gen.Builder(name, seed, first)
    check = function(builder)
    check(*builder.predict())
    plant(monkeypatch)
    builder = gen.Builder(name, seed, first)
    check = function(builder)
    with pytest.raises(AssertionError):
        check(*builder.predict())
