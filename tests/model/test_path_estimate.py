"""The path estimate after placement: sums of predicted net delays and cell steps."""

import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(REPO, "tests", "cases", "path_estimate", "two_clocks.json")


def run(*args):
    return subprocess.run([sys.executable, os.path.join(REPO, "flow", "path_estimate.py"), *args],
                          capture_output=True, text=True, check=False)


def test_longest_path_of_the_clock():
    result = run(CASE, "clk_a")
    assert result.returncode == 0
    # 0.4 clock to output, 1.0 net, 0.45 LUT, 2.0 net
    assert result.stdout.startswith("  3.85 ns to b.DI")


def test_clock_without_paths_fails():
    assert run(CASE, "clk_none").returncode == 1


def test_missing_dump_fails():
    assert run(os.path.join(REPO, "absent.json"), "clk_a").returncode == 1
