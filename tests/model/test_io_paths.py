# Routed pad-to-register delays on the trimmed DQ7 image
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / 'flow' / 'io_paths.py'
CASES = ROOT / 'tests' / 'cases' / 'dq7'


def run(sdf=CASES / 'routed.sdf', port='sdram_dq[7]'):
    result = subprocess.run([sys.executable, str(SCRIPT), '--netlist', str(CASES / 'routed.json'),
                             '--sdf', str(sdf), '--port', port],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_fabric_paths_of_dq7():
    code, out = run()
    assert code == 0, out
    assert 'sdram_dq[7]         T3    out     clock to pad 0.907 to 1.106' in out
    assert 'sdram_dq[7]         T3    enable  clock to pad 0.803 to 1.022' in out
    assert 'sdram_dq[7]         T3    in      pad to flop 0.590 to 0.659, setup 0.000, hold 0.231' in out


def test_missing_wire_fails(tmp_path):
    lines = (CASES / 'routed.sdf').read_text().splitlines(True)
    kept = [line for line in lines if 'data_pin\\[7\\].pad/I ' not in line]
    assert len(kept) == len(lines) - 1
    (tmp_path / 'routed.sdf').write_text(''.join(kept))
    code, out = run(sdf=tmp_path / 'routed.sdf')
    assert code == 2, out
    assert 'sdram_dq[7]: no routed wire into u_trace.controller.lanes.data_pin[7].pad/I' in out


def test_port_without_cell_cannot_run():
    code, out = run(port='sdram_dq[6]')
    assert code == 2, out
    assert 'no single I/O cell for sdram_dq[6]' in out
