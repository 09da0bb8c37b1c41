# Unused-module check on a small elaborated design and on bad inputs
import json
import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / 'flow' / 'hierarchy.py'
CASES = pathlib.Path('tests') / 'cases' / 'hierarchy'
MODELS = CASES / 'models.f'


def elaborate(folder, sources, name, options=''):
    yosys = shutil.which('yosys')
    assert yosys, 'yosys is not installed'
    design = folder / f'{name}.json'
    subprocess.run([yosys, '-q', '-p',
                    f'read_slang -f {sources} -f {MODELS} --top top {options} '
                    f'--blackboxed-module PAD_MODEL; write_json {design}'],
                   check=True, timeout=300, cwd=ROOT, env=dict(os.environ, TMPDIR='/tmp'))
    return design


def run(design, sources, primitives=MODELS):
    command = [sys.executable, str(SCRIPT), str(design), '--top', 'top', '--sources', str(sources)]
    if primitives:
        command += ['--primitives', str(primitives)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope='module')
def designs(tmp_path_factory):
    folder = tmp_path_factory.mktemp('hierarchy')
    return {
        'used': elaborate(folder, CASES / 'used.f', 'used', '--keep-hierarchy'),
        'unused': elaborate(folder, CASES / 'unused.f', 'unused', '--keep-hierarchy'),
        'dead': elaborate(folder, CASES / 'unused.f', 'dead', '--keep-hierarchy -D SPARE_IN_DEAD_BRANCH'),
        'flat': elaborate(folder, CASES / 'used.f', 'flat'),
    }


def test_every_module_used_passes(designs):
    code, out = run(designs['used'], CASES / 'used.f')
    assert code == 0, out
    assert '2 of 2 modules' in out
    assert 'Device models used: PAD_MODEL; not used: IDLE_MODEL (not counted)' in out
    assert 'hierarchy: PASS' in out


def test_unused_module_fails(designs):
    code, out = run(designs['unused'], CASES / 'unused.f')
    assert code == 1, out
    assert 'FAIL: spare (tests/cases/hierarchy/spare.sv:2) is not instantiated under top' in out
    assert 'hierarchy: FAIL, 1 unused module(s): spare' in out


def test_instance_in_dead_branch_is_unused(designs):
    code, out = run(designs['dead'], CASES / 'unused.f')
    assert code == 1, out
    assert 'unused module(s): spare' in out


def test_flattened_design_does_not_pass(designs):
    # without --keep-hierarchy read_slang inlines the stages, so none can be seen as used
    code, out = run(designs['flat'], CASES / 'used.f')
    assert code == 1, out
    assert 'unused module(s): stage' in out


def test_model_outside_the_lists_is_an_error(designs):
    code, out = run(designs['used'], CASES / 'used.f', primitives=None)
    assert code == 2, out
    assert 'PAD_MODEL from tests/cases/hierarchy/pad_model.v is not declared' in out


def test_missing_design_is_an_error(tmp_path):
    code, out = run(tmp_path / 'none.json', CASES / 'used.f')
    assert code == 2, out
    assert 'cannot read the elaborated design' in out


def test_design_without_the_top_is_an_error(designs, tmp_path):
    data = json.loads(designs['used'].read_text())
    data['modules'].pop('top')
    path = tmp_path / 'no_top.json'
    path.write_text(json.dumps(data))
    code, out = run(path, CASES / 'used.f')
    assert code == 2, out
    assert 'no top module top' in out


def test_module_without_source_location_is_an_error(designs, tmp_path):
    data = json.loads(designs['used'].read_text())
    stage = next(key for key in data['modules'] if key.startswith('stage$'))
    data['modules'][stage]['attributes'].pop('src')
    path = tmp_path / 'no_src.json'
    path.write_text(json.dumps(data))
    code, out = run(path, CASES / 'used.f')
    assert code == 2, out
    assert 'has no source location' in out


def test_unhandled_design_unit_is_an_error(designs, tmp_path):
    unit = tmp_path / 'bus.sv'
    unit.write_text('interface bus_if;\n  logic valid;\nendinterface\n')
    sources = tmp_path / 'sources.f'
    sources.write_text((ROOT / CASES / 'used.f').read_text() + f'{unit}\n')
    code, out = run(designs['used'], sources)
    assert code == 2, out
    assert f'{unit}:1: "interface" is not handled' in out


def test_declaration_in_a_comment_is_not_counted(designs, tmp_path):
    unit = tmp_path / 'notes.sv'
    unit.write_text('// module ghost (input a);\n/* module phantom;\n*/\n')
    sources = tmp_path / 'sources.f'
    sources.write_text((ROOT / CASES / 'used.f').read_text() + f'{unit}\n')
    code, out = run(designs['used'], sources)
    assert code == 0, out

