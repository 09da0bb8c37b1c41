"""The make test summary: a failed part or a part with no result fails the run."""

import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def run(folder, parts):
    return subprocess.run([sys.executable, os.path.join(REPO, "flow", "test_summary.py"),
                           str(folder)] + parts, capture_output=True, text=True, check=False)


def test_all_parts_pass(tmp_path):
    (tmp_path / "a.rc").write_text("0 3\n")
    result = run(tmp_path, ["a"])
    assert result.returncode == 0
    assert "1 of 1 parts pass" in result.stdout


def test_failed_part_fails_and_shows_its_output(tmp_path):
    (tmp_path / "a.rc").write_text("0 3\n")
    (tmp_path / "b.rc").write_text("2 7\n")
    (tmp_path / "b.log").write_text("first\nthe reason\n")
    result = run(tmp_path, ["a", "b"])
    assert result.returncode == 1
    assert "the reason" in result.stdout
    assert "make test: FAIL (b)" in result.stdout


def test_part_without_result_fails(tmp_path):
    (tmp_path / "a.rc").write_text("0 3\n")
    result = run(tmp_path, ["a", "c"])
    assert result.returncode == 1
    assert "no result" in result.stdout


def test_unparsed_result_fails(tmp_path):
    (tmp_path / "a.rc").write_text("zero\n")
    assert run(tmp_path, ["a"]).returncode == 1
