# Exit codes of the pod command for every error class, on the fake pod
import signal
import subprocess
import sys
import textwrap
import time

import pytest

from fake_pod import FakePod, Fault, SimServer, address, closed_port
from support import CASES, ROOT, must_fail, pod_program, run_pod

FULL = CASES / 'settings' / 'full.toml'


def check_exit(result, code, words=()):
    assert result.returncode == code, \
        f'exit {result.returncode}, not {code}\n{result.stdout}\n{result.stderr}'
    if code >= 2:
        assert any(line.startswith('pod: ') for line in result.stderr.splitlines()), \
            result.stderr
    for word in words:
        assert word.lower() in result.stderr.lower(), f'{word!r} not in {result.stderr!r}'


def served_run(setup, *arguments):
    device = FakePod()
    setup(device)
    server = SimServer(device)
    try:
        return run_pod(*arguments, sim=server.address), device
    finally:
        server.close()


def nothing(device):
    pass


def armed(device):
    device.armed = True


def frozen(device):
    device.capture_frozen = True


def wrong_id(device):
    device.identity = 0x42504F45


def wrong_major(device):
    device.version = 0x00030000


def bad_opcode(device):
    device.faults = [Fault('opcode', opcode=0x02, address=address('BREAK_COUNT'),
                           value=0x81)]


def silent(device):
    device.faults = [Fault('silent', opcode=0x02, address=address('BREAK_COUNT'))]


def drifting_log(device):
    device.log_count_drift = True


def mirror_fault(device):
    device.readback_xor[address('COND_RANGES[2]', 1)] = 0x1


def never_arms(device):
    device.arm_ignored = True


def stays_stopped(device):
    device.stop_latched = True
    device.release_ignored = True


def stopped(device):
    device.stop_latched = True


def never_settles(device):
    device.settle_commands = 1 << 30


def hangs_up(device):
    device.faults = [Fault('close', opcode=0x02, address=address('BREAK_COUNT'))]


def trace_running(device):
    device.trace_status = 0x3


def trace_stopped(device):
    device.trace_status = 0x5


# (name, setup, arguments, exit code, words of the message, a setup that must not fail)
CASES_ON_THE_FAKE = [
    ('success', nothing, ['status'], 0, (), None),
    ('identity', wrong_id, ['status'], 4, ('0x42504f45',), nothing),
    ('version', wrong_major, ['status'], 4, ('0x00030000',), nothing),
    ('bad opcode', bad_opcode, ['status'], 4, ('BREAK_COUNT',), nothing),
    ('response time-out', silent, ['--timeout', '1', 'status'], 4, ('BREAK_COUNT',), nothing),
    ('log keeps changing', drifting_log, ['read', 'log'], 4, (), nothing),
    ('read-back mismatch', mirror_fault, ['load', FULL], 5, ('COND_RANGES',), nothing),
    ('not armed', never_arms, ['arm'], 5, (), nothing),
    ('still stopped', stays_stopped, ['release'], 5, (), stopped),
    ('wait time-out', armed, ['wait', '--timeout', '1'], 6, (), frozen),
    ('settle time-out', never_settles, ['load', FULL, '--settle-timeout', '1'], 6, (),
     nothing),
    ('connection lost', hangs_up, ['status'], 8, (), nothing),
    ('nothing to wait for', nothing, ['wait'], 9, (), frozen),
    ('trace running', trace_running, ['read', 'trace'], 9, (), trace_stopped),
    ('capture not frozen', nothing, ['read', 'history', '--port', 'p0'], 9, (), frozen),
]


@pytest.mark.parametrize('name,setup,arguments,code,words,good', CASES_ON_THE_FAKE,
                         ids=[case[0] for case in CASES_ON_THE_FAKE])
def test_exit_code(name, setup, arguments, code, words, good):
    result, device = served_run(setup, *arguments)
    check_exit(result, code, words)
    if good is not None:
        must_fail(check_exit, served_run(good, *arguments)[0], code, words)
    else:
        must_fail(check_exit, result, 1)


def test_mismatch_is_not_flushed():
    result, device = served_run(mirror_fault, 'load', FULL)
    check_exit(result, 5)
    assert not [entry for entry in device.log if entry & 0xF == 8]


# arguments and files

@pytest.mark.parametrize('arguments', [
    ['--sim', '127.0.0.1:1', '--url', 'ftdi://ftdi:232h/1', 'status'],
    ['frobnicate'],
    ['load'],
    ['load', 'tests/cases/host/settings/missing.toml'],
    ['flash', 'tests/cases/host/settings/missing.bit'],
    ['read', 'everything'],
    ['status', '--format', 'xml'],
], ids=['both transports', 'unknown command', 'no file', 'missing settings',
        'missing image', 'unknown readout', 'unknown format'])
def test_usage_errors(arguments):
    result = run_pod(*arguments)
    check_exit(result, 2)
    must_fail(check_exit, result, 3)


def test_settings_error():
    result = run_pod('load', CASES / 'limits' / 'toml_syntax.toml')
    check_exit(result, 3)
    # the file is checked before the transport is opened
    must_fail(check_exit, run_pod('load', CASES / 'limits' / 'toml_syntax.toml',
                                  sim=f'127.0.0.1:{closed_port()}'), 8)


# transports

def test_no_simulation_bridge():
    result = run_pod('status', sim=f'127.0.0.1:{closed_port()}')
    check_exit(result, 8)
    device = FakePod()
    server = SimServer(device)
    try:
        must_fail(check_exit, run_pod('status', sim=server.address), 8)
    finally:
        server.close()


def test_pod_sim_variable():
    result = run_pod('status', environment={'POD_SIM': f'127.0.0.1:{closed_port()}'})
    check_exit(result, 8)
    device = FakePod()
    server = SimServer(device)
    try:
        result = run_pod('status', environment={'POD_SIM': server.address})
        check_exit(result, 0)
        assert device.commands, 'POD_SIM did not reach the fake pod'
    finally:
        server.close()


def test_hardware_transport_unavailable():
    """No FT232H is attached here, and pyftdi is installed only with the hardware
    extra, so opening the default URL must exit with 8 either way."""
    result = run_pod('status')
    check_exit(result, 8)
    must_fail(check_exit, result, 0)


# a fault of the package itself

DRIVER = textwrap.dedent('''
    import sys
    from reunion_pod import cli, protocol

    def broken(self, *arguments, **options):
        raise RuntimeError('planted fault')

    protocol.Pod.resynchronize = broken
    sys.argv = ['pod', '--sim', sys.argv[1], 'status']
    sys.exit(cli.main())
''')


def test_package_fault_exits_with_1():
    device = FakePod()
    server = SimServer(device)
    try:
        result = subprocess.run([sys.executable, '-c', DRIVER, server.address],
                                capture_output=True, text=True, timeout=120, cwd=ROOT)
    finally:
        server.close()
    check_exit(result, 1)
    must_fail(check_exit, result, 4)


# interrupt

def test_interrupt_exits_with_130():
    device = FakePod()
    device.armed = True
    server = SimServer(device)
    try:
        # A job started in the background of a script inherits SIGINT ignored, and
        # Python then never raises KeyboardInterrupt, so the child gets the default back.
        process = subprocess.Popen([pod_program(), '--sim', server.address, 'wait',
                                    '--timeout', '600'], stdout=subprocess.PIPE,
                                   stderr=subprocess.PIPE, text=True, cwd=ROOT,
                                   preexec_fn=lambda: signal.signal(signal.SIGINT, signal.SIG_DFL))
        deadline = time.monotonic() + 60
        while time.monotonic() < deadline and not any(
                command.address == address('CAPTURE_STATUS') for command in device.commands):
            time.sleep(0.1)
        time.sleep(0.5)
        process.send_signal(signal.SIGINT)
        _, stderr = process.communicate(timeout=60)
    finally:
        server.close()
    assert process.returncode == 130, f'exit {process.returncode}\n{stderr}'
