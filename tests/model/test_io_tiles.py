"""The check that every I/O cell register sits in a tile with I/O logic settings."""

import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(REPO, "tests", "cases", "io_tiles")


def run(netlist, database="db"):
    return subprocess.run([sys.executable, os.path.join(REPO, "flow", "io_tiles.py"),
                           "--netlist", os.path.join(CASES, netlist),
                           "--database", os.path.join(CASES, database), "--device", "LFE5U-85F"],
                          capture_output=True, text=True, check=False)


def test_supported_tile_passes():
    result = run("good.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 I/O logic cells" in result.stdout


def test_tile_without_logic_settings_fails():
    result = run("bad.json")
    assert result.returncode == 1
    assert "dq7$IOL" in result.stdout and "SPICB0" in result.stdout


def test_missing_database_fails():
    assert run("good.json", database="absent").returncode != 0
