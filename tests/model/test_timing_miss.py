"""The listed-timing-miss check of the pack step."""

import os
import subprocess

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(REPO, "tests", "cases", "timing_miss")


def run(issues, tmp_path, log="pnr.log"):
    out = tmp_path / "miss.txt"
    result = subprocess.run(["bash", os.path.join(REPO, "flow", "timing_miss.sh"),
                             os.path.join(CASES, log), os.path.join(CASES, issues), str(out)],
                            capture_output=True, text=True, check=False)
    return result, out


def test_listed_miss_is_reported(tmp_path):
    result, out = run("listed.rst", tmp_path)
    assert result.returncode == 0
    assert "TIMING MISS" in out.read_text()
    assert "clk_core 72.41 MHz against 75.00 MHz" in out.read_text()


def test_unlisted_miss_fails(tmp_path):
    result, _ = run("unlisted.rst", tmp_path)
    assert result.returncode == 1
    assert "no timing miss row" in result.stdout


def test_missing_log_fails(tmp_path):
    result, _ = run("listed.rst", tmp_path, log="absent.log")
    assert result.returncode == 1


def test_miss_printed_as_warning_is_reported(tmp_path):
    # nextpnr prints a failing clock as a warning under --timing-allow-fail
    result, out = run("listed.rst", tmp_path, log="pnr_warning.log")
    assert result.returncode == 0
    assert "clk_core 72.41 MHz against 75.00 MHz" in out.read_text()


def test_unlisted_warning_miss_fails(tmp_path):
    result, _ = run("unlisted.rst", tmp_path, log="pnr_warning.log")
    assert result.returncode == 1


def test_unparsed_clock_line_fails(tmp_path):
    result, _ = run("listed.rst", tmp_path, log="pnr_unparsed.log")
    assert result.returncode == 1
    assert "not understood" in result.stdout
