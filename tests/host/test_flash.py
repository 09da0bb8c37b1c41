# pod flash against the fake SPI flash behind FLASH_CONTROL and FLASH_DATA
import tomllib

import pytest

import bitstream_image
from fake_pod import FakePod, SimServer, address
from support import CASES, must_fail, run_pod

IMAGES = tomllib.loads((CASES / 'flash_images.toml').read_text())
REFUSED = IMAGES['refused']
ACCEPTED = IMAGES['accepted']
FLASH_ADDRESSES = (address('FLASH_CONTROL'), address('FLASH_DATA'))
OLD_RELEASE = 0x00010000


def flash_run(tmp_path, data=None, setup=None):
    data = bitstream_image.build() if data is None else data
    image = tmp_path / 'pod_top.bit'
    image.write_bytes(data)
    device = FakePod()
    if setup:
        setup(device)
    server = SimServer(device)
    try:
        result = run_pod('flash', image, sim=server.address)
    finally:
        server.close()
    return result, device, data


@pytest.fixture(scope='module')
def good(tmp_path_factory):
    return flash_run(tmp_path_factory.mktemp('flash'))


def check_flashed(result, device, data):
    flash = device.flash
    assert result.returncode == 0, f'exit {result.returncode}\n{result.stderr}'
    assert bytes(flash.memory[:len(data)]) == data, 'flash differs from the image'
    assert bytes(flash.memory[len(data):len(data) + 4096]) == b'\xff' * 4096
    assert flash.erased == list(range(0, len(data), 0x1000))
    pages = [start for start in range(0, len(data), 256)
             if data[start:start + 256] != b'\xff' * len(data[start:start + 256])]
    assert sorted(flash.programmed) == pages
    assert not flash.violations, flash.violations
    assert flash.busy == 0 and not flash.write_enable


def test_flash_writes_the_image(good):
    check_flashed(*good)
    result, device, data = good
    must_fail(check_flashed, result, device, data[:100] + b'\x00' + data[101:])


def check_refused(result, step):
    assert result.returncode == 7, f'exit {result.returncode}, not 7\n{result.stderr}'
    assert step in result.stderr.lower(), result.stderr
    assert any(line.startswith('pod: ') for line in result.stderr.splitlines())


def check_untouched(device):
    assert not device.flash.erased and not device.flash.programmed


def check_no_flash_command(device):
    sent = [command.name for command in device.commands
            if command.address in FLASH_ADDRESSES]
    assert not sent, f'{len(sent)} flash commands reached the pod, first {sent[0]}'


def letters(text):
    return ''.join(character for character in text.lower() if character.isalnum())


def check_image_refused(result, device, check):
    assert result.returncode == 7, f'exit {result.returncode}, not 7\n{result.stderr}'
    assert any(line.startswith('pod: ') for line in result.stderr.splitlines()), \
        result.stderr
    assert letters(check) in letters(result.stderr), \
        f'{check!r} not named in {result.stderr!r}'
    check_no_flash_command(device)


# device identity

@pytest.mark.parametrize('jedec', [(0xFF, 0xFF, 0xFF), (0x00, 0x00, 0x00),
                                   (0xEF, 0x40, 0x0D)],
                         ids=['no flash', 'manufacturer 0', 'too small'])
def test_wrong_identity_refused(tmp_path, good, jedec):
    def setup(device):
        device.flash.jedec = jedec
    result, device, _ = flash_run(tmp_path, setup=setup)
    check_refused(result, 'identify')
    check_untouched(device)
    must_fail(check_refused, good[0], 'identify')


def test_compare_catches_a_corrupted_byte(tmp_path, good):
    def setup(device):
        device.flash.corrupt[0x1234] = 0x01
    result, device, _ = flash_run(tmp_path, setup=setup)
    check_refused(result, 'compare')
    assert '1234' in result.stderr.lower(), result.stderr
    must_fail(check_refused, good[0], 'compare')


def test_empty_image_is_a_usage_error(tmp_path):
    result, device, _ = flash_run(tmp_path, data=b'')
    assert result.returncode == 2, result.stderr
    check_untouched(device)


# image file checks

def check_case_table(refused, accepted):
    checks = {letters(case['check']) for case in refused}
    assert checks >= {'comment', 'preamble', 'verifyid', 'idcode'}, checks
    assert accepted, 'no accepted image in the case table'


def test_case_table_covers_every_check():
    check_case_table(REFUSED, ACCEPTED)
    must_fail(check_case_table, REFUSED[:1], ACCEPTED)


@pytest.mark.parametrize('case', REFUSED, ids=[case['name'] for case in REFUSED])
def test_image_refused(tmp_path, good, case):
    result, device, _ = flash_run(tmp_path, data=bitstream_image.from_case(case))
    check_image_refused(result, device, case['check'])
    must_fail(check_image_refused, good[0], good[1], case['check'])


def check_nothing_sent(device):
    assert not device.commands, (f'{len(device.commands)} commands reached the pod, '
                                 f'first {device.commands[0].raw.hex()}')


def test_refused_image_sends_nothing(tmp_path, good):
    result, device, _ = flash_run(tmp_path, data=bitstream_image.build(preamble=False))
    assert result.returncode == 7, f'exit {result.returncode}\n{result.stderr}'
    check_nothing_sent(device)
    must_fail(check_nothing_sent, good[1])


@pytest.mark.parametrize('case', ACCEPTED, ids=[case['name'] for case in ACCEPTED])
def test_image_accepted(tmp_path, case):
    check_flashed(*flash_run(tmp_path, data=bitstream_image.from_case(case)))


def test_generator_refuses_a_layout_it_cannot_make():
    with pytest.raises(ValueError):
        bitstream_image.build(comment=[], closed=False)
    with pytest.raises(ValueError):
        bitstream_image.build(preamble_at=10)


# pod identity

def old_release(device):
    device.version = OLD_RELEASE


def status_run(device):
    server = SimServer(device)
    try:
        return run_pod('status', sim=server.address)
    finally:
        server.close()


def check_identity_refused(result, value):
    assert result.returncode == 4, f'exit {result.returncode}, not 4\n{result.stderr}'
    assert value in result.stderr.lower(), result.stderr


def test_flash_accepts_any_version(tmp_path):
    result, device, data = flash_run(tmp_path, bitstream_image.build(size=1024),
                                     setup=old_release)
    check_flashed(result, device, data)

    # the same pod, still refused by every other command
    check_identity_refused(status_run(device), f'0x{OLD_RELEASE:08x}')
    must_fail(check_identity_refused, status_run(FakePod()), f'0x{OLD_RELEASE:08x}')


def check_pod_refused(result, device, value):
    check_identity_refused(result, value)
    check_no_flash_command(device)


def test_flash_checks_the_id(tmp_path, good):
    def wrong_id(device):
        device.identity = 0x42504F45
    result, device, _ = flash_run(tmp_path, setup=wrong_id)
    check_pod_refused(result, device, '0x42504f45')
    must_fail(check_pod_refused, good[0], good[1], '0x42504f45')
