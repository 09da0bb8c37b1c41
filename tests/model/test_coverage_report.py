"""The line coverage report: a unit under its bar fails even when the total passes."""

import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(REPO, "tests", "cases", "coverage")


def run(info, units="units.txt", notes="notes.txt", *extra):
    command = [sys.executable, os.path.join(REPO, "scripts", "coverage_report.py"),
               os.path.join(CASES, info), "--root", CASES, "--sources", "sources.f",
               "--units", units, *extra]
    if notes:
        command += ["--notes", notes]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_every_unit_over_the_bar_passes():
    result = run("pass.info")
    assert result.returncode == 0, result.stderr
    assert "| beta | 1 | 4 | 4 | 100.0% | 0 |" in result.stdout
    assert "| total | 3 | 23 | 24 | 95.8% | 1 |" in result.stdout


def test_unit_under_the_bar_fails_with_the_total_over_it():
    result = run("unit_low.info")
    assert result.returncode == 1
    assert "unit beta 75.0% is below 90.0%" in result.stderr
    assert "| total | 3 | 22 | 24 | 91.7% | 2 |" in result.stdout
    assert "total" not in result.stderr


def test_total_under_its_bar_fails():
    result = run("pass.info", "units.txt", "notes.txt", "--min", "96", "--unit-min", "0")
    assert result.returncode == 1
    assert "total 95.8% is below 96.0%" in result.stderr


def test_notes_are_shown_beside_unhit_lines(tmp_path):
    markdown = tmp_path / "coverage.md"
    result = run("unit_low.info", "units.txt", "notes.txt", "--markdown", str(markdown))
    assert result.returncode == 1
    text = markdown.read_text()
    assert "| 5 | 1 | `2'd1:    return 4'd2;` | case arms that end in return are never marked |" in text
    assert "| 7 | 1 |" in text and "reached only at elaboration" in text


def test_garbled_info_fails():
    result = run("garbled.info")
    assert result.returncode == 2
    assert "garbled.info:5: unparsed line: DA:garbled" in result.stderr


def test_file_without_a_unit_fails():
    result = run("pass.info", "units_missing.txt")
    assert result.returncode == 2
    assert "no unit for b.sv" in result.stderr


def test_file_in_two_units_fails():
    result = run("pass.info", "units_twice.txt")
    assert result.returncode == 2
    assert "b.sv is in units alpha and beta" in result.stderr


def test_pattern_matching_no_file_fails():
    result = run("pass.info", "units_unmatched.txt")
    assert result.returncode == 2
    assert "pattern d.sv of unit beta matches no listed file" in result.stderr


def test_note_on_a_missing_function_fails():
    result = run("pass.info", "units.txt", "notes_bad.txt")
    assert result.returncode == 2
    assert "no function absent in c.sv" in result.stderr


def test_missing_info_fails():
    assert run("absent.info").returncode == 2
