import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / 'flow' / 'routed_outputs.py'


def run(*paths):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, paths)], capture_output=True, text=True)


def test_whole_outputs_pass(tmp_path):
    (tmp_path / 'report.json').write_text('{"fmax": {}}')
    (tmp_path / 'routed.sdf').write_text('(DELAYFILE (CELL (INSTANCE a)))\n')
    (tmp_path / 'pod_top.config').write_text('.device LFE5U-85F\n')
    result = run(tmp_path / 'report.json', tmp_path / 'routed.sdf', tmp_path / 'pod_top.config')
    assert result.returncode == 0, result.stdout


def test_cut_short_outputs_fail(tmp_path):
    (tmp_path / 'report.json').write_text('')
    (tmp_path / 'routed.json').write_text('{"modules": {')
    (tmp_path / 'routed.sdf').write_text('(DELAYFILE (CELL (INSTANCE a)')
    (tmp_path / 'pod_top.config').write_text('.device LFE5U-85F\n.tile R1C')
    for name in ('report.json', 'routed.json', 'routed.sdf', 'pod_top.config'):
        result = run(tmp_path / name)
        assert result.returncode == 1, name


def test_missing_file_and_no_arguments_fail(tmp_path):
    assert run(tmp_path / 'absent.sdf').returncode == 1
    assert run().returncode == 2
