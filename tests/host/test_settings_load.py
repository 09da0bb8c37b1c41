# Settings file limits and the load sequence, with `pod load` on the fake pod
import pytest

from fake_pod import address, image_order
from load_checks import CONTROL, check_load, synthetic_load
from support import CASES, must_fail, run_pod

LIMITS = sorted((CASES / 'limits').glob('*.toml'))
SETTINGS = CASES / 'settings'
ORDER = image_order()
OTHER_FIELD = 'port.p3.range.9.limit'


def expected_image(path):
    image = {where: 0 for where in ORDER}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith('#'):
            continue
        name, port, value = line.split()
        where = address(name, None if port == '-' else int(port))
        assert where in image, f'{name} is not in the load image'
        image[where] = int(value, 16)
    return image


FULL = expected_image(SETTINGS / 'full.expected')


def expected_field(case):
    first = case.read_text().splitlines()[0]
    assert first.startswith('# field: ') or first.startswith('# fields: ')
    return [field.strip() for field in first.split(':', 1)[1].split(',')]


def names(found, field):
    return found == field or (found.startswith(field) and found[len(field)] in '[.,')


def check_rejected(result, case, fields, device, server):
    assert result.returncode == 3, \
        f'exit {result.returncode}, not 3\n{result.stdout}\n{result.stderr}'
    found = []
    for line in result.stderr.splitlines():
        if not line.startswith('pod: settings '):
            continue
        parts = line[len('pod: settings '):].split(': ', 2)
        assert len(parts) == 3, f'unparsed message {line!r}'
        assert case.name in parts[0], f'{line!r} does not name {case.name}'
        found.append(parts[1])
    for field in fields:
        assert any(names(one, field) for one in found), \
            f'no message names {field}, messages name {found}\n{result.stderr}'
    assert server.connections == 0 and not device.commands, \
        'the pod was reached before the file was checked'


@pytest.mark.parametrize('case', LIMITS, ids=[case.stem for case in LIMITS])
def test_limit_rejected_before_any_write(served, case):
    device, server = served
    result = run_pod('load', case, sim=server.address)
    check_rejected(result, case, expected_field(case), device, server)
    must_fail(check_rejected, result, case, [OTHER_FIELD], device, server)


def test_every_violation_reported(served):
    device, server = served
    case = SETTINGS / 'three_violations.toml'
    result = run_pod('load', case, sim=server.address)
    check_rejected(result, case, expected_field(case), device, server)
    assert len([line for line in result.stderr.splitlines()
                if line.startswith('pod: settings ')]) == 3, result.stderr


def test_valid_file_is_not_rejected(served):
    """Twin of the limit cases: the full file passes the checks and reaches the pod."""
    device, server = served
    case = SETTINGS / 'full.toml'
    result = run_pod('load', case, sim=server.address)
    must_fail(check_rejected, result, case, [], device, server)


# the full file

def check_image(device, image):
    wrong = [(f'0x{where:04x}', hex(device.mirror[where]), hex(value))
             for where, value in image.items() if device.mirror[where] != value]
    assert not wrong, f'registers differ from the file (address, read, expected): {wrong}'


def test_full_file_loads_every_register(served):
    device, server = served
    result = run_pod('load', SETTINGS / 'full.toml', sim=server.address)
    assert result.returncode == 0, result.stderr
    check_image(device, FULL)
    check_load(device.commands, flush=0b1111, values=FULL)
    assert len(result.stdout.strip().splitlines()) == 1, result.stdout
    changed = dict(FULL)
    changed[address('COND_LIMITS[2]', 1)] = 0x00030065
    must_fail(check_image, device, changed)
    wrong = dict(FULL)
    wrong[address('TRACE_ID', 1)] = 0x7F13
    must_fail(check_load, device.commands, flush=0b1111, values=wrong)


def test_reload_flushes_the_changed_ports(served):
    device, server = served
    device.preload(FULL)
    result = run_pod('load', SETTINGS / 'changed.toml', sim=server.address)
    assert result.returncode == 0, result.stderr
    check_load(device.commands, flush=0b1010)
    flushes = [entry >> 4 & 3 for entry in device.log if entry & 0xF == 8]
    assert flushes == [1, 3]
    must_fail(check_load, device.commands, flush=0b1011)


def test_no_flush_option(served):
    device, server = served
    device.preload(FULL)
    result = run_pod('load', SETTINGS / 'changed.toml', '--no-flush', sim=server.address)
    assert result.returncode == 0, result.stderr
    check_load(device.commands, flush=None)
    assert not [entry for entry in device.log if entry & 0xF == 8]
    assert 'p1' in result.stderr and 'p3' in result.stderr, result.stderr
    must_fail(check_load, device.commands, flush=0b1010)


def test_same_settings_flush_nothing(served):
    device, server = served
    device.preload(FULL)
    result = run_pod('load', SETTINGS / 'full.toml', sim=server.address)
    assert result.returncode == 0, result.stderr
    check_load(device.commands, flush=None)


# twins of the order checks on a correct log built from the reference

def test_order_checker_accepts_the_reference_sequence():
    check_load(synthetic_load(flush=0b0110), flush=0b0110)
    check_load(synthetic_load(flush=0), flush=None)


def test_order_checker_twin_user_write_early():
    commands = synthetic_load(flush=0b0110)
    writes = [command for command in commands if command.opcode == 0x01]
    user, shift = writes[-33], writes[-34]
    user.address, shift.address = shift.address, user.address
    must_fail(check_load, commands, flush=0b0110)


def test_order_checker_twin_ports_out_of_order():
    commands = synthetic_load(flush=0)
    writes = [command for command in commands if command.opcode == 0x01][-32:]
    writes[0].address, writes[8].address = writes[8].address, writes[0].address
    must_fail(check_load, commands, flush=None)


def test_order_checker_twin_write_during_holdoff():
    commands = synthetic_load(flush=0)
    held = [command for command in commands if command.holdoff and command.opcode == 0x02]
    held[1].opcode, held[1].value = 0x01, 0
    must_fail(check_load, commands, flush=None)


def test_order_checker_twin_command_between_user_writes():
    commands = synthetic_load(flush=0)
    writes = [command for command in commands if command.opcode == 0x01][-32:]
    commands.insert(writes[5].index, type(commands[0])(0, 0x04))
    for index, command in enumerate(commands):
        command.index = index
    must_fail(check_load, commands, flush=None)


def test_order_checker_twin_no_wait():
    commands = synthetic_load(flush=0, passes=1)
    for command in commands:
        if command.opcode == 0x02 and command.address in [
                address('PORT_STATUS', port) for port in range(4)]:
            command.reply = 0x40
    must_fail(check_load, commands, flush=None)


def test_order_checker_twin_flush_of_all_ports():
    commands = synthetic_load(flush=0b1111)
    must_fail(check_load, commands, flush=0b0110)
    assert commands[-2].address == CONTROL
