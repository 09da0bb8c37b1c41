#!/usr/bin/env python3
"""Draw planted faults into the committed table, or run every row against its check."""
import argparse
import concurrent.futures
import difflib
import io
import keyword
import os
import random
import re
import shlex
import shutil
import signal
import subprocess
import sys
import tarfile
import tokenize
from dataclasses import dataclass
from fnmatch import fnmatch

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = 'tests/faults/faults.tsv'
MUTANTS = os.path.join('build', 'mutants')
CONTEXT_LINES = 2
# A clean make sim builds tb_pod in Verilator first, which took over 20 minutes when
# the other CI parts and place and route runs shared the cores.
CHECK_TIMEOUT = 2400
FAULT_JOBS = int(os.environ.get('FAULT_JOBS', '4'))

COLUMNS = ('id', 'file', 'operator', 'variant', 'column', 'site', 'line', 'fault',
           'before', 'after', 'check', 'status', 'reason', 'drawn')
STATUSES = ('run', 'deferred', 'equivalent', 'retired')
TABLE_HEADER = ('# Planted faults, appended by scripts/plant_faults.py draw. Rows are never removed;\n'
                '# only the check, status and reason columns are edited. Columns are tab-separated,\n'
                '# with backslash, tab and newline escaped as \\\\, \\t and \\n.\n')

MODEL_CHECK = 'python3 model/check_expected.py && build/venv/bin/python -m pytest -q tests/model'


@dataclass
class Scope:
    name: str
    patterns: tuple
    excluded: tuple
    check: str


# traffic.py writes stimulus for the committed scenarios and is not part of the model
SCOPES = (
    Scope('rtl', ('rtl/*.sv',), (), 'make sim'),
    Scope('model', ('model/podmodel/*.py',),
          ('model/podmodel/traffic.py', 'model/podmodel/__init__.py'), MODEL_CHECK),
    Scope('constraints', ('constraints/pod.lpf',), (), 'make pins'),
    Scope('flow', ('flow/pnr.sh', 'flow/synth.sh', 'constraints/timing.lpf'), (), 'make pnr'),
)


class TableError(Exception):
    pass


class ToolError(Exception):
    pass


def scope_of(path):
    for scope in SCOPES:
        if any(fnmatch(path, p) for p in scope.patterns) and path not in scope.excluded:
            return scope
    return None


def language_of(path):
    extension = os.path.splitext(path)[1]
    return {'.sv': 'sv', '.v': 'sv', '.py': 'py', '.lpf': 'lpf', '.sh': 'sh'}.get(extension)


# tokens

@dataclass
class Token:
    kind: str
    text: str
    start: int
    end: int
    role: str = ''
    precedence: int = 0
    match: int = None


SV_TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>//.*)
  | (?P<block>/\*.*?\*/)
  | (?P<open_block>/\*.*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>(?:\d[\d_]*)?'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+
      | '[01xXzZ](?![\w'])
      | \d[\d_]*(?:\.\d+)?(?:[eE][+-]?\d+)?(?:fs|ps|ns|us|ms|s)?(?![\w']))
  | (?P<name>[A-Za-z_$][\w$]*|`[A-Za-z_]\w*|\\\S+)
  | (?P<op><<<=|>>>=|<<<|>>>|===|!==|==\?|!=\?|<->|<<=|>>=|\+:|-:|::|\*\*|<<|>>|<=|>=|==|!=
      | &&|\|\||->|=>|\+\+|--|\+=|-=|\*=|/=|%=|&=|\|=|\^=|~&|~\||~\^|\^~|'\{|'\(|.)
''', re.X)

SV_KEYWORDS = set('''
    always always_comb always_ff always_latch and assert assign automatic begin case casex
    casez default else end endcase endfunction endgenerate endmodule endpackage endtask enum
    for foreach function generate genvar if import initial inout input int integer localparam
    logic module negedge or output package packed parameter posedge priority reg return
    struct task typedef unique var while wire
'''.split())

PY_OPERATORS = {'and': 4, 'or': 3, 'in': 6, 'is': 6, 'if': 2, 'else': 2, 'lambda': 1}

SV_BINARY = {'**': 13, '*': 12, '/': 12, '%': 12, '+': 11, '-': 11, '<<': 10, '>>': 10,
             '<<<': 10, '>>>': 10, '<': 9, '<=': 9, '>': 9, '>=': 9, '==': 8, '!=': 8,
             '===': 8, '!==': 8, '==?': 8, '!=?': 8, '&': 7, '^': 6, '~^': 6, '^~': 6,
             '|': 5, '&&': 4, '||': 3, '?': 2, ':': 2, '->': 1, '<->': 1}
PY_BINARY = {'**': 13, '*': 12, '/': 12, '//': 12, '%': 12, '@': 12, '+': 11, '-': 11,
             '<<': 10, '>>': 10, '&': 9, '^': 8, '|': 7, '<': 6, '<=': 6, '>': 6, '>=': 6,
             '==': 6, '!=': 6}
SV_UNARY = {'-', '+', '!', '~', '&', '|', '^', '~&', '~|', '~^', '^~', '++', '--'}
PY_UNARY = {'-', '+', '~', '*', '**'}
UNARY_PRECEDENCE = 99
OPENERS = {'(', '[', '{', "'{", "'("}
CLOSERS = {')', ']', '}'}
COMPARISONS = {'<', '<=', '>', '>=', '==', '!='}


def sv_lines(text):
    """Tokens of every line that holds complete SystemVerilog code, by line index."""
    result = {}
    in_block = False
    for index, raw in enumerate(text.split('\n')):
        if in_block:
            if '*/' in raw:
                in_block = False
            continue
        if raw.lstrip().startswith('`'):
            continue
        tokens = []
        for found in SV_TOKEN.finditer(raw):
            kind = found.lastgroup
            if kind == 'open_block':
                in_block = True
                tokens = None
                break
            if kind in ('space', 'comment', 'block'):
                continue
            tokens.append(Token(kind, found.group(), found.start(), found.end()))
        if tokens:
            result[index] = tokens
    return result


def py_lines(text):
    """Tokens of every line that holds Python code, by line index. Lines that share
    a multi-line token are left out."""
    result, spanned = {}, set()
    kinds = {tokenize.NAME: 'name', tokenize.NUMBER: 'number', tokenize.STRING: 'string',
             tokenize.OP: 'op'}
    try:
        for item in tokenize.generate_tokens(io.StringIO(text).readline):
            if item.type not in kinds:
                continue
            (row, column), (end_row, end_column) = item.start, item.end
            if row != end_row:
                spanned.update(range(row - 1, end_row))
                continue
            result.setdefault(row - 1, []).append(Token(kinds[item.type], item.string, column, end_column))
    except (tokenize.TokenError, IndentationError, SyntaxError) as error:
        raise ToolError(f'cannot tokenize: {error}')
    return {index: tokens for index, tokens in result.items() if index not in spanned}


def match_brackets(tokens):
    stack = []
    for index, token in enumerate(tokens):
        if token.text in OPENERS:
            stack.append(index)
        elif token.text in CLOSERS and stack:
            opener = stack.pop()
            tokens[opener].match = index
            token.match = opener


def ends_operand(token):
    return token is not None and token.role in ('operand', 'close')


def classify_py(tokens):
    previous = None
    for index, token in enumerate(tokens):
        text = token.text
        if token.kind in ('number', 'string'):
            token.role = 'operand'
        elif token.kind == 'name':
            if text == 'not':
                joined = (previous is not None and previous.text == 'is') or \
                         (index + 1 < len(tokens) and tokens[index + 1].text == 'in')
                token.role, token.precedence = ('binary', 6) if joined else ('unary', 5)
            elif text in ('if', 'else') and index == 0:
                token.role = 'delimiter'
            elif text in PY_OPERATORS:
                token.role, token.precedence = 'binary', PY_OPERATORS[text]
            elif text in ('True', 'False', 'None'):
                token.role = 'operand'
            elif keyword.iskeyword(text):
                token.role = 'delimiter'
            else:
                token.role = 'operand'
        elif text in OPENERS:
            token.role = 'open'
        elif text in CLOSERS:
            token.role = 'close'
        elif text == '.':
            token.role = 'dot'
        elif text in PY_BINARY and ends_operand(previous):
            token.role, token.precedence = 'binary', PY_BINARY[text]
        elif text in PY_UNARY:
            token.role, token.precedence = 'unary', UNARY_PRECEDENCE
        elif text == '...':
            token.role = 'operand'
        else:
            token.role = 'delimiter'
        previous = token


HEADER_KEYWORDS = {'if', 'for', 'while', 'case', 'casez', 'casex', 'foreach'}


def classify_sv(tokens, continued):
    """A '<=' is the nonblocking assignment when it is the first assignment of its
    statement at the statement's own nesting level, and a comparison otherwise."""
    assigned = continued
    header_pending = False
    headers = set()
    depth = 0
    ternary = False
    previous = None
    for index, token in enumerate(tokens):
        text = token.text
        if token.kind in ('number', 'string'):
            token.role = 'operand'
        elif token.kind == 'name':
            if text in SV_KEYWORDS:
                token.role = 'delimiter'
                if text in HEADER_KEYWORDS:
                    header_pending = True
                if text in ('begin', 'end', 'else', 'default'):
                    assigned, ternary = False, False
            else:
                token.role = 'operand'
        elif text in OPENERS:
            token.role = 'open'
            if header_pending and text == '(':
                headers.add(index)
                header_pending = False
            depth += 1
        elif text in CLOSERS:
            token.role = 'close'
            depth = max(depth - 1, 0)
            if token.match in headers:
                assigned, ternary = False, False
        elif text in ('.', '::'):
            token.role = 'dot'
        elif text == ';':
            token.role = 'delimiter'
            assigned, ternary = False, False
        elif text in ('@', '#'):
            token.role = 'delimiter'
            header_pending = True
        elif text == '=' or (text == '<=' and depth == 0 and not assigned):
            token.role = 'delimiter'
            if depth == 0:
                assigned = True
        elif text == ':' and depth == 0 and not ternary:
            token.role = 'delimiter'
            assigned = False
        elif text in SV_BINARY and ends_operand(previous):
            token.role, token.precedence = 'binary', SV_BINARY[text]
            if text == '?':
                ternary = True
        elif text in SV_UNARY:
            token.role, token.precedence = 'unary', UNARY_PRECEDENCE
        else:
            token.role = 'delimiter'
        previous = token


def code_lines(text, language):
    """Classified tokens of every code line of a file, by line index."""
    if language == 'py':
        lines = py_lines(text)
        for tokens in lines.values():
            match_brackets(tokens)
            classify_py(tokens)
        return lines
    lines = sv_lines(text)
    previous_last = None
    for index in sorted(lines):
        tokens = lines[index]
        match_brackets(tokens)
        continued = previous_last is not None and previous_last.text != ':' and (
            previous_last.text in SV_BINARY or previous_last.text in ('(', ',', '='))
        classify_sv(tokens, continued)
        previous_last = tokens[-1]
    return lines


# operators

@dataclass
class Site:
    start: int
    end: int
    replacement: str
    variant: str


def precedence_at(tokens, index):
    if index < 0 or index >= len(tokens):
        return 0
    token = tokens[index]
    if token.role in ('delimiter', 'open', 'close'):
        return 0
    if token.role in ('binary', 'unary'):
        return token.precedence
    return UNARY_PRECEDENCE


def operand_start(tokens, index):
    if index < 0:
        return None
    token = tokens[index]
    if token.role == 'close':
        first = token.match
    elif token.role == 'operand':
        first = index
    else:
        return None
    while first is not None:
        before = tokens[first - 1] if first > 0 else None
        if before is not None and before.role == 'dot' and first > 1 and ends_operand(tokens[first - 2]):
            prior = tokens[first - 2]
            first = prior.match if prior.role == 'close' else first - 2
            continue
        if tokens[first].text in ('(', '[') and ends_operand(before):
            first = before.match if before.role == 'close' else first - 1
            continue
        return first
    return None


def operand_end(tokens, index):
    if index >= len(tokens):
        return None
    token = tokens[index]
    if token.role == 'open':
        last = token.match
    elif token.role == 'operand':
        last = index
    else:
        return None
    while last is not None:
        following = tokens[last + 1] if last + 1 < len(tokens) else None
        if following is not None and following.text in ('(', '['):
            last = following.match
            continue
        if following is not None and following.role == 'dot' and last + 2 < len(tokens) \
                and tokens[last + 2].role == 'operand':
            last += 2
            continue
        return last
    return None


def comparison_sites(raw, tokens, language):
    flips = {'<': '<=', '<=': '<', '>': '>=', '>=': '>', '==': '!=', '!=': '=='}
    return [Site(t.start, t.end, flips[t.text], '') for t in tokens
            if t.role == 'binary' and t.text in flips]


def constant_text(text, language, step):
    """The literal moved by step, in its own base and width, or None."""
    if language == 'py':
        body = text.replace('_', '')
        if not re.fullmatch(r'0[xX][0-9a-fA-F]+|0[bB][01]+|0[oO][0-7]+|[1-9]\d*|0+', body):
            return None
        value = int(body, 0) + step
        if value < 0:
            return None
        prefix = body[:2] if body[:2].lower() in ('0x', '0b', '0o') else ''
        base = {'0x': 16, '0b': 2, '0o': 8}.get(prefix.lower(), 10)
        digits = body[len(prefix):]
        return prefix + format_digits(value, base, len(digits) if digits.startswith('0') else 0,
                                      digits.isupper())
    if re.fullmatch(r"'[01]", text):
        value = int(text[1]) + step
        return f"'{value}" if value in (0, 1) else None
    found = re.fullmatch(r"(\d+)?'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)", text)
    if found:
        size, signed, base_letter, digits = found.groups()
        base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[base_letter.lower()]
        clean = digits.replace('_', '')
        value = int(clean, base) + step
        if value < 0 or (size and value >= 1 << int(size)):
            return None
        width = len(clean) if base != 10 else 0
        return (f"{size or ''}'{signed}{base_letter}"
                + format_digits(value, base, width, clean.isupper()))
    if re.fullmatch(r'\d[\d_]*', text):
        value = int(text.replace('_', '')) + step
        return str(value) if value >= 0 else None
    return None


def format_digits(value, base, width, upper):
    text = {2: 'b', 8: 'o', 10: 'd', 16: 'x'}[base]
    digits = format(value, text)
    if upper:
        digits = digits.upper()
    return digits.zfill(width)


def constant_sites(raw, tokens, language):
    sites = []
    for token in tokens:
        if token.kind != 'number':
            continue
        for step, variant in ((1, '+1'), (-1, '-1')):
            moved = constant_text(token.text, language, step)
            if moved is not None and moved != token.text:
                sites.append(Site(token.start, token.end, moved, variant))
    return sites


SWAPPABLE = {'-', '/', '//', '%', '<<', '>>', '<<<', '>>>', '<', '<=', '>', '>=', '**'}


def swap_sites(raw, tokens, language):
    sites = []
    for index, token in enumerate(tokens):
        if token.role != 'binary' or token.text not in SWAPPABLE:
            continue
        left_first = operand_start(tokens, index - 1)
        right_last = operand_end(tokens, index + 1)
        if left_first is None or right_last is None:
            continue
        left_outer = precedence_at(tokens, left_first - 1)
        right_outer = precedence_at(tokens, right_last + 1)
        chained = token.text in COMPARISONS or token.text == '**'
        if left_outer >= token.precedence:
            continue
        if right_outer > token.precedence or (right_outer == token.precedence and chained):
            continue
        left = raw[tokens[left_first].start:tokens[index - 1].end]
        right = raw[tokens[index + 1].start:tokens[right_last].end]
        if left == right:
            continue
        middle = raw[tokens[index - 1].end:tokens[index + 1].start]
        sites.append(Site(tokens[left_first].start, tokens[right_last].end, right + middle + left, ''))
    return sites


DROPPABLE = {'sv': {'||', '&&', '|', '&'}, 'py': {'or', 'and', '|', '&'}}


def term_bounds(tokens, index):
    """First and last token of the terms on either side of the binary operator."""
    precedence = tokens[index].precedence
    first = index - 1
    while first >= 0:
        token = tokens[first]
        if token.role == 'close':
            if token.match is None:
                break
            first = token.match - 1
            continue
        if token.role in ('open', 'delimiter') or \
                (token.role in ('binary', 'unary') and token.precedence <= precedence):
            break
        first -= 1
    last = index + 1
    while last < len(tokens):
        token = tokens[last]
        if token.role == 'open':
            if token.match is None:
                return None
            last = token.match + 1
            continue
        if token.role in ('close', 'delimiter') or (token.role == 'binary' and token.precedence <= precedence):
            break
        last += 1
    if first + 1 >= index or last - 1 <= index:
        return None
    return first + 1, last - 1


def drop_sites(raw, tokens, language):
    sites = []
    for index, token in enumerate(tokens):
        if token.role != 'binary' or token.text not in DROPPABLE[language]:
            continue
        bounds = term_bounds(tokens, index)
        if bounds is None:
            continue
        first, last = bounds
        sites.append(Site(tokens[first].start, tokens[index + 1].start, '', 'left'))
        sites.append(Site(tokens[index - 1].end, tokens[last].end, '', 'right'))
    return sites


def invert_sites(raw, tokens, language):
    sites = []
    if language == 'sv':
        for index, token in enumerate(tokens[:-1]):
            following = tokens[index + 1]
            if token.text in ('if', 'while') and following.text == '(' and following.match is not None:
                span = raw[following.start:tokens[following.match].end]
                sites.append(Site(following.start, tokens[following.match].end, f'(!{span})', ''))
        return sites
    if tokens[0].text not in ('if', 'elif', 'while') or len(tokens) < 3:
        return sites
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token.role == 'open' and token.match is not None:
            index = token.match + 1
            continue
        if token.text == ':':
            break
        index += 1
    if index >= len(tokens) or index < 2:
        return sites
    start, end = tokens[1].start, tokens[index - 1].end
    sites.append(Site(start, end, f'not ({raw[start:end]})', ''))
    return sites


LPF_FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+([0-9.]+)\s*MHZ', re.I)
LPF_LOCATE = re.compile(r'^\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"[A-Z]+(\d+)"')
IO_TYPES = {'LVCMOS33': 'LVCMOS25', 'LVCMOS25': 'LVCMOS33', 'LVCMOS18': 'LVCMOS25',
            'LVDS': 'LVCMOS25', 'SSTL135_I': 'SSTL15_I', 'SSTL15_I': 'SSTL135_I'}
ATTRIBUTES = {'DRIVE': {'4': '8', '8': '12', '12': '16', '16': '12'},
              'SLEWRATE': {'SLOW': 'FAST', 'FAST': 'SLOW'},
              'PULLMODE': {'NONE': 'UP', 'UP': 'NONE', 'DOWN': 'NONE'},
              'DIFFRESISTOR': {'OFF': '100', '100': 'OFF'},
              'HYSTERESIS': {'ON': 'OFF', 'OFF': 'ON'},
              'OPENDRAIN': {'ON': 'OFF', 'OFF': 'ON'}}


def lpf_code(raw):
    return not raw.strip().startswith(('#', '//'))


def frequency_sites(raw, tokens, language):
    found = LPF_FREQUENCY.match(raw) if lpf_code(raw) else None
    if not found:
        return []
    value = float(found.group(1))
    sites = []
    for factor, variant in ((0.9, '-10%'), (1.1, '+10%')):
        sites.append(Site(found.start(1), found.end(1), f'{round(value * factor, 6):g}', variant))
    return sites


def io_type_sites(raw, tokens, language):
    if not lpf_code(raw) or not raw.strip().upper().startswith('IOBUF'):
        return []
    return [Site(found.start(1), found.end(1), IO_TYPES[found.group(1)], '')
            for found in re.finditer(r'\bIO_TYPE=(\w+)', raw) if found.group(1) in IO_TYPES]


def locate_sites(raw, tokens, language):
    found = LPF_LOCATE.match(raw) if lpf_code(raw) else None
    if not found:
        return []
    number = int(found.group(1))
    return [Site(found.start(1), found.end(1), str(number + step), variant)
            for step, variant in ((1, '+1'), (-1, '-1')) if number + step > 0]


def attribute_sites(raw, tokens, language):
    if not lpf_code(raw) or not raw.strip().upper().startswith('IOBUF'):
        return []
    sites = []
    for found in re.finditer(r'\b([A-Z_]+)=(\w+)', raw):
        key, value = found.groups()
        if value in ATTRIBUTES.get(key, {}):
            sites.append(Site(found.start(2), found.end(2), ATTRIBUTES[key][value], key))
    return sites


# Each rule names a part of a nextpnr, yosys or ecppack command line and its fault.
FLOW_RULES = (
    ('device', re.compile(r'--(25k|45k|85k)\b'), {'25k': '45k', '45k': '85k', '85k': '45k'}),
    ('speed', re.compile(r'--speed\s+(\d)\b'), {'6': '7', '7': '8', '8': '6'}),
    ('package', re.compile(r'--package\s+(\w+)'),
     {'CABGA381': 'CABGA256', 'CABGA256': 'CABGA381', 'CSFBGA285': 'CABGA381'}),
    ('placer', re.compile(r'--placer\s+(\w+)'), {'static': 'heap', 'heap': 'static', 'sa': 'heap'}),
    ('drop', re.compile(r'(\s--lpf\s+\S+|\s--detailed-timing-report\b|\s--compress\b|\s-nowidelut\b'
                        r'|\s-abc9\b|\s--timing-allow-fail\b)'), None),
)


def flow_sites(raw, tokens, language):
    code = raw.split('#')[0] if not raw.lstrip().startswith('#!') else ''
    sites = []
    for name, pattern, values in FLOW_RULES:
        for found in pattern.finditer(code):
            if values is None:
                sites.append(Site(found.start(1), found.end(1), '', name))
            elif found.group(1) in values:
                sites.append(Site(found.start(1), found.end(1), values[found.group(1)], name))
    return sites


OPERATORS = {
    'invert-condition': (('sv', 'py'), invert_sites),
    'comparison': (('sv', 'py'), comparison_sites),
    'constant': (('sv', 'py'), constant_sites),
    'swap-operands': (('sv', 'py'), swap_sites),
    'drop-term': (('sv', 'py'), drop_sites),
    'lpf-frequency': (('lpf',), frequency_sites),
    'lpf-io-type': (('lpf',), io_type_sites),
    'lpf-locate': (('lpf',), locate_sites),
    'lpf-attribute': (('lpf',), attribute_sites),
    'flow-option': (('sh',), flow_sites),
}


class SourceFile:
    """One file's lines and, for code, its classified tokens."""

    def __init__(self, path, text):
        self.path = path
        self.language = language_of(path)
        self.lines = text.split('\n')
        if self.language in ('sv', 'py'):
            self.tokens = code_lines(text, self.language)
        else:
            self.tokens = {index: [] for index, raw in enumerate(self.lines)
                           if raw.strip() and lpf_code(raw) and not raw.startswith('#!')}

    def sites(self, index, operator):
        languages, finder = OPERATORS[operator]
        if self.language not in languages or index not in self.tokens:
            return []
        return finder(self.lines[index], self.tokens[index], self.language)

    def context(self, index):
        before, after = [], []
        for step, bucket in ((-1, before), (1, after)):
            other = index + step
            while 0 <= other < len(self.lines) and len(bucket) < CONTEXT_LINES:
                if self.lines[other].strip():
                    bucket.append(self.lines[other].strip())
                other += step
        before.reverse()
        return before, after


# table

@dataclass
class Row:
    id: str
    file: str
    operator: str
    variant: str
    column: int
    site: str
    line: str
    fault: str
    before: list
    after: list
    check: str
    status: str
    reason: str
    drawn: str


def escape(text):
    return text.replace('\\', '\\\\').replace('\t', '\\t').replace('\n', '\\n')


def unescape(text):
    return re.sub(r'\\(.)', lambda m: {'t': '\t', 'n': '\n', '\\': '\\'}.get(m.group(1), m.group(0)), text)


def row_text(row):
    values = {'id': row.id, 'file': row.file, 'operator': row.operator, 'variant': row.variant,
              'column': str(row.column), 'site': row.site, 'line': row.line, 'fault': row.fault,
              'before': '\n'.join(row.before), 'after': '\n'.join(row.after), 'check': row.check,
              'status': row.status, 'reason': row.reason, 'drawn': row.drawn}
    return '\t'.join(escape(values[name]) for name in COLUMNS) + '\n'


def read_table(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TableError(f'cannot read {path}: {error.strerror}')
    rows, header = [], None
    for number, raw in enumerate(text.split('\n'), 1):
        if not raw.strip() or raw.startswith('#'):
            continue
        cells = raw.split('\t')
        if header is None:
            if tuple(cells) != COLUMNS:
                raise TableError(f'{path}:{number}: header is not {" ".join(COLUMNS)}')
            header = cells
            continue
        if len(cells) != len(COLUMNS):
            raise TableError(f'{path}:{number}: {len(cells)} columns, expected {len(COLUMNS)}')
        values = dict(zip(COLUMNS, (unescape(c) for c in cells)))
        try:
            column = int(values['column'])
        except ValueError:
            raise TableError(f'{path}:{number}: column "{values["column"]}" is not a number')
        row = Row(values['id'], values['file'], values['operator'], values['variant'], column,
                  values['site'], values['line'], values['fault'],
                  values['before'].split('\n') if values['before'] else [],
                  values['after'].split('\n') if values['after'] else [],
                  values['check'], values['status'], values['reason'], values['drawn'])
        expected = f'F{len(rows) + 1:03d}'
        if row.id != expected:
            raise TableError(f'{path}:{number}: row {row.id} where {expected} was expected; '
                             f'rows are retired, never removed or renumbered')
        if row.operator not in OPERATORS:
            raise TableError(f'{path}:{number}: unknown operator {row.operator}')
        if row.status not in STATUSES:
            raise TableError(f'{path}:{number}: status "{row.status}" is not one of {", ".join(STATUSES)}')
        if row.status != 'run' and not row.reason.strip():
            raise TableError(f'{path}:{number}: {row.status} row {row.id} gives no reason')
        if not row.check.strip():
            raise TableError(f'{path}:{number}: row {row.id} names no check')
        rows.append(row)
    if header is None:
        raise TableError(f'{path}: no header line')
    return rows


# trees

def git(*arguments):
    try:
        done = subprocess.run(['git', *arguments], cwd=ROOT, capture_output=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ToolError(f'git {arguments[0]}: {error}')
    if done.returncode != 0:
        raise ToolError(f'git {" ".join(arguments)}: {done.stderr.decode(errors="replace").strip()}')
    return done.stdout


def tracked_files():
    return [name for name in git('ls-files', '-z').decode().split('\0') if name]


def link_venv(tree):
    venv = os.path.join(ROOT, 'build', 'venv')
    os.makedirs(os.path.join(tree, 'build'), exist_ok=True)
    if os.path.isdir(venv):
        os.symlink(os.path.realpath(venv), os.path.join(tree, 'build', 'venv'))


def copy_working_tree(tree):
    """Copy the tracked files as they stand in the working tree."""
    shutil.rmtree(tree, ignore_errors=True)
    names = tracked_files()
    for name in names:
        source = os.path.join(ROOT, name)
        if not os.path.lexists(source):
            continue
        target = os.path.join(tree, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.islink(source):
            os.symlink(os.readlink(source), target)
        else:
            shutil.copy2(source, target)
    link_venv(tree)
    return sorted(n for n in names if os.path.lexists(os.path.join(ROOT, n)))


def export_head(tree):
    """Unpack the committed tree, so that a draw depends on the commit and the seed only."""
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    archive = os.path.join(os.path.dirname(tree), 'head.tar')
    with open(archive, 'wb') as handle:
        handle.write(git('archive', '--format=tar', 'HEAD'))
    with tarfile.open(archive) as bundle:
        bundle.extractall(tree, filter='data')
    os.remove(archive)
    link_venv(tree)
    return sorted(n for n in git('ls-tree', '-r', '-z', '--name-only', 'HEAD').decode().split('\0') if n)


def copy_tree(source, target):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target, symlinks=True)


def read_source(tree, path):
    try:
        with open(os.path.join(tree, path)) as handle:
            return SourceFile(path, handle.read())
    except (OSError, UnicodeDecodeError):
        return None


# following a row's line

@dataclass
class Found:
    path: str
    index: int
    site: Site = None
    how: str = ''
    source: SourceFile = None
    exact: bool = False


def similarity(first, second):
    return difflib.SequenceMatcher(None, first, second, autojunk=False).ratio()


def context_score(row, source, index):
    before, after = source.context(index)
    return (similarity('\n'.join(row.before), '\n'.join(before)) +
            similarity('\n'.join(row.after), '\n'.join(after))) / 2


def site_window(text, start, end):
    return text[max(start - 16, 0):start] + '|' + text[end:end + 16]


def pick_site(row, source, index, exact):
    raw = source.lines[index]
    indent = len(raw) - len(raw.lstrip())
    sites = [s for s in source.sites(index, row.operator) if s.variant == row.variant]
    if exact:
        for site in sites:
            if site.start - indent == row.column and raw[site.start:site.end] == row.site:
                return site, 1.0, True
    stored = site_window(row.line, row.column, row.column + len(row.site))
    best, best_score = None, 0.0
    for site in sites:
        text_score = similarity(raw[site.start:site.end], row.site)
        if text_score < 0.5:
            continue
        score = 0.7 * text_score + 0.3 * similarity(site_window(raw, site.start, site.end), stored)
        if score > best_score:
            best, best_score = site, score
    return best, best_score, False


def follow(row, tree, files):
    """Find the row's line by its text and context, in its file first and then in the
    other files of its scope, exactly and then by similarity."""
    scope = scope_of(row.file)
    others = [f for f in files if f != row.file and scope is not None and scope_of(f) is scope
              and language_of(f) == language_of(row.file)]
    sources = [s for s in (read_source(tree, p) for p in [row.file] + others) if s is not None]
    if not sources:
        return None, f'{row.file} is gone and its scope has no other file'

    for group in (sources[:1], sources[1:]):
        hits = [(context_score(row, s, i), s, i) for s in group
                for i, raw in enumerate(s.lines) if raw.strip() == row.line]
        if not hits:
            continue
        hits.sort(key=lambda h: -h[0])
        if len(hits) > 1 and hits[1][0] == hits[0][0]:
            return None, f'the line occurs {len(hits)} times with the same context'
        _, source, index = hits[0]
        site, _, exact = pick_site(row, source, index, exact=True)
        if site is None:
            return None, f'{source.path}:{index + 1}: the line is there but {row.operator} has no such site'
        how = 'in place' if source.path == row.file else f'moved from {row.file}'
        return Found(source.path, index, site, how, source, exact), ''

    candidates = []
    for source in sources:
        for index, raw in enumerate(source.lines):
            text = raw.strip()
            if not text or difflib.SequenceMatcher(None, row.line, text).real_quick_ratio() < 0.6:
                continue
            line_score = similarity(row.line, text)
            if line_score < 0.6:
                continue
            site, site_score, _ = pick_site(row, source, index, exact=False)
            if site is None:
                continue
            score = 0.5 * line_score + 0.3 * context_score(row, source, index) + 0.2 * site_score
            candidates.append((score, line_score, source, index, site))
    candidates.sort(key=lambda c: -c[0])
    if not candidates or candidates[0][0] < 0.7:
        return None, 'no line like it remains (rewritten beyond recognition or deleted)'
    if len(candidates) > 1 and candidates[0][0] - candidates[1][0] < 0.02:
        return None, 'two rewritten lines resemble it equally'
    score, line_score, source, index, site = candidates[0]
    return Found(source.path, index, site, f'rewritten, similarity {line_score:.2f}', source, False), ''


def mutate(source, found):
    raw = source.lines[found.index]
    site = found.site
    lines = list(source.lines)
    lines[found.index] = raw[:site.start] + site.replacement + raw[site.end:]
    return '\n'.join(lines), lines[found.index].strip()


# build and check

def run_command(command, cwd, timeout, log_path=None):
    """Run a shell command in its own process group; (exit code or None on time-out, output)."""
    environment = {k: v for k, v in os.environ.items() if k not in ('MAKEFLAGS', 'MFLAGS', 'MAKELEVEL')}
    environment['PYTHONDONTWRITEBYTECODE'] = '1'
    process = subprocess.Popen(['bash', '-c', command], cwd=cwd, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, start_new_session=True, env=environment)
    try:
        output, _ = process.communicate(timeout=timeout)
        code = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        code = None
    text = output.decode(errors='replace')
    if log_path:
        with open(log_path, 'w') as handle:
            handle.write(f'$ {command}\n{text}')
    return code, text


def verilator_errors(tree, path):
    packages = []
    sources_list = os.path.join(tree, 'flow', 'sources.f')
    if os.path.exists(sources_list):
        with open(sources_list) as handle:
            packages = [l.strip() for l in handle if l.strip().endswith('_pkg.sv')]
    else:
        for folder, _, names in sorted(os.walk(os.path.join(tree, 'rtl'))):
            packages += sorted(os.path.relpath(os.path.join(folder, n), tree)
                               for n in names if n.endswith('_pkg.sv'))
    packages = [p for p in packages if p != path and os.path.exists(os.path.join(tree, p))]
    folders = sorted({os.path.relpath(folder, tree) for folder, _, names in os.walk(os.path.join(tree, 'rtl'))
                      if any(n.endswith('.sv') for n in names)})
    if os.path.isdir(os.path.join(tree, 'sim', 'ecp5')):
        folders.append('sim/ecp5')
    with open(os.path.join(tree, path)) as handle:
        module = re.search(r'^\s*module\s+(\w+)', handle.read(), re.M)
    command = ['verilator', '--lint-only', '-Wno-fatal', '--timing', '--timescale', '1ns/1ps']
    for folder in folders:
        command += ['-y', folder]
    command += packages + [path]
    if module:
        command += ['--top-module', module.group(1)]
    code, output = run_command(shlex.join(command), tree, 300)
    if code is None or code == 127:
        raise ToolError(f'verilator did not run on {path}')
    return {line for line in output.splitlines()
            if line.startswith('%Error') and 'Exiting due to' not in line}


def builds(tree, path, text, language, clean_errors=None):
    """Whether the faulty file still compiles: Python parses, bash -n accepts the
    script, and Verilator reports no error that the clean file does not have."""
    if language == 'py':
        try:
            compile(text, path, 'exec')
        except SyntaxError as error:
            return False, f'SyntaxError: {error.msg}'
        return True, ''
    if language == 'sh':
        code, output = run_command(f'bash -n {shlex.quote(path)}', tree, 60)
        return code == 0, output.strip()
    if language == 'sv':
        new = verilator_errors(tree, path) - (clean_errors or set())
        return not new, '; '.join(sorted(new))[:300]
    return True, ''


def make_targets(command):
    targets = []
    for part in re.split(r'&&|\|\||;', command):
        words = shlex.split(part)
        if words and words[0] == 'make':
            targets += [w for w in words[1:] if not w.startswith('-') and '=' not in w]
    return targets


def check_present(command, tree):
    """Why the check cannot run in the tree, or '' when it can."""
    for target in make_targets(command):
        code, output = run_command(f'make -n {shlex.quote(target)}', tree, 120)
        if code != 0 or 'No rule to make target' in output or 'Nothing to be done for' in output:
            return f'make target {target} has no recipe'
    for part in re.split(r'&&|\|\||;', command):
        words = shlex.split(part)
        if not words or words[0] == 'make':
            continue
        program = words[0]
        if '/' in program:
            if not os.path.exists(os.path.join(tree, program)):
                return f'{program} does not exist'
        elif shutil.which(program) is None:
            return f'{program} is not installed'
        for word in words[1:]:
            if word.endswith('.py') and not os.path.exists(os.path.join(tree, word)):
                return f'{word} does not exist'
    return ''


def last_line(text):
    lines = [l.strip() for l in text.splitlines() if l.strip() and not re.match(r'make(\[\d+\])?: \*\*\*', l)]
    return lines[-1] if lines else '(no output)'


# draw

def draw(arguments):
    table = os.path.join(ROOT, arguments.table)
    rows = read_table(table) if os.path.exists(table) else []
    scope = next(s for s in SCOPES if s.name == arguments.scope)
    tree = os.path.join(ROOT, MUTANTS, 'draw')
    files = export_head(tree)
    commit = git('rev-parse', '--short=12', 'HEAD').decode().strip()
    chosen = [f for f in files if scope_of(f) is scope]
    if not chosen:
        raise TableError(f'scope {scope.name} holds no committed file')

    used = {(r.file, r.line) for r in rows}
    sources = {p: read_source(tree, p) for p in chosen}
    eligible = []
    for path in chosen:
        source = sources[path]
        for index in sorted(source.tokens):
            text = source.lines[index].strip()
            if (path, text) in used:
                continue
            if any(source.sites(index, op) for op in OPERATORS):
                eligible.append((path, index))

    rng = random.Random(arguments.seed)
    clean_errors = {}
    added = []
    attempts = 0
    while len(added) < arguments.count:
        attempts += 1
        if not eligible or attempts > 200 * arguments.count:
            raise TableError(f'scope {scope.name}: only {len(added)} of {arguments.count} faults could be drawn')
        path, index = eligible.pop(rng.randrange(len(eligible)))
        source = sources[path]
        operators = sorted(op for op in OPERATORS if source.sites(index, op))
        operator = rng.choice(operators)
        site = rng.choice(source.sites(index, operator))
        raw = source.lines[index]
        indent = len(raw) - len(raw.lstrip())
        before, after = source.context(index)
        row = Row(f'F{len(rows) + len(added) + 1:03d}', path, operator, site.variant, site.start - indent,
                  raw[site.start:site.end], raw.strip(), '', before, after,
                  arguments.check or scope.check, 'deferred' if arguments.defer else 'run',
                  arguments.defer or '', f'seed {arguments.seed}, scope {scope.name}, at {commit}')
        found, _ = follow(row, tree, files)
        if found is None or found.path != path or found.index != index or found.site != site:
            continue
        text, row.fault = mutate(source, found)
        if row.fault == row.line:
            continue
        if source.language == 'sv' and path not in clean_errors:
            clean_errors[path] = verilator_errors(tree, path)
        original = '\n'.join(source.lines)
        with open(os.path.join(tree, path), 'w') as handle:
            handle.write(text)
        try:
            ok, _ = builds(tree, path, text, source.language, clean_errors.get(path))
        finally:
            with open(os.path.join(tree, path), 'w') as handle:
                handle.write(original)
        if ok:
            added.append(row)

    fresh = not os.path.exists(table)
    os.makedirs(os.path.dirname(table), exist_ok=True)
    with open(table, 'a') as handle:
        if fresh:
            handle.write(TABLE_HEADER + '\t'.join(COLUMNS) + '\n')
        for row in added:
            handle.write(row_text(row))
    for row in added:
        print(f'{row.id} {row.file} {row.operator} {row.variant or ""}'.rstrip())
        print(f'    {row.line}')
        print(f'    {row.fault}')
    print(f'{len(added)} row{"s" if len(added) != 1 else ""} appended to {arguments.table}')
    return 0


# run

@dataclass
class Result:
    row: Row
    outcome: str
    detail: str = ''
    where: str = ''
    passed: bool = False
    failed: bool = False


NEUTRAL = ('equivalent', 'retired', 'deferred', 'not built')


def table_committed(path):
    relative = os.path.relpath(path, ROOT)
    if relative.startswith('..'):
        return f'{path} is outside the repository'
    if not git('ls-files', '--', relative).strip():
        return f'{relative} is not committed'
    changed = subprocess.run(['git', 'diff', '--quiet', 'HEAD', '--', relative], cwd=ROOT).returncode
    if changed:
        return f'{relative} differs from the committed table'
    return ''


def run(arguments):
    table = os.path.abspath(os.path.join(ROOT, arguments.table))
    rows = read_table(table)
    uncommitted = table_committed(table)
    if uncommitted and not arguments.allow_uncommitted:
        raise TableError(f'{uncommitted}; the table is committed before any run')

    base = os.path.join(ROOT, MUTANTS)
    os.makedirs(base, exist_ok=True)
    pristine = os.path.join(base, 'tree')
    files = copy_working_tree(pristine)
    results = []

    # follow every active row to its line
    active = []
    for row in rows:
        if row.status in ('equivalent', 'retired'):
            results.append(Result(row, row.status, row.reason))
            continue
        try:
            found, why = follow(row, pristine, files)
        except ToolError as error:
            found, why = None, str(error)
        if found is None:
            results.append(Result(row, 'lost', why, failed=True))
            continue
        text, fault = mutate(found.source, found)
        where = f'{found.path}:{found.index + 1}'
        if found.exact and fault != row.fault:
            results.append(Result(row, 'fault differs', f'the operator now gives: {fault}', where,
                                  failed=True))
            continue
        if not found.exact:
            found.how += f'; now {found.source.lines[found.index].strip()} -> {fault}'
        active.append((row, found, text, where))

    # clean tree: every check must be present and pass before a fault can count as caught
    clean = os.path.join(base, 'clean')
    copy_tree(pristine, clean)
    commands = sorted({row.check for row, *_ in active})
    missing = {command: check_present(command, clean) for command in commands}

    # fault trees, each with its one changed file
    planted = []
    clean_errors = {}
    for row, found, text, where in active:
        note = f'{found.how}; ' if found.how != 'in place' else ''
        if missing[row.check]:
            planted.append((row, where, note, None))
            continue
        if row.status == 'deferred':
            note += 'deferred, but its check now exists; '
        tree = os.path.join(base, row.id)
        copy_tree(pristine, tree)
        language = found.source.language
        try:
            if language == 'sv' and found.path not in clean_errors:
                clean_errors[found.path] = verilator_errors(pristine, found.path)
            with open(os.path.join(tree, found.path), 'w') as handle:
                handle.write(text)
            ok, why = builds(tree, found.path, text, language, clean_errors.get(found.path))
        except ToolError as error:
            results.append(Result(row, 'build check failed', f'{note}{error}', where, failed=True))
            continue
        if not ok:
            results.append(Result(row, 'not built', f'{note}{why}', where))
            continue
        planted.append((row, where, note, tree))

    # The clean checks and the planted copies run side by side, because the slowest
    # check (a Verilator build of the pod) would otherwise run once for each.
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=FAULT_JOBS) as pool:
        for number, command in enumerate(commands):
            if not missing[command]:
                jobs[('clean', command)] = pool.submit(run_command, command, clean, arguments.timeout,
                                                       os.path.join(base, f'clean-{number}.log'))
        for row, where, note, tree in planted:
            if tree is not None:
                jobs[('fault', row.id)] = pool.submit(run_command, row.check, tree, arguments.timeout,
                                                      os.path.join(base, f'{row.id}.log'))
        outcomes = {key: job.result() for key, job in jobs.items()}

    verdicts = {}
    for command in commands:
        if missing[command]:
            verdicts[command] = ('check not built', missing[command])
            continue
        code, output = outcomes[('clean', command)]
        if code is None:
            verdicts[command] = ('timed out', f'clean tree, {arguments.timeout} s')
        elif code != 0:
            verdicts[command] = ('fails on clean tree', last_line(output))
        else:
            verdicts[command] = ('', last_line(output))
        print(f'clean  {command}: {"passes" if code == 0 else verdicts[command][0]}')

    for row, where, note, tree in planted:
        problem, why = verdicts[row.check]
        if problem == 'check not built' and row.status == 'deferred':
            results.append(Result(row, 'deferred', f'{row.reason} ({why})', where))
            continue
        if problem:
            results.append(Result(row, problem, f'{note}{why}', where, failed=True))
            continue
        code, output = outcomes[('fault', row.id)]
        if code is None:
            results.append(Result(row, 'timed out', f'{note}{arguments.timeout} s', where, failed=True))
        elif code == 0:
            results.append(Result(row, 'missed', f'{note}{last_line(output)}', where, failed=True))
        else:
            results.append(Result(row, 'caught', f'{note}{last_line(output)}', where, passed=True))

    results.sort(key=lambda r: r.row.id)
    with open(os.path.join(base, 'results.tsv'), 'w') as handle:
        handle.write('id\toutcome\twhere\toperator\tcheck\tdetail\n')
        for result in results:
            handle.write('\t'.join(escape(v) for v in (result.row.id, result.outcome, result.where,
                                                        result.row.operator, result.row.check,
                                                        result.detail)) + '\n')
    for result in results:
        row = result.row
        print(f'{row.id}  {result.outcome:<16} {result.where or row.file}  {row.operator} {row.variant}'.rstrip())
        print(f'      fault: {row.fault}')
        print(f'      check: {row.check}')
        if result.detail:
            print(f'      {result.detail}')

    counts = {}
    for result in results:
        counts[result.outcome] = counts.get(result.outcome, 0) + 1
    print('outcomes: ' + ', '.join(f'{n} {name}' for name, n in sorted(counts.items())))
    if uncommitted:
        print(f'note: {uncommitted}; this run is not a CI result')
    passed = sum(r.passed for r in results)
    failed = sum(r.failed for r in results)
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    drawing = commands.add_parser('draw', help='append randomly drawn faults to the table')
    drawing.add_argument('--scope', required=True, choices=[s.name for s in SCOPES])
    drawing.add_argument('--seed', type=int, required=True)
    drawing.add_argument('--count', type=int, default=1)
    drawing.add_argument('--check', help="the rows' check command (default: the scope's)")
    drawing.add_argument('--defer', metavar='REASON', help='append the rows as deferred, with this reason')
    drawing.add_argument('--table', default=TABLE)

    running = commands.add_parser('run', help='plant every row in a copy of the tree and run its check')
    running.add_argument('--table', default=TABLE)
    running.add_argument('--timeout', type=int, default=CHECK_TIMEOUT, help='seconds per check')
    running.add_argument('--allow-uncommitted', action='store_true',
                         help='run a table that differs from the committed one; the run then says so')
    arguments = parser.parse_args()

    try:
        return draw(arguments) if arguments.command == 'draw' else run(arguments)
    except (TableError, ToolError) as error:
        print(f'plant_faults: {error}')
        return 2


if __name__ == '__main__':
    sys.exit(main())
