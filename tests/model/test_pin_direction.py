# Pin direction check on a small synthesized design, on planted faults and on bad inputs
import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / 'flow' / 'pin_direction.py'
CASES = ROOT / 'tests' / 'cases' / 'pindir'
DESIGN = CASES / 'pads.sv'
PLAN = CASES / 'plan.rst'


def synthesize(folder, define=None):
    yosys = shutil.which('yosys')
    assert yosys, 'yosys is not installed'
    netlist = folder / f'{define or "clean"}.json'
    option = f'-D {define} ' if define else ''
    subprocess.run([yosys, '-q', '-p',
                    'read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; '
                    f'read_slang {option}{DESIGN} --top pads; '
                    f'synth_ecp5 -nowidelut -top pads -json {netlist}'],
                   check=True, timeout=300, env=dict(os.environ, TMPDIR='/tmp'))
    return netlist


def run(netlist, plan=PLAN):
    result = subprocess.run([sys.executable, str(SCRIPT), '--netlist', str(netlist), '--plan', str(plan)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope='module')
def netlists(tmp_path_factory):
    folder = tmp_path_factory.mktemp('pindir')
    return {define: synthesize(folder, define) for define in (None, 'PLAIN_TRISTATE', 'DRIVEN_INPUT')}


def edited_plan(folder, old, new):
    text = PLAN.read_text()
    assert old in text
    path = folder / 'plan.rst'
    path.write_text(text.replace(old, new))
    return path


def test_clean_design_passes(netlists):
    code, out = run(netlists[None])
    assert code == 0, out
    assert 'pindir: PASS, pads matches the plan (4 input, 1 output, 2 bidirectional balls)' in out


def test_tristate_without_buffer_fails(netlists):
    code, out = run(netlists['PLAIN_TRISTATE'])
    assert code == 1, out
    assert 'pindir: miso: input ball is a plain output' in out


def test_input_with_enabled_buffer_fails(netlists):
    code, out = run(netlists['DRIVEN_INPUT'])
    assert code == 1, out
    assert 'pindir: miso: input ball has a buffer that can drive it' in out


def test_bidirectional_planned_as_input_fails(netlists, tmp_path):
    plan = edited_plan(tmp_path, 'bus[1:0]              bidirectional', 'bus[1:0]              input')
    code, out = run(netlists[None], plan)
    assert code == 1, out
    assert 'pindir: bus[0]: input ball has a buffer that can drive it' in out


def test_missing_output_ball_fails(netlists, tmp_path):
    plan = edited_plan(tmp_path, 'miso                  input\n',
                       'miso                  input\nspare[1:0]            output\n')
    code, out = run(netlists[None], plan)
    assert code == 1, out
    assert 'pindir: spare[0]: output ball missing from the netlist' in out
    assert 'pindir: spare[1]: output ball missing from the netlist' in out


def test_missing_plan_entry_fails(netlists, tmp_path):
    plan = edited_plan(tmp_path, 'ready                 output\n', '')
    code, out = run(netlists[None], plan)
    assert code == 1, out
    assert 'pindir: ready: the pin plan gives no direction' in out


@pytest.mark.parametrize('old, new, message', [
    ('ready                 output', 'ready                 outward', 'cannot parse "ready                 outward"'),
    ('bus[1:0]', 'bus[0:1]', 'range [0:1] runs upwards'),
    ('miso                  input\n', 'miso                  input\nmiso                  input\n',
     'miso is listed twice'),
    ('Signal                Direction', 'Signal                Dir', 'no Signal/Direction table'),
])
def test_unparsed_plan_fails(netlists, tmp_path, old, new, message):
    plan = edited_plan(tmp_path, old, new)
    code, out = run(netlists[None], plan)
    assert code == 2, out
    assert message in out


def test_unclosed_table_fails(netlists, tmp_path):
    text = PLAN.read_text().rstrip('\n')
    plan = tmp_path / 'plan.rst'
    plan.write_text(text[:text.rindex('\n')] + '\n')
    code, out = run(netlists[None], plan)
    assert code == 2, out
    assert 'the direction table has no closing border' in out


def test_missing_netlist_fails(tmp_path):
    code, out = run(tmp_path / 'absent.json')
    assert code == 2, out
    assert 'cannot read netlist' in out


def test_netlist_not_json_fails(tmp_path):
    netlist = tmp_path / 'broken.json'
    netlist.write_text('{"modules": ')
    code, out = run(netlist)
    assert code == 2, out
    assert 'not JSON' in out


def test_missing_plan_fails(netlists, tmp_path):
    code, out = run(netlists[None], tmp_path / 'absent.rst')
    assert code == 2, out
    assert 'cannot read pin plan' in out
