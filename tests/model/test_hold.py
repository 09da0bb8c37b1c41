# Hold check on hand-written SDF files, on bad ones and on a routed design
import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / 'flow' / 'hold_check.py'
CASES = ROOT / 'tests' / 'cases' / 'hold'
DESIGN = ROOT / 'tests' / 'cases' / 'cdc' / 'crossings.sv'


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def clock_row(output):
    rows = [line for line in output.splitlines() if line.startswith('| clk')]
    assert len(rows) == 1, output
    return [cell.strip() for cell in rows[0].strip('|').split('|')]


def test_two_flops_pass():
    # launch 2000 + 300 + 100 + 150 + 100 = 2650 ps against 2000 + 0 + 232 = 2232 ps
    code, out = run('--sdf', CASES / 'two_flops.sdf')
    assert code == 0, out
    assert clock_row(out) == ['clk$tr_io/O', 'posedge', '2', '0.418', '0', '`capture/DI`']


def test_skewed_capture_clock_fails():
    # 900 ps more on the capture clock's last wire: 2650 - (2000 + 900 + 232) = -482 ps
    code, out = run('--sdf', CASES / 'skewed_clock.sdf')
    assert code == 1, out
    assert clock_row(out) == ['clk$tr_io/O', 'posedge', '2', '-0.482', '1', '`capture/DI`']
    assert '| -0.482 | clk$tr_io/O | `capture/DI` | 2.650 | 3.132 |' in out


@pytest.mark.parametrize('case, message', [
    ('no_timingcheck', 'no TIMINGCHECK with a hold value'),
    ('no_interconnect', 'no INTERCONNECT delays'),
    ('no_timescale', 'no TIMESCALE'),
    ('truncated', 'unbalanced parentheses'),
    ('undriven_clock', 'clock pin capture/CLK is not driven'),
    ('increment', 'INCREMENT delays are not supported'),
])
def test_incomplete_sdf_is_an_error(case, message):
    code, out = run('--sdf', CASES / f'{case}.sdf')
    assert code == 2, out
    assert message in out


def test_missing_sdf_is_an_error(tmp_path):
    code, out = run('--sdf', tmp_path / 'none.sdf')
    assert code == 2, out


def tool(name):
    path = shutil.which(name)
    assert path, f'{name} is not installed'
    return path


@pytest.fixture(scope='module')
def routed(tmp_path_factory):
    folder = tmp_path_factory.mktemp('hold_pnr')
    netlist = folder / 'crossings.json'
    subprocess.run([tool('yosys'), '-q', '-p',
                    f'read_verilog -sv {DESIGN}; synth_ecp5 -top crossings -json {netlist}'],
                   check=True, timeout=300, env=dict(os.environ, TMPDIR='/tmp'))
    subprocess.run([tool('nextpnr-ecp5'), '--85k', '--package', 'CABGA381', '--speed', '8',
                    '--json', str(netlist), '--lpf', str(DESIGN.with_suffix('.lpf')),
                    '--seed', '1', '--sdf', str(folder / 'routed.sdf'),
                    '--write', str(folder / 'routed.json'), '--log', str(folder / 'pnr.log')],
                   check=True, timeout=600, capture_output=True)
    return folder


def test_routed_design_passes(routed):
    code, out = run('--sdf', routed / 'routed.sdf', '--netlist', routed / 'routed.json')
    assert code == 0, out
    clocks = [line for line in out.splitlines() if line.startswith('| clk_')]
    assert [line.split('|')[1].strip() for line in clocks] == ['clk_a$TRELLIS_IO_IN', 'clk_b$TRELLIS_IO_IN']
    for line in clocks:
        cells = [cell.strip() for cell in line.strip('|').split('|')]
        assert int(cells[2]) > 40 and float(cells[3]) > 0 and cells[4] == '0', out
