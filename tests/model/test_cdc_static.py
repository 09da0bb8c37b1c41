# Routed bounds of waived static crossings on small synthesized and routed designs
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / 'flow' / 'cdc_check.py'
CASES = ROOT / 'tests' / 'cases' / 'cdc'
STATIC = CASES / 'static.sv'
WAIVERS = CASES / 'static_waivers.txt'
EDGES_WAIVERS = CASES / 'static_edges_waivers.txt'
HEADERS = ['Launch', 'Capture', 'Capture clock', 'Delay', 'Limit', 'Result']


def tool(name):
    path = shutil.which(name)
    assert path, f'{name} is not installed'
    return path


def build(folder, design, top, constraints):
    netlist = folder / f'{top}.json'
    subprocess.run([tool('yosys'), '-q', '-p',
                    f'read_verilog -sv {design}; synth_ecp5 -top {top} -json {netlist}'],
                   check=True, timeout=300, env=dict(os.environ, TMPDIR='/tmp'))
    subprocess.run([tool('nextpnr-ecp5'), '--85k', '--package', 'CABGA381', '--speed', '8',
                    '--json', str(netlist), '--lpf', str(constraints),
                    '--seed', '1', '--report', str(folder / 'report.json'),
                    '--sdf', str(folder / 'routed.sdf'), '--write', str(folder / 'routed.json'),
                    '--log', str(folder / 'pnr.log')],
                   check=True, timeout=600, capture_output=True)
    return folder


def run(folder, waivers, report=None, sdf=None, routed=True):
    args = ['--netlist', netlist_of(folder), '--waivers', waivers]
    if routed:
        args += ['--routed', folder / 'routed.json', '--sdf', sdf or folder / 'routed.sdf',
                 '--report', report or folder / 'report.json']
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def netlist_of(folder):
    names = [path for path in folder.glob('*.json') if path.name not in ('routed.json', 'report.json')]
    assert len(names) == 1, names
    return names[0]


def section(output, title):
    assert f'## {title}\n' in output, output
    return output.split(f'## {title}\n')[1].split('\n## ')[0]


def static_rows(output):
    """Rows of the routed static crossings table as dictionaries, backticks removed."""
    lines = [line for line in section(output, 'Routed static crossings').splitlines()
             if line.startswith('|')]
    header = [cell.strip() for cell in lines[0].strip('|').split('|')]
    assert header == HEADERS, lines[0]
    assert re.fullmatch(r'\|(---\|)+', lines[1]), lines[1]
    rows = []
    for line in lines[2:]:
        cells = [cell.strip().strip('`') for cell in line.strip('|').split('|')]
        assert len(cells) == len(HEADERS), line
        row = dict(zip(HEADERS, cells))
        row['Delay'] = float(row['Delay'])
        row['Limit'] = float(row['Limit'])
        rows.append(row)
    return rows


def constrained(folder, tmp_path, clock, megahertz):
    report = json.loads((folder / 'report.json').read_text())
    keys = [key for key in report['fmax'] if clock in key]
    assert len(keys) == 1, report['fmax']
    report['fmax'][keys[0]]['constraint'] = megahertz
    path = tmp_path / 'report.json'
    path.write_text(json.dumps(report))
    return path


@pytest.fixture(scope='module')
def static_design(tmp_path_factory):
    return build(tmp_path_factory.mktemp('cdc_static'), STATIC, 'static_crossings', CASES / 'static.lpf')


@pytest.fixture(scope='module')
def crossings_design(tmp_path_factory):
    return build(tmp_path_factory.mktemp('cdc_crossings'), CASES / 'crossings.sv', 'crossings',
                 CASES / 'crossings.lpf')


def test_static_crossings_pass_with_their_figures(static_design):
    code, out = run(static_design, WAIVERS)
    assert code == 0, out
    rows = static_rows(out)
    print('\n'.join(f"{row['Launch']} -> {row['Capture']}: {row['Delay']:.3f} of {row['Limit']:.3f} ns"
                    for row in rows))
    assert sorted(row['Launch'] for row in rows) == [f'setting[{bit}]' for bit in range(8)], out
    assert all(row['Capture'].startswith('applied') for row in rows), out
    assert all(row['Capture clock'] == 'clk_b' and row['Limit'] == 12.5 for row in rows), out
    assert all(0 < row['Delay'] < row['Limit'] and row['Result'] == 'pass' for row in rows), out
    assert 'cdc: PASS' in out


def test_mode_of_the_crossings_design_gets_a_bound(crossings_design):
    code, out = run(crossings_design, CASES / 'waivers.txt')
    assert code == 0, out
    rows = static_rows(out)
    assert len(rows) == 1, out
    row = rows[0]
    assert row['Launch'] == 'mode' and row['Capture'].startswith('mode_seen'), out
    assert row['Capture clock'] == 'clk_b' and row['Limit'] == 12.5 and row['Result'] == 'pass', out


def test_edges_field_multiplies_the_limit(static_design):
    code, out = run(static_design, EDGES_WAIVERS)
    assert code == 0, out
    rows = static_rows(out)
    assert len(rows) == 8 and all(row['Limit'] == 37.5 for row in rows), out
    reasons = section(out, 'Waived static controls')
    assert 'Settings word, sampled on the third clk_b edge after a load' in reasons
    assert 'edges=' not in reasons, reasons


def test_static_crossing_longer_than_one_period_fails(static_design, tmp_path):
    # 3 GHz on clk_b leaves 0.333 ns, less than a flip-flop's clock-to-out
    report = constrained(static_design, tmp_path, 'clk_b', 3000)
    code, out = run(static_design, WAIVERS, report=report)
    assert code == 1, out
    rows = static_rows(out)
    assert len(rows) == 8, out
    assert all(row['Limit'] == 0.333 and row['Result'] == 'FAIL' for row in rows), out
    # the design has no synchronizer with a launching register, so only static rows can fail
    first_stage = section(out, 'Routed first-stage delays')
    assert not [line for line in first_stage.splitlines() if line.startswith('| `')], first_stage
    assert 'cdc: FAIL, 8 fault(s)' in out


def test_edges_field_decides_the_result(static_design, tmp_path):
    # a period of 0.6 times the longest delay fails on one edge and passes on three
    code, out = run(static_design, WAIVERS)
    assert code == 0, out
    longest = max(row['Delay'] for row in static_rows(out))
    report = constrained(static_design, tmp_path, 'clk_b', 1000.0 / (0.6 * longest))
    code, out = run(static_design, WAIVERS, report=report)
    assert code == 1, out
    assert any(row['Result'] == 'FAIL' for row in static_rows(out)), out
    code, out = run(static_design, EDGES_WAIVERS, report=report)
    assert code == 0, out
    assert all(row['Result'] == 'pass' for row in static_rows(out)), out


def test_static_crossing_from_a_pin_is_listed_as_not_checked(static_design):
    code, out = run(static_design, WAIVERS)
    assert code == 0, out
    notes = [line for line in section(out, 'Not checked').splitlines()
             if 'hold_in' in line or 'hold_seen' in line]
    assert len(notes) == 1 and 'matched nothing' not in notes[0], out
    assert not [row for row in static_rows(out) if 'hold' in row['Capture']], out


def test_bad_edges_field_is_refused(static_design):
    code, out = run(static_design, CASES / 'static_bad_edges.txt', routed=False)
    assert code == 2, out
    assert 'static_bad_edges.txt:2' in out and 'edges=0' in out, out


@pytest.mark.parametrize('field', ['edges=-1', 'edges=two', 'edges=1.5', 'edges=', 'edges=0x2'])
def test_other_bad_edges_fields_are_refused(static_design, tmp_path, field):
    waivers = tmp_path / 'waivers.txt'
    waivers.write_text(f'# bad edge count\n\nstatic setting[*] {field}  Settings word\n')
    code, out = run(static_design, waivers)
    assert code == 2, out
    assert 'waivers.txt:3' in out and field in out, out


def test_edges_field_without_a_reason_is_refused(static_design, tmp_path):
    waivers = tmp_path / 'waivers.txt'
    waivers.write_text('static setting[*] edges=2\n')
    code, out = run(static_design, waivers, routed=False)
    assert code == 2, out
    assert 'waivers.txt:1' in out, out


def test_sdf_without_the_static_path_is_an_error(static_design, tmp_path):
    code, out = run(static_design, WAIVERS)
    capture = static_rows(out)[0]['Capture']
    text = (static_design / 'routed.sdf').read_text()
    wire = re.compile(rf'^\s*\(INTERCONNECT (\S+)/Q {re.escape(capture)}/(DI|M|CE) .*\n', re.M)
    launch = wire.search(text)
    assert launch, capture
    sdf = tmp_path / 'routed.sdf'
    sdf.write_text(wire.sub('', text))
    code, out = run(static_design, WAIVERS, sdf=sdf)
    assert code == 2, out
    assert launch.group(1) in out or capture in out, out
    assert 'cdc: FAIL' not in out and 'cdc: PASS' not in out, out
