# Reference model: link format, CRC, payload layout, lanes and idle frame contents
import binascii
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

from podmodel import frames  # noqa: E402
from podmodel.frames import Record  # noqa: E402
from podmodel.scenario import ScenarioError, read_scenario  # noqa: E402

CASES = ROOT / 'tests' / 'cases' / 'model'
MASK32 = 0xFFFFFFFF

# Field offsets and widths typed in from the record payload table of the link format
PAYLOAD_TABLE = [
    ('aw_valid', 0, 1), ('w_valid', 1, 1), ('b_valid', 2, 1), ('ar_valid', 3, 1),
    ('r_valid', 4, 1),
    ('aw_id', 5, 8), ('aw_addr', 13, 40), ('aw_len', 53, 8), ('aw_size', 61, 3),
    ('aw_burst', 64, 2), ('aw_user', 66, 16),
    ('w_data', 82, 64), ('w_strb', 146, 8), ('w_last', 154, 1),
    ('b_id', 155, 8), ('b_resp', 163, 2),
    ('ar_id', 165, 8), ('ar_addr', 173, 40), ('ar_len', 213, 8), ('ar_size', 221, 3),
    ('ar_burst', 224, 2), ('ar_user', 226, 16),
    ('r_id', 242, 8), ('r_data', 250, 64), ('r_resp', 314, 2), ('r_last', 316, 1),
    ('trigger', 317, 1),
]

VALID_FLAG = {'aw': 'aw_valid', 'w': 'w_valid', 'b': 'b_valid', 'ar': 'ar_valid',
              'r': 'r_valid'}


def crc_bits(value, count, crc=0xFFFF):
    for position in reversed(range(count)):
        feedback = ((crc >> 15) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def words_to_bytes(words):
    return b''.join(word.to_bytes(4, 'big') for word in words)


# CRC-16/CCITT-FALSE (Link format, Frames)

def test_reference_crc_matches_check_value():
    data = b'123456789'
    assert crc_bits(int.from_bytes(data, 'big'), 72) == 0x29B1
    assert binascii.crc_hqx(data, 0xFFFF) == 0x29B1


def test_model_crc_check_value():
    assert frames.crc16(b'123456789') == 0x29B1
    assert frames.crc16_bits(int.from_bytes(b'123456789', 'big'), 72) == 0x29B1


def hand_record_payload():
    return (1 << 0 | 1 << 4
            | 0xA5 << 5 | 0x12_3456_7890 << 13 | 3 << 53 | 3 << 61 | 1 << 64 | 0xBEEF << 66
            | 0x3C << 242 | 0x0123_4567_89AB_CDEF << 250 | 2 << 314 | 1 << 316
            | 1 << 317)


def hand_record_frame():
    cycle = 0x12_3456_789A
    payload = hand_record_payload()
    words = [0xD8 << 24 | 0x56789A]
    words += [(payload >> 32 * k) & MASK32 for k in range(10)]
    covered = words_to_bytes(words) + (0x1234).to_bytes(2, 'big')
    assert len(covered) * 8 == 368
    crc = binascii.crc_hqx(covered, 0xFFFF)
    assert crc == crc_bits(int.from_bytes(covered, 'big'), 368)
    words.append(0x1234 << 16 | crc)
    return cycle, payload, words


# Record frame (Link format, Frames)
def test_record_frame_built_by_hand():
    cycle, payload, words = hand_record_frame()
    assert words[1] == 0xCF1214B1
    assert frames.record_frame(cycle, payload) == words


# Record frame decode (Link format, Frames)
def test_record_frame_decodes():
    cycle, payload, words = hand_record_frame()
    frame = frames.decode_frame(words, 0)
    assert frame.kind == 'record'
    assert frame.length == 12
    assert frame.cycle == cycle
    assert frame.payload == payload


# Idle frames of both kinds, CRC over 48 bits (Link format, Frames)
@pytest.mark.parametrize('kind, info, crc', [
    (0, 0xFFFFFD, 0x4356),
    (1, 1 << 17 | 0x3C << 9 | 7, 0xF68F),
])
def test_idle_frame_built_by_hand(kind, info, crc):
    words = [0x27 << 24 | info, kind << 28 | crc]
    covered = words_to_bytes(words)[:6]
    assert binascii.crc_hqx(covered, 0xFFFF) == crc
    assert crc_bits(int.from_bytes(covered, 'big'), 48) == crc
    assert frames.idle_frame(kind, info) == words
    frame = frames.decode_frame(words, 0)
    assert frame.kind == 'idle'
    assert frame.length == 2
    assert frame.idle_kind == kind
    assert frame.info == info


# Single bit errors (Link format, Frames and Training, lock and loss)
def test_record_frame_every_flipped_bit_detected():
    _, _, words = hand_record_frame()
    for word in range(12):
        for bit in range(32):
            damaged = list(words)
            damaged[word] ^= 1 << bit
            with pytest.raises(frames.FrameError) as error:
                frames.decode_frame(damaged, 0)
            if word == 0 and bit >= 24:
                assert error.value.reason == 4, (word, bit)
            else:
                assert error.value.reason == 1, (word, bit)


def test_idle_frame_every_flipped_bit_detected():
    words = [0x27FFFFFD, 0x4356]
    for word in range(2):
        for bit in range(32):
            damaged = list(words)
            damaged[word] ^= 1 << bit
            with pytest.raises(frames.FrameError):
                frames.decode_frame(damaged, 0)


# Reserved idle kind and unknown sync byte are framing errors (Link format, Training, lock and
# loss)
def test_reserved_idle_kind_is_framing_error():
    covered = bytes.fromhex('270000002000')
    words = [0x27000000, 2 << 28 | binascii.crc_hqx(covered, 0xFFFF)]
    with pytest.raises(frames.FrameError) as error:
        frames.decode_frame(words, 0)
    assert error.value.reason == 4


def test_unknown_sync_is_framing_error():
    with pytest.raises(frames.FrameError) as error:
        frames.decode_frame([0x55000000, 0, 0], 0)
    assert error.value.reason == 4


# Payload table tiles bits 0 to 317 (Link format, Record payload)
def test_payload_table_is_contiguous():
    position = 0
    for _, offset, width in PAYLOAD_TABLE:
        assert offset == position
        position += width
    assert position == 318


# One field all ones sets exactly its bits (Link format, Record payload)
@pytest.mark.parametrize('name, offset, width', PAYLOAD_TABLE)
def test_payload_field_offset(name, offset, width):
    ones = (1 << width) - 1
    fields = {name: ones}
    expected = ones << offset
    channel = name.split('_')[0]
    flag = VALID_FLAG.get(channel)
    if flag and flag != name:
        fields[flag] = 1
        expected |= 1 << dict((n, o) for n, o, _ in PAYLOAD_TABLE)[flag]
    assert frames.pack_payload(Record(**fields)) == expected
    record = frames.unpack_payload(ones << offset)
    for other, _, _ in PAYLOAD_TABLE:
        assert getattr(record, other) == (ones if other == name else 0), other


# Fields of an idle channel go out as zero (Link format, Record payload)
def test_payload_idle_channel_sent_as_zero():
    record = Record(aw_id=0xFF, w_data=MASK32, b_resp=3, ar_addr=0x1234, r_last=1)
    assert frames.pack_payload(record) == 0


# Round trip with every field distinct (Link format, Record payload)
def test_payload_round_trip():
    values = {}
    for index, (name, _, width) in enumerate(PAYLOAD_TABLE):
        values[name] = (0x9E3779B97F4A7C15 * (index + 1) >> 7) & ((1 << width) - 1)
        if width == 1:
            values[name] = 1
    record = Record(**values)
    payload = frames.pack_payload(record)
    assert payload >> 318 == 0
    expected = 0
    for name, offset, _ in PAYLOAD_TABLE:
        expected |= values[name] << offset
    assert payload == expected
    assert frames.unpack_payload(payload) == record


# Lane mapping, lane L carries bits 4L+3..4L, MSB first (Link format, Physical layer)
@pytest.mark.parametrize('word, times', [
    (0x0000000F, [0x01, 0x01, 0x01, 0x01]),
    (0x80000000, [0x80, 0x00, 0x00, 0x00]),
    (0x00000001, [0x00, 0x00, 0x00, 0x01]),
    (0x00000040, [0x00, 0x02, 0x00, 0x00]),
    (0x12345678, [0x01, 0x1E, 0x66, 0xAA]),
])
def test_lane_mapping(word, times):
    assert list(frames.word_to_lanes(word)) == times
    assert frames.lanes_to_word(times) == word


def test_lane_mapping_every_bit():
    for bit in range(32):
        lane, time = bit // 4, 3 - bit % 4
        expected = [0, 0, 0, 0]
        expected[time] = 1 << lane
        assert list(frames.word_to_lanes(1 << bit)) == expected, bit


# Idle information fields (Link format, Idle frame kinds)
@pytest.mark.parametrize('balance, info', [
    (0, 0x000000), (5, 0x000005), (-1, 0xFFFFFF), (-3, 0xFFFFFD),
    (0x7FFFFF, 0x7FFFFF), (-0x800000, 0x800000),
])
def test_balance_field(balance, info):
    assert frames.balance_info(balance) == info
    assert frames.decode_balance(info) == balance


@pytest.mark.parametrize('read, axi_id, count, info', [
    (0, 0, 0, 0x00000),
    (1, 0x3C, 7, 0x27807),
    (0, 0xFF, 256, 0x1FF00),
    (1, 0x01, 511, 0x203FF),
])
def test_count_field(read, axi_id, count, info):
    assert frames.count_info(read, axi_id, count) == info
    assert frames.decode_count(info) == (read, axi_id, count)


# Balance and outstanding counts of a hand-made stream (Link format, Idle frame kinds)
def test_stream_counts_by_hand():
    stream = [
        (Record(aw_valid=1, aw_id=3, aw_len=3), 4, 1, 0),
        (Record(w_valid=1, ar_valid=1, ar_id=7), 3, 1, 1),
        (Record(aw_valid=1, aw_id=3, aw_len=0, w_valid=1), 3, 2, 1),
        (Record(w_valid=1), 2, 2, 1),
        (Record(w_valid=1, w_last=1, r_valid=1, r_id=7), 1, 2, 1),
        (Record(w_valid=1, w_last=1, r_valid=1, r_id=7, r_last=1), 0, 2, 0),
        (Record(b_valid=1, b_id=3), 0, 1, 0),
        (Record(w_valid=1), -1, 1, 0),
        (Record(w_valid=1, w_last=1), -2, 1, 0),
        (Record(aw_valid=1, aw_id=9, aw_len=1, b_valid=1, b_id=3), 0, 0, 0),
        (Record(ar_valid=1, ar_id=7), 0, 0, 1),
    ]
    counts = frames.StreamCounts()
    for index, (record, balance, writes_3, reads_7) in enumerate(stream):
        counts.add(record)
        assert counts.balance == balance, index
        assert counts.outstanding[0][3] == writes_3, index
        assert counts.outstanding[1][7] == reads_7, index
    assert counts.outstanding[0][9] == 1
    assert frames.balance_info(counts.balance) == 0


# Kind 1 pair numbering follows the rotation order, writes 0..255 then reads (Link format,
# Transmitter obligations)
def test_sync_pairs_follow_rotation_order():
    scenario = read_scenario(CASES / 'sync_pairs')
    assert scenario.syncs[0] == {(0, 0): 0x10, (0, 0xFF): 0x11, (1, 0): 0x12, (1, 0x05): 0x13,
                                 (1, 0xFF): 0x14}


def test_sync_pair_past_rotation_rejected():
    with pytest.raises(ScenarioError):
        read_scenario(CASES / 'sync_pair_out_of_range')
