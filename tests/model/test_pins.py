# Pin check on the committed constraints and on bad inputs
import importlib.util
import json
import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / 'scripts' / 'check_pins.py'
CASES = ROOT / 'tests' / 'cases' / 'pins'


def run(*args, env=None):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)],
                            capture_output=True, text=True, env=env, timeout=60)
    return result.returncode, result.stdout + result.stderr


def load_checker():
    spec = importlib.util.spec_from_file_location('check_pins', SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_pod_constraints_pass():
    code, out = run()
    assert code == 0, out
    assert out.strip() == ('check_pins: 122 port bits on 158 balls in banks 0 1 2 3 6 7 8, '
                           '4 links, pinout.rst agrees, no problems')


BAD_LPF = {
    'missing_locate': ['no LOCATE for port bit sdram_a[5]'],
    'ball_not_in_package': ['ball B14 of usb_d[3] is not in package CABGA381'],
    'link_wrong_bank': ['link2_data[4] on ball L16 is in bank 3, planned bank 2',
                        'link link2 spreads its data over banks 2, 3'],
    'duplicate_ball': ['ball D10 is used by trig_in[2] and trig_out[0]',
                       '157 balls located, the plan has 158'],
    'complement_ball': ['ball G1 is used by link0_clk (complement) and sdram_dq[31]'],
    'missing_io_type': ['no IOBUF IO_TYPE for port bit flash_io[2]'],
    'wrong_vccio': ['usb_d[0] is LVCMOS25, bank 1 runs at 3.3 V'],
    'clock_not_pclkt': ['link clock link3_clk on ball L16 is not a PCLKT ball'],
    'unknown_port': ['LOCATE names unknown port bit sdram_a[13]'],
    'unparsed_line': ['unparsed_line.lpf:114: cannot parse: BLOCK RESETPATHS;'],
    'missing_frequency': ['no FREQUENCY for clock link1_clk'],
    'lvds_on_complement': ['link0_data[0] is LVDS on F3, the complement ball of its pair'],
}


@pytest.mark.parametrize('case', sorted(BAD_LPF))
def test_bad_constraints_fail(case):
    code, out = run('--lpf', CASES / f'{case}.lpf')
    assert code == 1, out
    for message in BAD_LPF[case]:
        assert message in out, out


def test_every_bad_file_has_a_test():
    assert {path.stem for path in CASES.glob('*.lpf')} == set(BAD_LPF)


def test_extra_port_in_top_fails():
    code, out = run('--top', CASES / 'extra_port_top.sv')
    assert code == 1, out
    assert 'no LOCATE for port bit stop_led' in out
    assert 'port stop_led has no bank in the plan' in out


def test_unparsed_top_fails():
    code, out = run('--top', CASES / 'unparsed_top.sv')
    assert code == 2, out
    assert 'unparsed_top.sv:4: cannot parse port declaration' in out


def test_missing_constraint_file_fails(tmp_path):
    code, out = run('--lpf', tmp_path / 'none.lpf')
    assert code == 2, out
    assert 'cannot read constraint file' in out


def test_missing_io_database_fails(tmp_path):
    env = dict(os.environ, ECP5_IODB=str(tmp_path / 'iodb.json'))
    code, out = run(env=env)
    assert code == 2, out
    assert 'cannot read I/O database' in out


def test_incomplete_plan_fails(tmp_path):
    plan = (ROOT / 'constraints' / 'banks.toml').read_text()
    start = plan.index('[vccio]')
    end = plan.index('# Banks that')
    (tmp_path / 'banks.toml').write_text(plan[:start] + plan[end:])
    code, out = run('--plan', tmp_path / 'banks.toml')
    assert code == 2, out
    assert 'no "vccio" entry' in out


def test_document_mismatch_fails(tmp_path):
    doc = (ROOT / 'doc' / 'pinout.rst').read_text()
    row = next(line for line in doc.splitlines() if line.startswith('P20 '))
    free_row = next(line for line in doc.splitlines() if line.startswith('K1 '))
    changed = doc.replace(row, row.replace('8 mA', '4 mA')).replace(free_row + '\n', '')
    (tmp_path / 'pinout.rst').write_text(changed)
    code, out = run('--doc', tmp_path / 'pinout.rst')
    assert code == 1, out
    assert 'ball P20: Drive "4 mA" should be "8 mA"' in out
    assert 'free ball K1 is missing from the free ball table' in out


def test_missing_document_fails(tmp_path):
    code, out = run('--doc', tmp_path / 'pinout.rst')
    assert code == 2, out
    assert 'cannot read pin plan document' in out


def routed_netlist():
    """Write a routed netlist whose I/O cells follow the constraints exactly.

    Bidirectional bits get cell names of the kind a BB in the RTL gives, the rest the
    names that nextpnr gives its own I/O cells.
    """
    checker = load_checker()
    problems = []
    locates, iobufs, _ = checker.parse_lpf(str(ROOT / 'constraints' / 'pod.lpf'), problems)
    ports = checker.parse_ports(str(ROOT / 'rtl' / 'top' / 'pod_top.sv'), 'pod_top')
    balls, _ = checker.load_package(checker.DEFAULT_IODB, 'CABGA381')
    assert not problems
    cells, netnames = {}, {}
    for index, (bit, direction) in enumerate(ports.items()):
        site = balls[locates[bit][0]]
        attributes = dict(iobufs[bit][0], NEXTPNR_BEL=f'X{site["col"]}/Y{site["row"]}/PIO{site["pio"]}')
        name = f'u_pad{index}.pad' if direction == 'inout' else f'{bit}$tr_io'
        cells[name] = {
            'type': 'TRELLIS_IO', 'attributes': attributes, 'connections': {'B': [1000 + index]},
            'parameters': {'DIR': {'input': 'INPUT', 'output': 'OUTPUT', 'inout': 'BIDIR'}[direction]}}
        netnames[bit] = {'bits': [1000 + index]}
    return {'modules': {'top': {'cells': cells, 'netnames': netnames}}}


def cell_of(netlist, bit):
    module = netlist['modules']['top']
    pad = module['netnames'][bit]['bits']
    return next(cell for cell in module['cells'].values() if cell['connections']['B'] == pad)


def test_routed_netlist_matches(tmp_path):
    path = tmp_path / 'routed.json'
    path.write_text(json.dumps(routed_netlist()))
    code, out = run('--placed', path)
    assert code == 0, out
    assert 'routed netlist matches (122 I/O cells, 44 of them instantiated in the RTL)' in out


def test_routed_netlist_mismatch_fails(tmp_path):
    netlist = routed_netlist()
    cell_of(netlist, 'sdram_dq[0]')['attributes']['NEXTPNR_BEL'] = 'X4/Y95/PIOB'
    cell_of(netlist, 'usb_wr_n')['attributes']['DRIVE'] = '16'
    cell_of(netlist, 'flash_io[2]')['attributes']['IO_TYPE'] = 'LVCMOS25'
    cell_of(netlist, 'usb_d[1]')['parameters']['DIR'] = 'OUTPUT'
    del cell_of(netlist, 'trig_in[1]')['attributes']['PULLMODE']
    cells = netlist['modules']['top']['cells']
    del cells['trig_in[2]$tr_io']
    path = tmp_path / 'routed.json'
    path.write_text(json.dumps(netlist))
    code, out = run('--placed', path)
    assert code == 1, out
    assert 'routed: sdram_dq[0] is on ball T1 (bank 8), constrained to R1' in out
    assert 'routed: ball T1 holds sdram_dq[0] and sdram_dq[1]' in out
    assert 'routed: usb_wr_n has DRIVE=16, constrained to 8' in out
    assert 'routed: flash_io[2] has IO_TYPE=LVCMOS25, constrained to LVCMOS33' in out
    assert 'routed: usb_d[1] is placed as OUTPUT, the port is inout' in out
    assert 'routed: trig_in[1] has PULLMODE=None, constrained to' in out
    assert 'routed: trig_in[2] has 0 I/O cells' in out


def test_routed_stray_and_shared_cells_fail(tmp_path):
    netlist = routed_netlist()
    module = netlist['modules']['top']
    module['cells']['spare$tr_io'] = {'type': 'TRELLIS_IO', 'attributes': {}, 'parameters': {},
                                      'connections': {'B': [9999]}}
    module['cells']['copy.pad'] = json.loads(json.dumps(cell_of(netlist, 'usb_d[5]')))
    module['netnames']['u_host.usb.alias'] = {'bits': module['netnames']['usb_d[6]']['bits']}
    shared = cell_of(netlist, 'usb_d[7]')['attributes']['NEXTPNR_BEL']
    cell_of(netlist, 'usb_d[6]')['attributes']['NEXTPNR_BEL'] = shared
    path = tmp_path / 'routed.json'
    path.write_text(json.dumps(netlist))
    code, out = run('--placed', path)
    assert code == 1, out
    assert 'routed: I/O cell spare$tr_io has its pad on no port' in out
    assert 'routed: usb_d[5] has 2 I/O cells' in out
    assert re.search(r'routed: ball \w+ holds usb_d\[6\] and usb_d\[7\]', out), out
    assert 'check_pins: 4 problems' in out


def test_routed_netlist_without_net_names_fails(tmp_path):
    netlist = routed_netlist()
    del netlist['modules']['top']['netnames']
    path = tmp_path / 'routed.json'
    path.write_text(json.dumps(netlist))
    code, out = run('--placed', path)
    assert code == 2, out
    assert 'no "netnames" section' in out


def test_missing_routed_netlist_fails(tmp_path):
    code, out = run('--placed', tmp_path / 'routed.json')
    assert code == 2, out
    assert 'cannot read routed netlist' in out


# I/O cells of a real routed image, trimmed by tests/cases/pins/trim_routed.py
def test_routed_image_passes():
    code, out = run('--placed', CASES / 'routed_io.json')
    assert code == 0, out
    assert 'routed netlist matches (122 I/O cells, 44 of them instantiated in the RTL)' in out


def test_routed_image_with_a_moved_ball_fails():
    code, out = run('--placed', CASES / 'routed_io_wrong_ball.json')
    assert code == 1, out
    assert out.splitlines() == ['routed: sdram_dq[7] is on ball K3 (bank 6), constrained to T3',
                                'check_pins: 1 problem']
