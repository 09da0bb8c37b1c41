# pod flash against the fake SPI flash behind FLASH_CONTROL and FLASH_DATA
import pytest

from fake_pod import FakePod, SimServer
from support import must_fail, run_pod

SIZE = 10000


def image_bytes():
    data = bytearray((number * 37 + 11) & 0xFF for number in range(SIZE))
    data[5 * 256:6 * 256] = b'\xff' * 256
    return bytes(data)


def flash_run(tmp_path, data=None, setup=None):
    data = image_bytes() if data is None else data
    image = tmp_path / 'pod_top.bit'
    image.write_bytes(data)
    device = FakePod()
    if setup:
        setup(device.flash)
    server = SimServer(device)
    try:
        result = run_pod('flash', image, sim=server.address)
    finally:
        server.close()
    return result, device.flash, data


@pytest.fixture(scope='module')
def good(tmp_path_factory):
    return flash_run(tmp_path_factory.mktemp('flash'))


def check_flashed(result, flash, data):
    assert result.returncode == 0, f'exit {result.returncode}\n{result.stderr}'
    assert bytes(flash.memory[:len(data)]) == data, 'flash differs from the image'
    assert bytes(flash.memory[len(data):len(data) + 4096]) == b'\xff' * 4096
    assert flash.erased == [0x0000, 0x1000, 0x2000]
    pages = [start for start in range(0, len(data), 256)
             if data[start:start + 256] != b'\xff' * len(data[start:start + 256])]
    assert sorted(flash.programmed) == pages
    assert not flash.violations, flash.violations
    assert flash.busy == 0 and not flash.write_enable


def test_flash_writes_the_image(good):
    check_flashed(*good)
    result, flash, data = good
    must_fail(check_flashed, result, flash, data[:100] + b'\x00' + data[101:])


def check_refused(result, flash, step):
    assert result.returncode == 7, f'exit {result.returncode}, not 7\n{result.stderr}'
    assert step in result.stderr.lower(), result.stderr
    assert any(line.startswith('pod: ') for line in result.stderr.splitlines())


def check_untouched(flash):
    assert not flash.erased and not flash.programmed


@pytest.mark.parametrize('jedec', [(0xFF, 0xFF, 0xFF), (0x00, 0x00, 0x00),
                                   (0xEF, 0x40, 0x0D)],
                         ids=['no flash', 'manufacturer 0', 'too small'])
def test_wrong_identity_refused(tmp_path, good, jedec):
    def setup(flash):
        flash.jedec = jedec
    result, flash, _ = flash_run(tmp_path, setup=setup)
    check_refused(result, flash, 'identify')
    check_untouched(flash)
    must_fail(check_refused, good[0], good[1], 'identify')


def test_compare_catches_a_corrupted_byte(tmp_path, good):
    def setup(flash):
        flash.corrupt[0x1234] = 0x01
    result, flash, _ = flash_run(tmp_path, setup=setup)
    check_refused(result, flash, 'compare')
    assert '1234' in result.stderr.lower(), result.stderr
    must_fail(check_refused, good[0], good[1], 'compare')


def test_empty_image_is_a_usage_error(tmp_path):
    result, flash, _ = flash_run(tmp_path, data=b'')
    assert result.returncode == 2, result.stderr
    check_untouched(flash)
