# Self-checks of the fake pod, which need no host package
import socket
import struct
import time

import pytest

from fake_pod import (ID_VALUE, FakePod, FakeTransport, Fault, SimServer, SpiFlash,
                      address, image_order)
from support import must_fail


def answer(device, data):
    return b''.join(part for _, part in device.feed(data))


def write(where, value):
    return struct.pack('<BHI', 0x01, where, value)


def read(where):
    return struct.pack('<BH', 0x02, where)


def block(space, start, count):
    return struct.pack('<BBIH', 0x03, space, start, count)


def word(data):
    assert data[0] == 0x82 and len(data) == 5
    return struct.unpack('<I', data[1:])[0]


# parser

def test_commands_and_unknown_opcodes(device):
    assert answer(device, read(0x0000)) == b'\x82' + struct.pack('<I', ID_VALUE)
    assert answer(device, b'\x00\x7f\x04') == b'\xff\xff\x84'
    assert answer(device, write(0x0005, 0xFFFFFFFF)) == b'\x81'
    assert word(answer(device, read(0x0005))) == 0xFF07
    assert word(answer(device, read(0x0006))) == 4096
    assert word(answer(device, read(0x000F))) == 0


def test_command_split_over_feeds(device):
    data = write(0x0007, 0x12345678) + read(0x0007)
    out = b''.join(answer(device, data[number:number + 1]) for number in range(len(data)))
    assert out == b'\x81\x82' + struct.pack('<I', 0x12345678)


def test_block_spaces(device):
    device.spaces[3] = list(range(1, 10241))
    out = answer(device, block(3, 10238, 4))
    assert out == b'\x83' + struct.pack('<4I', 10239, 10240, 0, 0)
    out = answer(device, block(3, 0, 0))
    assert len(out) == 1 + 4 * 65536
    assert answer(device, block(10, 0, 2)) == b'\x83' + bytes(8)
    assert answer(device, block(3, 0xFFFFFFFF, 2)) == b'\x83' + bytes(8)
    device.trace_stored = 2
    device.space_functions[9] = lambda index: index + 7
    assert answer(device, block(9, 0, 1)) == b'\x83' + bytes(4)
    device.trace_status = 0x5
    assert answer(device, block(9, 7, 2)) == b'\x83' + struct.pack('<2I', 14, 0)


def test_register_pairs_capture_high_bits(device):
    device.released_cycle = 0xAB_1234_5678
    device.ports[2].write_sum = 0xBEEF_0000_0001
    assert word(answer(device, read(address('RELEASED_LOW')))) == 0x12345678
    device.released_cycle = 0
    assert word(answer(device, read(address('RELEASED_HIGH')))) == 0xAB
    assert word(answer(device, read(address('WRITE_SUM_LOW', 2)))) == 1
    assert word(answer(device, read(address('WRITE_SUM_HIGH', 2)))) == 0xBEEF


def test_holdoff_and_flush(device):
    answer(device, write(address('COND_USER[3]', 1), 0x00FF0012))
    assert word(answer(device, read(address('PORT_STATUS', 1)))) & 0x40
    assert not word(answer(device, read(address('PORT_STATUS', 0)))) & 0x40
    for _ in range(device.holdoff_commands):
        answer(device, b'\x04')
    assert not word(answer(device, read(address('PORT_STATUS', 1)))) & 0x40
    answer(device, write(address('CONTROL'), 0x0500))
    kinds = [(entry & 0xF, entry >> 4 & 3) for entry in device.log]
    assert kinds == [(8, 0), (8, 2)]
    assert word(answer(device, read(address('PORT_STATUS', 2)))) & 0x18 == 0x18
    for _ in range(device.settle_commands):
        answer(device, b'\x04')
    assert word(answer(device, read(address('PORT_STATUS', 2)))) & 0x18 == 0
    assert [entry & 0xF for entry in device.log] == [8, 8, 3, 4, 3, 4]


def test_image_order_counts():
    order = image_order()
    assert len(order) == 616 and len(set(order)) == 616
    assert order[:4] == [0x0004, 0x0005, 0x0006, 0x0007]
    assert order[-32:] == [0x0100 * (port + 1) + 0xA8 + index for port in range(4)
                           for index in range(8)]


# faults and timing of the in-process transport

def test_faults_shape_answers():
    device = FakePod()
    device.faults = [Fault('opcode', opcode=0x02, value=0x83),
                     Fault('short', opcode=0x03, value=2)]
    assert device.feed(read(0x0000))[0][1][:1] == b'\x83'
    segments = device.feed(block(0, 0, 5))
    assert [(delay, len(data)) for delay, data in segments] == [(0.0, 9), (None, 12)]
    assert device.feed(read(0x0000)) == [(0.0, b'\x82' + struct.pack('<I', ID_VALUE))]


def test_transport_timing():
    device = FakePod()
    device.faults = [Fault('stall', opcode=0x03, value=1, seconds=0.5)]
    transport = FakeTransport(device)
    transport.write(block(0, 0, 3) + b'\x04')
    start = time.monotonic()
    assert len(transport.read(13, 0.2)) == 5
    assert time.monotonic() - start == pytest.approx(0.2, abs=0.1)
    assert transport.read(1, 0) == b''
    assert transport.drain(0.4, 5) == 9
    assert device.produced == device.consumed


def test_transport_drain_limit():
    device = FakePod()
    device.faults = [Fault('trickle', opcode=0x03, seconds=0.05)]
    transport = FakeTransport(device)
    transport.write(block(0, 0, 100))
    with pytest.raises(Exception) as caught:
        transport.drain(0.2, 0.5)
    assert 'ResyncError' in type(caught.value).__name__ or \
        type(caught.value).__name__ == 'DrainLimit'


def test_sim_server_round_trip():
    device = FakePod()
    server = SimServer(device)
    try:
        with socket.create_connection(('127.0.0.1', server.port), timeout=5) as client:
            client.sendall(read(0x0000) + b'\x04')
            data = b''
            while len(data) < 6:
                data += client.recv(64)
        assert data == b'\x82' + struct.pack('<I', ID_VALUE) + b'\x84'
    finally:
        server.close()


# flash model

def spi(flash, *data):
    flash.select()
    out = [flash.transfer(value) for value in data]
    flash.deselect()
    return out


def test_flash_identity_through_registers(device):
    answer(device, write(0x0020, 0x7))
    answer(device, write(0x0021, 0x9F))
    assert word(answer(device, read(0x0021))) == 0x1640EFFF
    answer(device, write(0x0020, 0x0))
    assert word(answer(device, read(0x0020))) == 0


def test_flash_rules():
    flash = SpiFlash(size_code=16, erase_polls=2, program_polls=1)
    spi(flash, 0x02, 0, 0, 0, 0x12)
    assert flash.violations == [('write enable', 0x02)]
    spi(flash, 0x06)
    assert spi(flash, 0x05, 0, 0) == [0xFF, 0x02, 0x02]
    spi(flash, 0x20, 0x00, 0x10, 0x00)
    assert flash.erased == [0x1000]
    spi(flash, 0x06)
    assert flash.violations[-1] == ('busy', 0x06)
    assert spi(flash, 0x05, 0, 0, 0) == [0xFF, 0x03, 0x03, 0x00]
    spi(flash, 0x06)
    spi(flash, 0x02, 0x00, 0x10, 0xFE, 0x0F, 0xF0, 0x3C)
    assert flash.memory[0x10FE:0x1100] == bytes([0x0F, 0xF0])
    assert flash.memory[0x1000] == 0x3C
    assert spi(flash, 0x05, 0) == [0xFF, 0x03] and spi(flash, 0x05, 0) == [0xFF, 0x00]
    assert spi(flash, 0x03, 0x00, 0x10, 0xFF, 0, 0) == [0xFF] * 4 + [0xF0, 0xFF]
    spi(flash, 0x06, 0x00)
    assert flash.violations[-1] == ('chip select', 0x06)
    spi(flash, 0x66)
    assert flash.violations[-1] == ('opcode', 0x66)


def test_flash_corruption_fault():
    flash = SpiFlash(size_code=16)
    flash.corrupt[0x0003] = 0x10
    spi(flash, 0x06)
    spi(flash, 0x02, 0, 0, 0, 1, 2, 3, 4)
    assert bytes(flash.memory[:4]) == bytes([1, 2, 3, 0x14])


# the load order checker, on a log built from the reference's sequence

def test_synthetic_load_log_checker():
    from load_checks import check_load, synthetic_load
    commands = synthetic_load(flush=0b0101)
    check_load(commands, flush=0b0101)
    must_fail(check_load, commands, flush=0b0001)
    must_fail(check_load, synthetic_load(flush=0b0101), flush=None)
