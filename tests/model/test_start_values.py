"""The start-value check: a start value away from an asynchronous reset value fails."""

import json
import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def netlist(cells, nets):
    return {"modules": {"top": {"cells": cells, "netnames": nets}}}


def flop(kind, q, **parameters):
    return {"type": kind, "parameters": parameters, "connections": {"Q": q}}


def run(tmp_path, design):
    path = tmp_path / "design.json"
    path.write_text(json.dumps(design))
    return subprocess.run([sys.executable, os.path.join(REPO, "flow", "start_values.py"), str(path)],
                          capture_output=True, text=True, check=False)


def test_equal_start_values_pass(tmp_path):
    design = netlist({"a": flop("$adff", [2, 3], ARST_VALUE="10"), "b": flop("$dff", [4])},
                     {"held": {"bits": [2, 3], "attributes": {"init": "10"}},
                      "plain": {"bits": [4], "attributes": {"init": "1"}}})
    result = run(tmp_path, design)
    assert result.returncode == 0, result.stdout
    assert "2 with a start value equal to it" in result.stdout


def test_async_disagreement_fails(tmp_path):
    design = netlist({"a": flop("$adff", [2, 3], ARST_VALUE="10")},
                     {"held": {"bits": [2, 3], "attributes": {"init": "11"}}})
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "held[0] starts at 1 but its async reset value is 0" in result.stdout


def test_sync_disagreement_is_listed(tmp_path):
    design = netlist({"a": flop("$sdff", [2], SRST_VALUE="1")},
                     {"count": {"bits": [2], "attributes": {"init": "0"}}})
    result = run(tmp_path, design)
    assert result.returncode == 0
    assert "count starts at 0 but its sync reset value is 1" in result.stdout


def test_start_value_on_undecided_cell_fails(tmp_path):
    design = netlist({"a": flop("$dffsr", [2])}, {"level": {"bits": [2], "attributes": {"init": "1"}}})
    assert run(tmp_path, design).returncode == 1


def test_unknown_storage_cell_fails(tmp_path):
    design = netlist({"a": flop("$_DFF_PN0_", [2])}, {})
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "not handled" in result.stdout + result.stderr


def test_empty_netlist_fails(tmp_path):
    assert run(tmp_path, {"modules": {}}).returncode == 1


def test_missing_netlist_fails(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(REPO, "flow", "start_values.py"),
                             str(tmp_path / "absent.json")], capture_output=True, text=True, check=False)
    assert result.returncode == 1


def mapped_case(tmp_path, regset):
    design = netlist({"a": flop("$adff", [2], ARST_VALUE="1")},
                     {"level": {"bits": [2], "attributes": {"init": "1"}}})
    mapped = {"modules": {"top": {"cells": {"ff": {"type": "TRELLIS_FF", "parameters": {"REGSET": regset},
                                                    "connections": {"Q": [7]}}},
                                  "netnames": {"level": {"bits": [7], "attributes": {}}}}}}
    (tmp_path / "design.json").write_text(json.dumps(design))
    (tmp_path / "mapped.json").write_text(json.dumps(mapped))
    return subprocess.run([sys.executable, os.path.join(REPO, "flow", "start_values.py"),
                           str(tmp_path / "design.json"), "--mapped", str(tmp_path / "mapped.json"),
                           "--top", "top"], capture_output=True, text=True, check=False)


def test_mapped_regset_equal_passes(tmp_path):
    result = mapped_case(tmp_path, "SET")
    assert result.returncode == 0, result.stdout
    assert "1 with REGSET equal" in result.stdout


def test_mapped_regset_different_fails(tmp_path):
    result = mapped_case(tmp_path, "RESET")
    assert result.returncode == 1
    assert "level[0] starts at 1 but its flip-flop has REGSET RESET" in result.stdout
