# Protocol layer against the byte-level fake pod
import time

import pytest

from fake_pod import ID_VALUE, FakePod, Fault, address
from support import make_pod, must_fail

TRACE_STORED = address('TRACE_STORED')
WORD_MASK = 0xFFFFFFFF


def trace_word(word):
    return (word * 2654435761 + 0x9E3779B9) & WORD_MASK


def trace_pod(records):
    device = FakePod()
    device.trace_status = 0x1 | 0x4
    device.trace_stored = records
    device.space_functions[9] = trace_word
    return device


def command_opcode(error):
    command = getattr(error, 'command', None)
    assert command is not None, f'{type(error).__name__} carries no command'
    opcode = getattr(command, 'opcode', None)
    if opcode is None and isinstance(command, tuple):
        opcode = command[0]
    return opcode


def assert_names(error, opcode, register=None):
    assert command_opcode(error) == opcode, \
        f'{error!r} names opcode {command_opcode(error)}, not 0x{opcode:02x}'
    if register is not None:
        assert register in str(error), f'{str(error)!r} does not name {register}'


def check_raises(package, device, call, error_name, opcode, register=None):
    pod, _ = make_pod(package, device)
    with pytest.raises(getattr(package.errors, error_name)) as caught:
        call(pod)
    assert_names(caught.value, opcode, register)
    return caught.value


def check_answers(package, device, call, expected):
    pod, _ = make_pod(package, device)
    try:
        value = call(pod)
    except package.errors.PodError as error:
        raise AssertionError(f'{type(error).__name__}: {error}') from error
    assert value == expected


def faulty(*faults):
    device = FakePod()
    device.trace_stored = 123
    device.faults = list(faults)
    return device


def read_stored(pod):
    return pod.read_register(TRACE_STORED)


# bytes of the four commands

def test_command_bytes(package, device):
    pod, transport = make_pod(package, device)
    assert pod.write_register(0x0005, 0x00000C05) is None
    assert pod.read_register(0x0000) == ID_VALUE
    assert pod.no_operation() is None
    device.add_log(0x0123456789ABCDEF_FEDCBA9876543210)
    assert pod.block_read(0, 0, 4) == [0x76543210, 0xFEDCBA98, 0x89ABCDEF, 0x01234567]
    assert bytes(transport.sent) == bytes.fromhex(
        '010500050c0000' '020000' '04' '03' '00' '00000000' '0400')
    assert device.mirror[0x0005] == 0x0C05


@pytest.mark.parametrize('call', [
    lambda pod: pod.write_register(0x10000, 0),
    lambda pod: pod.write_register(-1, 0),
    lambda pod: pod.write_register(0x0005, 1 << 32),
    lambda pod: pod.write_register(0x0005, -1),
    lambda pod: pod.read_register(0x10000),
    lambda pod: pod.block_read(256, 0, 1),
    lambda pod: pod.block_read(-1, 0, 1),
    lambda pod: pod.block_read(9, -1, 1),
    lambda pod: pod.block_read(9, (1 << 32) - 1, 2),
], ids=['address high', 'address negative', 'value high', 'value negative',
        'read address', 'space high', 'space negative', 'start negative', 'end past 2^32'])
def test_bad_arguments_send_nothing(package, device, call):
    pod, transport = make_pod(package, device)
    with pytest.raises(ValueError):
        call(pod)
    assert bytes(transport.sent) == b''


def test_block_read_edges(package):
    device = trace_pod(16400)
    pod, transport = make_pod(package, device)
    assert pod.block_read(9, 0, 0) == []
    assert bytes(transport.sent) == b''
    assert pod.block_read(9, (1 << 32) - 2, 2) == [0, 0]
    words = pod.block_read(9, 10, 65536)
    assert words == [trace_word(10 + number) for number in range(65536)]
    assert pod.block_read(9, 0, 65537)[-2:] == [trace_word(65535), trace_word(65536)]
    pieces = [(command.space, command.start, command.count) for command in device.commands]
    assert pieces == [(9, (1 << 32) - 2, 2), (9, 10, 0), (9, 0, 0), (9, 65536, 1)]


# block reads split at 65,536 words

def check_split(device, expected):
    blocks = [command for command in device.commands if command.opcode == 0x03]
    assert [(command.space, command.start, command.count) for command in blocks] == \
        expected
    late = [command.index for command in blocks if command.owed]
    assert not late, f'block pieces sent before the answer before them had arrived: {late}'


SPLIT = [(9, 0, 0), (9, 65536, 0), (9, 131072, 0), (9, 196608, 3392)]


def test_block_read_split(package):
    device = trace_pod(50000)
    pod, _ = make_pod(package, device)
    words = pod.block_read(9, 0, 200000)
    assert len(words) == 200000
    assert words[::997] == [trace_word(number) for number in range(0, 200000, 997)]
    assert words[-1] == trace_word(199999)
    check_split(device, SPLIT)


def test_block_read_split_twins(package):
    device = trace_pod(50000)
    pod, _ = make_pod(package, device)
    pod.block_read(9, 0, 200000)
    must_fail(check_split, device, [(9, 0, 65535), (9, 65535, 65535), (9, 131070, 65535),
                                    (9, 196605, 3395)])
    device.commands[2].owed = 4
    must_fail(check_split, device, SPLIT)


# answer faults, each with a fake that answers correctly as its twin

def test_corrupt_opcode(package):
    error = check_raises(package, faulty(Fault('opcode', opcode=0x02, address=TRACE_STORED,
                                               value=0x83)),
                         read_stored, 'BadOpcode', 0x02, 'TRACE_STORED')
    assert error.opcode == 0x83
    assert isinstance(error, package.errors.ProtocolError)
    must_fail(check_raises, package, faulty(), read_stored, 'BadOpcode', 0x02)


def test_unknown_opcode_answer(package):
    error = check_raises(package, faulty(Fault('opcode', opcode=0x01, value=0xFF)),
                         lambda pod: pod.write_register(address('POST_COUNT'), 5),
                         'BadOpcode', 0x01, 'POST_COUNT')
    assert error.opcode == 0xFF
    must_fail(check_raises, package, faulty(),
              lambda pod: pod.write_register(address('POST_COUNT'), 5), 'BadOpcode', 0x01)


def short_block(pod):
    return pod.block_read(1, 0, 100)


def test_short_block(package):
    error = check_raises(package, faulty(Fault('short', opcode=0x03, value=10)),
                         short_block, 'ResponseTimeout', 0x03)
    assert 'block' in str(error).lower()
    assert error.expected - len(error.received) == 360
    must_fail(check_raises, package, faulty(), short_block, 'ResponseTimeout', 0x03)


def test_no_answer(package):
    error = check_raises(package, faulty(Fault('silent', opcode=0x02)), read_stored,
                         'ResponseTimeout', 0x02, 'TRACE_STORED')
    assert error.expected - len(error.received) == 5
    must_fail(check_raises, package, faulty(), read_stored, 'ResponseTimeout', 0x02)


def test_late_answer(package):
    check_raises(package, faulty(Fault('late', opcode=0x02, seconds=0.9)), read_stored,
                 'ResponseTimeout', 0x02, 'TRACE_STORED')
    must_fail(check_raises, package, faulty(Fault('late', opcode=0x02, seconds=0.05)),
              read_stored, 'ResponseTimeout', 0x02)


def test_late_answer_inside_timeout(package):
    check_answers(package, faulty(Fault('late', opcode=0x02, seconds=0.15)), read_stored,
                  123)
    must_fail(check_answers, package, faulty(Fault('late', opcode=0x02, seconds=0.9)),
              read_stored, 123)


def test_timeout_is_silence_not_answer_length(package):
    """Twenty words 0.1 s apart take 2 s, far past the 0.3 s time-out, and still
    arrive, because the time-out bounds the silence within an answer."""
    def block(pod):
        return pod.block_read(9, 0, 20)
    expected = [trace_word(number) for number in range(20)]
    device = trace_pod(5)
    device.faults = [Fault('trickle', opcode=0x03, seconds=0.1)]
    check_answers(package, device, block, expected)
    device = trace_pod(5)
    device.faults = [Fault('trickle', opcode=0x03, seconds=0.6)]
    must_fail(check_answers, package, device, block, expected)


# time-out in a 65,536-word block, then resynchronization

def check_midblock_resync(package, device):
    pod, _ = make_pod(package, device)
    with pytest.raises(package.errors.ResponseTimeout) as caught:
        pod.block_read(9, 0, 65536)
    assert_names(caught.value, 0x03)
    first = len(device.commands)
    try:
        sent = pod.resynchronize()
        value = pod.read_register(0x0000)
    except package.errors.PodError as error:
        raise AssertionError(f'{type(error).__name__}: {error}') from error
    after = device.commands[first:]
    assert value == ID_VALUE
    assert [command.opcode for command in after] == [0x04] * sent + [0x02]
    assert 1 <= sent <= 16


def stalled_block(seconds):
    device = trace_pod(20000)
    device.faults = [Fault('stall', opcode=0x03, value=30000, seconds=seconds)]
    return device


def test_midblock_timeout_then_resync(package):
    check_midblock_resync(package, stalled_block(1.0))
    must_fail(check_midblock_resync, package, stalled_block(None))


def test_next_command_resynchronizes_first(package):
    device = stalled_block(1.0)
    pod, _ = make_pod(package, device)
    with pytest.raises(package.errors.ResponseTimeout):
        pod.block_read(9, 0, 65536)
    first = len(device.commands)
    assert pod.read_register(0x0000) == ID_VALUE
    opcodes = [command.opcode for command in device.commands[first:]]
    assert opcodes[-1] == 0x02 and set(opcodes[:-1]) == {0x04}, opcodes


def check_resync_count(package, device, cut, expected):
    pod, transport = make_pod(package, device)
    transport.write(cut)
    assert pod.resynchronize() == expected


def test_resync_after_cut_write(package, device):
    check_resync_count(package, device, b'\x01\x05\x00', 5)
    # the cut write took four no-operations as its value
    assert device.mirror[address('TRIGGER_OUT')] == 0x0404
    must_fail(check_resync_count, package, FakePod(), b'\x01\x05\x00', 4)


def test_resync_after_cut_block_read(package, device):
    check_resync_count(package, device, b'\x03', 8)
    must_fail(check_resync_count, package, FakePod(), b'\x03', 7)


def check_resync_gives_up(package, device):
    pod, _ = make_pod(package, device)
    with pytest.raises(package.errors.ResyncError):
        pod.resynchronize()
    sent = [command for command in device.commands if command.opcode == 0x04]
    assert len(sent) == 16


def test_resync_gives_up_after_16_attempts(package):
    check_resync_gives_up(package, faulty(Fault('silent', opcode=0x04, times=None)))
    must_fail(check_resync_gives_up, package, faulty())


# batches

def check_window(commands, window):
    answer = {0x01: 1, 0x02: 5, 0x04: 1}
    over = [(command.index, command.owed) for command in commands
            if command.owed + answer[command.opcode] > window]
    assert not over, f'answers owed beyond the window of {window} bytes: {over[:5]}'


def test_batch_window_and_replies(package, device):
    pod, _ = make_pod(package, device)
    replies = []
    with pod.batch(window=512) as batch:
        for number in range(200):
            batch.write_register(address('POST_COUNT'), number)
            replies.append((number, batch.read_register(address('POST_COUNT'))))
            batch.no_operation()
    assert [reply.value for _, reply in replies] == [number for number, _ in replies]
    assert [command.opcode for command in device.commands] == [0x01, 0x02, 0x04] * 200
    check_window(device.commands, 512)
    must_fail(check_window, device.commands[:3] + [
        type(device.commands[0])(3, 0x02, owed=510)], 512)


def test_batch_stops_at_first_bad_answer(package):
    device = faulty(Fault('opcode', opcode=0x02, address=address('SETTLE'), value=0x84))
    pod, _ = make_pod(package, device)
    with pytest.raises(package.errors.BadOpcode) as caught:
        with pod.batch() as batch:
            for name in ('POST_COUNT', 'STEPS', 'SETTLE', 'TRIGGER_OUT'):
                batch.read_register(address(name))
    assert_names(caught.value, 0x02, 'SETTLE')


def test_fast_timeouts_are_honoured(package):
    device = faulty(Fault('silent', opcode=0x02))
    pod, _ = make_pod(package, device)
    start = time.monotonic()
    with pytest.raises(package.errors.ResponseTimeout):
        read_stored(pod)
    assert time.monotonic() - start < 5
