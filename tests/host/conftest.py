# Fixtures of the host software tests
import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from fake_pod import FakePod, SimServer  # noqa: E402
from support import load_package  # noqa: E402


@pytest.fixture(scope='session')
def package():
    return load_package()


@pytest.fixture
def device():
    return FakePod()


@pytest.fixture
def served():
    pod = FakePod()
    server = SimServer(pod)
    yield pod, server
    server.close()
