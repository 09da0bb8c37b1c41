# DQ7 margins on the trimmed routed image and on changed copies of it
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / 'flow' / 'dq7_margin.py'
CASES = ROOT / 'tests' / 'cases' / 'dq7'
INPUT_WIRE = '(590:624:659) (590:624:659)'
BACK_WIRE = '(602:656:710) (602:656:710)'
READ_SETUP = '1 + 0.659) - 0.3 - 0.000 = 0.774\n'
READ_HOLD = '0.2 + 0.590) - 32.833 - 0.3 - 0.231 = 0.726\n'
CAPTURE = 'u_trace.controller.lanes.data_pin[7].fabric.in_f_TRELLIS_FF_Q'


def run(netlist=CASES / 'routed.json', sdf=CASES / 'routed.sdf', doc=None):
    args = [sys.executable, str(SCRIPT), '--netlist', str(netlist), '--sdf', str(sdf)]
    for page in doc or []:
        args += ['--doc', str(page)]
    result = subprocess.run(args, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def write(tmp_path, netlist=None, sdf=None):
    paths = []
    for name, text in (('routed.json', netlist), ('routed.sdf', sdf)):
        if text is None:
            text = (CASES / name).read_text()
        (tmp_path / name).write_text(text)
        paths.append(tmp_path / name)
    return paths


def test_routed_image_passes():
    code, out = run()
    assert code == 0, out
    assert READ_SETUP in out and READ_HOLD in out, out
    assert 'crossing setup at the read buffer  (8 - 0.833)' in out
    assert 'clk_dq7 behind clk_sdram                                       0.833' in out
    assert 'dq7_margin: PASS, every margin of sdram_dq[7] at least 0' in out


def test_long_input_wire_fails_the_read_setup(tmp_path):
    sdf = (CASES / 'routed.sdf').read_text()
    assert INPUT_WIRE in sdf
    sdf = sdf.replace(INPUT_WIRE, '(1500:1600:1700) (1500:1600:1700)')
    code, out = run(*write(tmp_path, sdf=sdf))
    assert code == 1, out
    assert 'read setup at the capture flop' in out and 'NEGATIVE' in out


def test_long_wire_back_fails_the_crossing(tmp_path):
    sdf = (CASES / 'routed.sdf').read_text()
    assert BACK_WIRE in sdf
    sdf = sdf.replace(BACK_WIRE, '(7000:7100:7200) (7000:7100:7200)', 1)
    code, out = run(*write(tmp_path, sdf=sdf))
    assert code == 1, out
    assert 'crossing setup at the read buffer' in out and 'NEGATIVE' in out


def test_capture_clock_through_fabric_cannot_run(tmp_path):
    lines = (CASES / 'routed.sdf').read_text().splitlines(True)
    clock = [i for i, line in enumerate(lines)
             if 'INTERCONNECT' in line and line.split()[2] == CAPTURE.replace('[', '\\[').replace(']', '\\]') + '/CLK']
    assert len(clock) == 1, clock
    lines[clock[0]] = lines[clock[0]].replace('(0:0:0) (0:0:0)', '(5307:5704:6102) (5307:5704:6102)')
    code, out = run(*write(tmp_path, sdf=''.join(lines)))
    assert code == 2, out
    assert 'through fabric routing (5.307 to 6.102 ns), not from a global net' in out


def test_renamed_flops_are_found_through_the_pad(tmp_path):
    old = 'u_trace.controller.lanes.data_pin[7].fabric.'
    escaped = old.replace('[', '\\[').replace(']', '\\]')
    netlist = (CASES / 'routed.json').read_text().replace(old, 'u_trace.controller.lane0.dq_')
    sdf = (CASES / 'routed.sdf').read_text().replace(escaped, 'u_trace.controller.lane0.dq_')
    code, out = run(*write(tmp_path, netlist, sdf))
    assert code == 0, out
    assert 'u_trace.controller.lane0.dq_out_f_TRELLIS_FF_Q' in out
    assert READ_SETUP in out


def test_missing_wire_cannot_run(tmp_path):
    sdf = ''.join(line for line in (CASES / 'routed.sdf').read_text().splitlines(True)
                  if INPUT_WIRE not in line)
    code, out = run(*write(tmp_path, sdf=sdf))
    assert code == 2, out
    assert 'no routed delay for pad output to' in out


def test_missing_setup_cannot_run(tmp_path):
    sdf = (CASES / 'routed.sdf').read_text()
    start = sdf.index('(INSTANCE u_trace.controller.lanes.data_pin\\[7\\].fabric.in_f_TRELLIS_FF_Q)')
    end = sdf.find('(CELL', start)
    block = sdf[start:end if end > 0 else len(sdf)]
    kept = ''.join(line for line in block.splitlines(True) if '(SETUPHOLD' not in line)
    code, out = run(*write(tmp_path, sdf=sdf.replace(block, kept)))
    assert code == 2, out
    assert 'no routed delay for setup of' in out


def test_io_register_pad_cannot_run(tmp_path):
    netlist = json.loads((CASES / 'routed.json').read_text())
    pad = netlist['modules']['top']['cells']['u_trace.controller.lanes.data_pin[7].pad']
    pad['connections']['IOLDO'] = pad['connections'].pop('I')
    pad['connections']['IOLTO'] = pad['connections'].pop('T')
    code, out = run(*write(tmp_path, netlist=json.dumps(netlist)))
    assert code == 2, out
    assert 'has no I, T pin (it uses I/O cell register pins IOLDO, IOLTO)' in out


def test_logic_between_flop_and_pad_cannot_run(tmp_path):
    netlist = json.loads((CASES / 'routed.json').read_text())
    cells = netlist['modules']['top']['cells']
    flop = cells['u_trace.controller.lanes.data_pin[7].fabric.out_f_TRELLIS_FF_Q']
    flop['type'] = 'TRELLIS_COMB'
    flop['connections']['F'] = flop['connections'].pop('Q')
    flop['port_directions']['F'] = flop['port_directions'].pop('Q')
    code, out = run(*write(tmp_path, netlist=json.dumps(netlist)))
    assert code == 2, out
    assert 'pad pin I is driven by' in out and 'not one flop output' in out


def test_other_clock_cannot_run(tmp_path):
    netlist = json.loads((CASES / 'routed.json').read_text())
    names = netlist['modules']['top']['netnames']
    names['$glbnet$clk_sdram_pin'] = names.pop('$glbnet$clk_sdram')
    code, out = run(*write(tmp_path, netlist=json.dumps(netlist)))
    assert code == 2, out
    assert 'is clocked by clk_sdram_pin, not clk_sdram' in out


def test_missing_figure_cannot_run(tmp_path):
    doc = (ROOT / 'doc' / 'spec' / 'io_timing.rst').read_text()
    assert '   * - input buffer, ball to the pad output\n' in doc
    (tmp_path / 'page.rst').write_text(doc.replace('   * - input buffer, ball to the pad output\n',
                                                   '   * - input buffer\n'))
    code, out = run(doc=[ROOT / 'doc' / 'spec' / 'trace_design.rst', tmp_path / 'page.rst'])
    assert code == 2, out
    assert 'table "Device I/O figures" has no row "input buffer, ball to the pad output"' in out


def test_missing_page_cannot_run():
    code, out = run(doc=[ROOT / 'doc' / 'spec' / 'trace_design.rst'])
    assert code == 2, out
    assert 'no table "Device I/O figures"' in out


def test_missing_sdf_cannot_run(tmp_path):
    code, out = run(sdf=tmp_path / 'routed.sdf')
    assert code == 2, out
    assert 'cannot read SDF' in out
