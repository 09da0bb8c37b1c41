"""The synthesis log check: an ABC crash or an unfinished run fails."""

import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(REPO, "tests", "cases", "synth_log")


def run(log):
    return subprocess.run([sys.executable, os.path.join(REPO, "flow", "synth_log.py"),
                           os.path.join(CASES, log)], capture_output=True, text=True, check=False)


def test_clean_log_passes():
    result = run("clean.log")
    assert result.returncode == 0
    assert "PASS" in result.stdout


def test_abc_abort_fails():
    result = run("abc_abort.log")
    assert result.returncode == 1
    assert "return code 134" in result.stdout


def test_unfinished_log_fails():
    assert run("unfinished.log").returncode != 0


def test_missing_log_fails():
    assert run("absent.log").returncode != 0
