# Helpers of the host software tests: the package, time-outs, twins and the command line
import importlib
import inspect
import os
import pathlib
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
CASES = ROOT / 'tests' / 'cases' / 'host'

from fake_pod import FakeTransport  # noqa: E402

MODULES = ('errors', 'transport', 'protocol', 'registers')

# Time-outs of the in-process tests, far below the simulation defaults so that a
# time-out test takes a fraction of a second.
FAST = dict(response=0.3, drain_quiet=0.1, drain_limit=5.0, nop_answer=0.15,
            poll_interval=0.01, holdoff=2.0, settle=5.0, freeze=2.0, capture=5.0,
            flash_erase=2.0, flash_program=2.0, connect=2.0)


class Package:
    def __init__(self):
        for name in MODULES:
            setattr(self, name, importlib.import_module(f'reunion_pod.{name}'))


def load_package():
    try:
        return Package()
    except ImportError as error:
        reason = str(error)
    pytest.fail(f'the host package reunion_pod cannot be imported ({reason}); '
                '`make host-tests` installs ./host into build/venv, and host/ '
                'must exist', pytrace=False)


def timeouts(package, **changes):
    Timeouts = package.transport.Timeouts
    values = dict(FAST, **changes)
    accepted = inspect.signature(Timeouts).parameters
    missing = [name for name in values if name not in accepted]
    assert not missing, f'Timeouts lacks the fields {missing} of the reference'
    if 'resync_attempts' in accepted:
        values.setdefault('resync_attempts', 16)
    return Timeouts(**values)


def make_pod(package, device, **changes):
    transport = FakeTransport(device, timeouts(package, **changes))
    return package.protocol.Pod(transport), transport


def must_fail(check, *args, **kwargs):
    """Runs a check on a bad input, which it must reject with a failed assertion."""
    try:
        check(*args, **kwargs)
    except (AssertionError, pytest.fail.Exception):
        return
    raise AssertionError(f'{check.__name__} passed on a bad input')


def pod_program():
    program = pathlib.Path(sys.executable).parent / 'pod'
    if not program.exists():
        pytest.fail(f'no `pod` command beside {sys.executable}; `make host-tests` '
                    'installs ./host into build/venv', pytrace=False)
    return str(program)


def run_pod(*arguments, sim=None, timeout=120, environment=None):
    command = [pod_program()]
    if sim is not None:
        command += ['--sim', sim]
    command += [str(argument) for argument in arguments]
    env = {key: value for key, value in os.environ.items() if key != 'POD_SIM'}
    env.update(environment or {})
    return subprocess.run(command, capture_output=True, text=True, timeout=timeout,
                          env=env, cwd=str(ROOT))
