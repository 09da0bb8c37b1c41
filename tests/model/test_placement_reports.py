"""Column densities and per-unit counts read from placed and synthesized netlists."""

import json
import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def run(script, design, tmp_path):
    path = tmp_path / "design.json"
    path.write_text(json.dumps(design))
    return subprocess.run([sys.executable, os.path.join(REPO, "flow", script), str(path)],
                          capture_output=True, text=True, check=False)


def placed(cells):
    return {"modules": {"placed": {"cells": {
        name: {"type": kind, "attributes": {"NEXTPNR_BEL": bel}} for name, kind, bel in cells}}}}


def test_density_counts_lut_cells_per_band(tmp_path):
    cells = [(f"lut{i}", "TRELLIS_COMB", f"X{i % 3}/Y{i // 3}/SLICE0") for i in range(12)]
    cells.append(("ram", "DP16KD", "X1/Y9/DP16KD0"))
    result = run("density.py", placed(cells), tmp_path)
    assert result.returncode == 0, result.stderr
    assert "| 0 to 3 | 12 | 4 | 9 % |" in result.stdout


def test_density_fails_without_slices(tmp_path):
    result = run("density.py", placed([("ram", "DP16KD", "X1/Y9/DP16KD0")]), tmp_path)
    assert result.returncode != 0
    assert "no LUT cells" in result.stderr


def test_unit_usage_charges_cells_to_units(tmp_path):
    cells = {
        "g_port[2].u_port.a": {"type": "LUT4"},
        "g_port[2].u_port.b": {"type": "CCU2C"},
        "g_port[0].u_history.c": {"type": "DP16KD"},
        "u_sequencer.d": {"type": "TRELLIS_FF"},
        "other": {"type": "TRELLIS_DPR16X4"},
    }
    design = {"modules": {"pod_top": {"attributes": {"top": 1}, "cells": cells}}}
    result = run("unit_usage.py", design, tmp_path)
    assert result.returncode == 0, result.stderr
    assert "| port cores | 3 | 0 | 0 |" in result.stdout
    assert "| histories | 0 | 0 | 1 |" in result.stdout
    assert "| sequencer | 0 | 1 | 0 |" in result.stdout
    assert "| rest | 2 | 0 | 0 |" in result.stdout


def test_unit_usage_fails_without_top(tmp_path):
    result = run("unit_usage.py", {"modules": {}}, tmp_path)
    assert result.returncode != 0
