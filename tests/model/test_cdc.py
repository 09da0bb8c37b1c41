# Clock-crossing check on a small synthesized and routed design, and on bad inputs
import json
import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / 'flow' / 'cdc_check.py'
CASES = ROOT / 'tests' / 'cases' / 'cdc'
DESIGN = CASES / 'crossings.sv'


def tool(name):
    path = shutil.which(name)
    assert path, f'{name} is not installed'
    return path


def synthesize(folder, define=None):
    netlist = folder / f'{define or "clean"}.json'
    option = f'-D{define} ' if define else ''
    subprocess.run([tool('yosys'), '-q', '-p',
                    f'read_verilog -sv {option}{DESIGN}; synth_ecp5 -top crossings -json {netlist}'],
                   check=True, timeout=300, env=dict(os.environ, TMPDIR='/tmp'))
    return netlist


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope='module')
def netlists(tmp_path_factory):
    folder = tmp_path_factory.mktemp('cdc')
    return {define: synthesize(folder, define) for define in (None, 'UNSYNCED', 'BINARY_POINTER')}


@pytest.fixture(scope='module')
def routed(tmp_path_factory, netlists):
    folder = tmp_path_factory.mktemp('cdc_pnr')
    subprocess.run([tool('nextpnr-ecp5'), '--85k', '--package', 'CABGA381', '--speed', '8',
                    '--json', str(netlists[None]), '--lpf', str(CASES / 'crossings.lpf'),
                    '--seed', '1', '--report', str(folder / 'report.json'),
                    '--sdf', str(folder / 'routed.sdf'), '--write', str(folder / 'routed.json'),
                    '--log', str(folder / 'pnr.log')],
                   check=True, timeout=600, capture_output=True)
    return folder


def routed_args(folder, report=None):
    return ['--routed', folder / 'routed.json', '--sdf', folder / 'routed.sdf',
            '--report', report or folder / 'report.json']


def rows(output, kind):
    return [line for line in output.splitlines() if line.startswith('|') and kind in line]


def section(output, title):
    text = output.split(f'## {title}\n')[1].split('\n## ')[0]
    return [line for line in text.splitlines() if line.startswith('| `')]


def test_accepted_crossings_pass(netlists):
    code, out = run('--netlist', netlists[None], '--waivers', CASES / 'waivers.txt')
    assert code == 0, out
    for kind in ('two-flop synchronizer', 'Gray pointer bus', 'dual-clock RAM read',
                 'static control (waived)', 'reset synchronizer', 'synchronous input (declared)'):
        assert rows(out, kind), kind
    assert rows(out, '`clk_a` | `clk_b` | Gray pointer bus | 5 | pass')
    assert 'cdc: PASS (structure only' in out


def test_unsynchronized_crossing_fails(netlists):
    code, out = run('--netlist', netlists['UNSYNCED'], '--waivers', CASES / 'waivers.txt')
    assert code == 1, out
    assert rows(out, '`clk_a` | `clk_b` | unsynchronized | 1 | FAIL')
    assert rows(out, '`wr_bin[0]` | `fault_TRELLIS_FF_Q` | unsynchronized')


def test_binary_pointer_fails(netlists):
    code, out = run('--netlist', netlists['BINARY_POINTER'], '--waivers', CASES / 'waivers.txt')
    assert code == 1, out
    assert rows(out, '`clk_a` | `clk_b` | bus through synchronizers, not declared Gray | 5 | FAIL')


def test_static_crossing_needs_its_waiver(netlists, tmp_path):
    waivers = tmp_path / 'waivers.txt'
    text = (CASES / 'waivers.txt').read_text()
    waivers.write_text('\n'.join(line for line in text.splitlines() if not line.startswith('static')))
    code, out = run('--netlist', netlists[None], '--waivers', waivers)
    assert code == 1, out
    assert rows(out, '`mode` | `mode_seen_TRELLIS_FF_Q` | unsynchronized')


def test_undeclared_pins_fail(netlists):
    code, out = run('--netlist', netlists[None])
    assert code == 1, out
    assert rows(out, '`pins` | `clk_a` | unsynchronized')


def test_routed_bounds_pass(netlists, routed):
    code, out = run('--netlist', netlists[None], '--waivers', CASES / 'waivers.txt',
                    *routed_args(routed))
    assert code == 0, out
    delays = section(out, 'Routed first-stage delays')
    assert len(delays) == 6, out
    assert all(line.endswith('| 12.500 | pass |') for line in delays), out
    assert rows(out, '`wr_gray` | `clk_a` | `clk_b` | 5 |')
    assert 'cdc: PASS' in out


def constrained(folder, tmp_path, clock, megahertz):
    report = json.loads((folder / 'report.json').read_text())
    keys = [key for key in report['fmax'] if clock in key]
    assert len(keys) == 1, report['fmax']
    report['fmax'][keys[0]]['constraint'] = megahertz
    path = tmp_path / 'report.json'
    path.write_text(json.dumps(report))
    return path


def test_first_stage_slower_than_capture_period_fails(netlists, routed, tmp_path):
    # 3 GHz on clk_b leaves 0.333 ns, less than a flip-flop's clock-to-out
    report = constrained(routed, tmp_path, 'clk_b', 3000)
    code, out = run('--netlist', netlists[None], '--waivers', CASES / 'waivers.txt',
                    *routed_args(routed, report))
    assert code == 1, out
    delays = section(out, 'Routed first-stage delays')
    assert len(delays) == 6 and all(line.endswith('| 0.333 | FAIL |') for line in delays), out


def test_gray_skew_over_faster_period_fails(netlists, routed, tmp_path):
    # 20 GHz on clk_a gives a 0.05 ns skew limit; first stages are judged on clk_b and pass
    report = constrained(routed, tmp_path, 'clk_a', 20000)
    code, out = run('--netlist', netlists[None], '--waivers', CASES / 'waivers.txt',
                    *routed_args(routed, report))
    assert code == 1, out
    assert rows(out, '`wr_gray` | `clk_a` | `clk_b` | 5 |')[0].endswith('| 0.050 | FAIL |')
    assert not rows(out, '| 12.500 | FAIL |')


def test_routed_netlist_of_another_design_is_an_error(netlists, routed):
    code, out = run('--netlist', netlists['UNSYNCED'], '--waivers', CASES / 'waivers.txt',
                    *routed_args(routed))
    assert code == 2, out
    assert 'differ from the synthesized one' in out


def test_report_without_fmax_is_an_error(netlists, routed, tmp_path):
    report = tmp_path / 'report.json'
    report.write_text('{"utilization": {}}')
    code, out = run('--netlist', netlists[None], '--waivers', CASES / 'waivers.txt',
                    *routed_args(routed, report))
    assert code == 2, out
    assert 'no fmax section' in out


def test_routed_inputs_go_together(netlists, routed):
    code, out = run('--netlist', netlists[None], '--sdf', routed / 'routed.sdf')
    assert code == 2, out


def test_bad_waiver_line_is_an_error(netlists):
    code, out = run('--netlist', netlists[None], '--waivers', CASES / 'bad_waiver.txt')
    assert code == 2, out
    assert 'bad_waiver.txt:2' in out


def test_missing_netlist_is_an_error(tmp_path):
    code, out = run('--netlist', tmp_path / 'none.json')
    assert code == 2, out


def test_unknown_cell_is_an_error(netlists, tmp_path):
    data = json.loads(netlists[None].read_text())
    module = data['modules']['crossings']
    flop = next(cell for cell in module['cells'].values() if cell['type'] == 'TRELLIS_FF')
    module['cells']['multiplier'] = {
        'type': 'MULT18X18D', 'parameters': {}, 'attributes': {},
        'port_directions': {'P0': 'output'}, 'connections': {'P0': flop['connections']['DI']}}
    path = tmp_path / 'unknown.json'
    path.write_text(json.dumps(data))
    code, out = run('--netlist', path, '--waivers', CASES / 'waivers.txt')
    assert code == 2, out
    assert 'MULT18X18D' in out


def test_brackets_in_patterns_are_literal():
    sys.path.insert(0, str(ROOT / 'flow'))
    import cdc_check
    assert cdc_check.glob('g_port[*].sync').match('g_port[3].sync')
    assert not cdc_check.glob('g_port[1].sync').match('g_port1.sync')


# fixed-phase crossing between two outputs of one PLL (phase.sv)

PHASE = CASES / 'phase.sv'
PHASE_WAIVERS = CASES / 'phase_waivers.txt'


@pytest.fixture(scope='module')
def phase_design(tmp_path_factory):
    folder = tmp_path_factory.mktemp('cdc_phase')
    netlist = folder / 'phase.json'
    subprocess.run([tool('yosys'), '-q', '-p',
                    f'read_verilog -sv {PHASE}; synth_ecp5 -top phase_crossing -json {netlist}'],
                   check=True, timeout=300, env=dict(os.environ, TMPDIR='/tmp'))
    subprocess.run([tool('nextpnr-ecp5'), '--85k', '--package', 'CABGA381', '--speed', '8',
                    '--json', str(netlist), '--lpf', str(CASES / 'phase.lpf'),
                    '--seed', '1', '--report', str(folder / 'report.json'),
                    '--sdf', str(folder / 'routed.sdf'), '--write', str(folder / 'routed.json'),
                    '--log', str(folder / 'pnr.log')],
                   check=True, timeout=600, capture_output=True)
    return folder


def pll_changed(folder, tmp_path, parameters=None, attribute=None):
    """The synthesized netlist with the PLL's settings changed; placement is unaffected."""
    data = json.loads((folder / 'phase.json').read_text())
    pll = next(cell for cell in data['modules']['phase_crossing']['cells'].values()
               if cell['type'] == 'EHXPLLL')
    for name, value in (parameters or {}).items():
        pll['parameters'][name] = format(value, '032b')
    if attribute:
        del pll['attributes'][attribute]
    path = tmp_path / 'changed.json'
    path.write_text(json.dumps(data))
    return path


def test_fixed_phase_crossing_passes(phase_design):
    code, out = run('--netlist', phase_design / 'phase.json', '--waivers', PHASE_WAIVERS,
                    *routed_args(phase_design))
    assert code == 0, out
    assert rows(out, '`clk_late` | `clk_early` | fixed phase, one PLL (declared) | 1 | pass')
    delays = section(out, 'Routed first-stage delays')
    assert len(delays) == 1 and delays[0].endswith('| 7.167 | pass |'), out


def test_fixed_phase_crossing_needs_its_waiver(phase_design, tmp_path):
    waivers = tmp_path / 'waivers.txt'
    waivers.write_text('input data_in clk_late  Data input\n')
    code, out = run('--netlist', phase_design / 'phase.json', '--waivers', waivers)
    assert code == 1, out
    assert rows(out, '`clk_late` | `clk_early` | unsynchronized | 1 | FAIL')


def test_fixed_phase_between_frequencies_fails(phase_design, tmp_path):
    netlist = pll_changed(phase_design, tmp_path, {'CLKOS3_DIV': 5})
    code, out = run('--netlist', netlist, '--waivers', PHASE_WAIVERS)
    assert code == 1, out
    assert rows(out, 'declared fixed phase, clocks not one PLL at one frequency | 1 | FAIL')


def test_fixed_phase_window_shorter_than_the_path_fails(phase_design, tmp_path):
    # launch one eighth of a VCO period before the capture edge: 0.167 ns
    netlist = pll_changed(phase_design, tmp_path, {'CLKOS3_CPHASE': 4, 'CLKOS3_FPHASE': 7})
    code, out = run('--netlist', netlist, '--waivers', PHASE_WAIVERS, *routed_args(phase_design))
    assert code == 1, out
    delays = section(out, 'Routed first-stage delays')
    assert len(delays) == 1 and delays[0].endswith('| 0.167 | FAIL |'), out


def test_fixed_phase_without_frequency_is_an_error(phase_design, tmp_path):
    netlist = pll_changed(phase_design, tmp_path, attribute='FREQUENCY_PIN_CLKOP')
    code, out = run('--netlist', netlist, '--waivers', PHASE_WAIVERS)
    assert code == 2, out
    assert 'FREQUENCY_PIN_CLKOP' in out
