"""The release 2 LUT bar and its per-unit count: a bad or incomplete input fails."""

import json
import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(REPO, "tests", "cases", "lut_bar")


def bar(old, new):
    return subprocess.run([sys.executable, os.path.join(REPO, "flow", "lut_bar.py"),
                           os.path.join(CASES, old), os.path.join(CASES, new)],
                          capture_output=True, text=True, check=False)


def sites(stat):
    return subprocess.run([sys.executable, os.path.join(REPO, "flow", "unit_sites.py"),
                           os.path.join(CASES, stat)], capture_output=True, text=True, check=False)


def test_under_the_bar_passes():
    result = bar("release1.json", "release2_under.json")
    assert result.returncode == 0
    assert "bar: 1182 LUT sites" in result.stdout
    assert "added over the units that grow: 1020 LUT sites (net change +964)" in result.stdout
    assert "block RAMs added beside the bar: 16 DP16KD (user_match 16)" in result.stdout


def test_over_the_bar_fails():
    result = bar("release1.json", "release2_over.json")
    assert result.returncode == 1
    assert "FAIL, 1320 is not under 1182" in result.stdout


def test_missing_matcher_fails():
    result = bar("release1.json", "release2_no_beat_match.json")
    assert result.returncode != 0
    assert "beat_match missing" in result.stderr


def test_user_tables_in_lut_ram_fail():
    result = bar("release1.json", "release2_lutram_tables.json")
    assert result.returncode != 0
    assert "expected 16 and 0" in result.stderr


def test_missing_file_fails():
    assert bar("release1.json", "absent.json").returncode != 0


def test_unit_sites_counts_per_unit():
    result = sites("stat_good.json")
    assert result.returncode == 0
    units = json.loads(result.stdout)
    assert units["beat_match"]["sites"] == 1343 + 2 * 640
    assert units["user_match"]["DP16KD"] == 4
    assert units["user_match"]["TRELLIS_FF"] == 15
    assert units["ctx_pipeline"]["sites"] == 1385 + 2 * 121 + 6 * 176


def test_unmapped_cell_fails():
    result = sites("stat_unmapped.json")
    assert result.returncode != 0
    assert "unmapped cell $mem_v2" in result.stderr


def test_statistics_without_modules_fail():
    assert sites("stat_no_modules.json").returncode != 0
