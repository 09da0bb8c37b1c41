import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'scripts'))

import plant_faults as pf  # noqa: E402


def faults(path, text, operator, line=0):
    source = pf.SourceFile(path, text)
    raw = source.lines[line]
    return [(raw[:s.start] + s.replacement + raw[s.end:]).strip() for s in source.sites(line, operator)]


def write(folder, path, text):
    target = os.path.join(folder, path)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, 'w') as handle:
        handle.write(text)


# operators

def test_nonblocking_assignment_is_not_a_comparison():
    assert faults('rtl/x.sv', '    q <= d;\n', 'comparison') == []
    assert faults('rtl/x.sv', '    if (a) q <= b; else q <= c;\n', 'comparison') == []
    assert faults('rtl/x.sv', '    if (a <= b) q <= c;\n', 'comparison') == ['if (a < b) q <= c;']
    assert faults('rtl/x.sv', '  assign f = a <= b;\n', 'comparison') == ['assign f = a < b;']
    assert faults('rtl/x.sv', "  2'd1:\n    q <= d;\n", 'comparison', line=1) == []


def test_swap_respects_precedence():
    assert faults('model/podmodel/x.py', 'x = a + b - c\n', 'swap-operands') == []
    assert faults('model/podmodel/x.py', 'x = a - b + c\n', 'swap-operands') == ['x = b - a + c']
    assert faults('model/podmodel/x.py', 'ok = not n < limit[i]\n', 'swap-operands') == \
        ['ok = not limit[i] < n']
    assert faults('rtl/x.sv', '  assign y = x[3:0] >> s.f;\n', 'swap-operands') == \
        ['assign y = s.f >> x[3:0];']


def test_drop_term_takes_whole_terms():
    assert sorted(faults('model/podmodel/x.py', 'x = a and not b or c\n', 'drop-term')) == \
        sorted(['x = not b or c', 'x = a or c', 'x = c', 'x = a and not b'])
    assert sorted(faults('rtl/x.sv', '  assign f = v & ~full;\n', 'drop-term')) == \
        sorted(['assign f = ~full;', 'assign f = v;'])
    assert faults('rtl/x.sv', '  assign p = &bits;\n', 'drop-term') == []


def test_invert_condition():
    assert faults('model/podmodel/x.py', 'if a > b:\n    pass\n', 'invert-condition') == ['if not (a > b):']
    assert faults('rtl/x.sv', '  else if (!rst_n) q <= 0;\n', 'invert-condition') == \
        ['else if (!(!rst_n)) q <= 0;']


def test_constants_keep_base_and_width():
    assert sorted(faults('rtl/x.sv', "  x = 8'h0F;\n", 'constant')) == ["x = 8'h0E;", "x = 8'h10;"]
    assert faults('rtl/x.sv', "  x = 1'b1;\n", 'constant') == ["x = 1'b0;"]
    assert faults('rtl/x.sv', "  x = '0;\n", 'constant') == ["x = '1;"]
    assert faults('model/podmodel/x.py', 'mask = 0xFF  # 255 lanes\n', 'constant') == \
        ['mask = 0x100  # 255 lanes', 'mask = 0xFE  # 255 lanes']
    assert faults('model/podmodel/x.py', 'name = "v2"\n', 'constant') == []


def test_code_inside_strings_and_comments_is_skipped():
    text = 'def f():\n    """if a < b: 3"""\n    # if c < d:\n    return 1\n'
    source = pf.SourceFile('model/podmodel/x.py', text)
    assert [op for op in pf.OPERATORS for line in (1, 2) if source.sites(line, op)] == []
    assert source.sites(3, 'constant')


def test_lpf_and_flow_operators():
    assert faults('constraints/pod.lpf', 'FREQUENCY PORT "clk_ref" 25 MHZ;\n', 'lpf-frequency') == \
        ['FREQUENCY PORT "clk_ref" 22.5 MHZ;', 'FREQUENCY PORT "clk_ref" 27.5 MHZ;']
    assert faults('constraints/pod.lpf', '# FREQUENCY PORT "clk_ref" 25 MHZ;\n', 'lpf-frequency') == []
    assert faults('constraints/pod.lpf', 'IOBUF PORT "x" IO_TYPE=LVDS DIFFRESISTOR=OFF;\n', 'lpf-io-type') == \
        ['IOBUF PORT "x" IO_TYPE=LVCMOS25 DIFFRESISTOR=OFF;']
    assert faults('flow/pnr.sh', 'nextpnr-ecp5 --85k --speed 8 \\\n', 'flow-option') == \
        ['nextpnr-ecp5 --45k --speed 8 \\', 'nextpnr-ecp5 --85k --speed 6 \\']


# following a line

ORIGINAL = '''module m;
  always_comb begin
    a = b;
    full = count >= limit;
    c = d;
  end
endmodule
'''


def make_row(tree, path='rtl/m.sv'):
    source = pf.SourceFile(path, ORIGINAL)
    index = 3
    site = source.sites(index, 'comparison')[0]
    raw = source.lines[index]
    before, after = source.context(index)
    return pf.Row('F001', path, 'comparison', site.variant, site.start - 4, raw[site.start:site.end],
                  raw.strip(), 'full = count > limit;', before, after, 'make sim', 'run', '', 'test')


def test_follow_moved_line(tmp_path):
    moved = ORIGINAL.replace('module m;\n', 'module m;\n  logic x;\n\n  logic y;\n')
    write(tmp_path, 'rtl/m.sv', moved)
    found, why = pf.follow(make_row(tmp_path), str(tmp_path), ['rtl/m.sv'])
    assert found is not None and found.exact and found.index == 6
    assert pf.mutate(found.source, found)[1] == 'full = count > limit;'


def test_follow_renamed_line_and_file(tmp_path):
    renamed = ORIGINAL.replace('full = count >= limit;', 'is_full = count >= max_count;')
    write(tmp_path, 'rtl/other.sv', renamed)
    found, why = pf.follow(make_row(tmp_path), str(tmp_path), ['rtl/other.sv'])
    assert found is not None and not found.exact and found.path == 'rtl/other.sv'
    assert pf.mutate(found.source, found)[1] == 'is_full = count > max_count;'


def test_deleted_line_is_reported(tmp_path):
    write(tmp_path, 'rtl/m.sv', ORIGINAL.replace('    full = count >= limit;\n', ''))
    found, why = pf.follow(make_row(tmp_path), str(tmp_path), ['rtl/m.sv'])
    assert found is None and 'no line like it' in why


def test_duplicate_line_with_same_context_is_ambiguous(tmp_path):
    write(tmp_path, 'rtl/m.sv', ORIGINAL + ORIGINAL.replace('module m;', 'module n;'))
    row = make_row(tmp_path)
    row.before = []
    row.after = []
    found, why = pf.follow(row, str(tmp_path), ['rtl/m.sv'])
    assert found is None and 'same context' in why


# table

def table_text(*rows):
    return pf.TABLE_HEADER + '\t'.join(pf.COLUMNS) + '\n' + ''.join(pf.row_text(r) for r in rows)


def test_table_round_trip(tmp_path):
    row = make_row(tmp_path)
    row.line = 'x = "a\\tb"\t# odd'
    path = tmp_path / 'faults.tsv'
    path.write_text(table_text(row))
    assert pf.read_table(str(path)) == [row]


def test_table_rejects_gaps_and_bare_deferrals(tmp_path):
    row = make_row(tmp_path)
    path = tmp_path / 'faults.tsv'
    gap = pf.Row(**{**row.__dict__, 'id': 'F002'})
    path.write_text(table_text(gap))
    with pytest.raises(pf.TableError, match='never removed'):
        pf.read_table(str(path))
    bare = pf.Row(**{**row.__dict__, 'status': 'deferred'})
    path.write_text(table_text(bare))
    with pytest.raises(pf.TableError, match='no reason'):
        pf.read_table(str(path))
