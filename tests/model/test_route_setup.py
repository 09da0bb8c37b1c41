"""Settings and clock constraints of the routing run."""

import json
import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(REPO, "tests", "cases", "route_setup")


def run(tmp_path, place_log="place.log", placed="placed.json", extra_log=None):
    log = os.path.join(CASES, place_log)
    if extra_log is not None:
        log = tmp_path / "place.log"
        log.write_text(open(os.path.join(CASES, place_log)).read() + extra_log)
    command = [sys.executable, os.path.join(REPO, "flow", "route_setup.py"),
               "--place-log", str(log), "--lpf", os.path.join(CASES, "timing.lpf"),
               "--placed", os.path.join(CASES, placed) if isinstance(placed, str) else str(placed),
               "--router", "router1", "--timing-driven", "0",
               "--out-json", str(tmp_path / "route_in.json"), "--out-lpf", str(tmp_path / "route.lpf")]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_constraints_for_every_global(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    lpf = (tmp_path / "route.lpf").read_text()
    assert 'FREQUENCY NET "$glbnet$clk_core" 75.000 MHZ;' in lpf
    assert 'FREQUENCY NET "$glbnet$g_port[0].u_link.sclk" 125.000 MHZ;' in lpf
    assert 'FREQUENCY NET "$glbnet$clk_ref$TRELLIS_IO_IN" 25.000 MHZ;' in lpf
    assert 'FREQUENCY NET "g_port[0].u_link.io.eclk" 250.000 MHZ;' in lpf


def test_settings_written(tmp_path):
    assert run(tmp_path).returncode == 0
    settings = json.load(open(tmp_path / "route_in.json"))["modules"]["pod_top"]["settings"]
    assert settings["router"] == "router1"
    assert int(settings["timing_driven"], 2) == 0


def test_clock_without_frequency_fails(tmp_path):
    result = run(tmp_path, extra_log="Info:     promoting clock net clk_mystery to global network\n")
    assert result.returncode != 0
    assert "clk_mystery" in result.stderr


def test_log_without_globals_fails(tmp_path):
    empty = tmp_path / "empty.log"
    empty.write_text("Info: nothing here\n")
    result = run(tmp_path, place_log=str(empty))
    assert result.returncode != 0


def test_unplaced_netlist_fails(tmp_path):
    unplaced = tmp_path / "unplaced.json"
    design = json.load(open(os.path.join(CASES, "placed.json")))
    del design["modules"]["pod_top"]["settings"]["place"]
    unplaced.write_text(json.dumps(design))
    result = run(tmp_path, placed=unplaced)
    assert result.returncode != 0
    assert "not placed" in result.stderr
