# Comparison of a register map with the register bank's RTL
import pathlib
import re
import shutil
import subprocess
import tempfile
from dataclasses import dataclass, replace

PORTS = 4
PORT_BASE = 0x0100
PORT_STRIDE = 0x0100
LAST_ADDRESS = 0x04FF
FLASH = ('FLASH_CONTROL', 'FLASH_DATA')
PROBE_SOURCES = ('pkg/pod_pkg.sv', 'common/sync_bit.sv', 'host/regbank.sv')


@dataclass(frozen=True)
class Entry:
    name: str
    scope: str
    offset: int
    access: str
    writable: int
    rtl: str | None

    def addresses(self):
        if self.scope == 'global':
            return [self.offset]
        return [PORT_BASE + PORT_STRIDE * port + self.offset for port in range(PORTS)]


def from_fake(rows):
    return [Entry(row.name, row.scope, row.offset, row.access,
                  row.bits if row.access == 'RW' else 0, row.rtl) for row in rows]


def from_package(registers):
    """Collects the package's map through registers.by_address over the whole
    register space, checking registers.address on every hit."""
    entries = {}
    problems = []
    for where in range(LAST_ADDRESS + 1):
        found = registers.by_address(where)
        if found is None:
            continue
        register, port = found
        if registers.address(register.name, port) != where:
            problems.append(f'address({register.name!r}, {port}) is not 0x{where:04x}')
        entry = Entry(register.name, register.scope, register.offset, register.access,
                      register.writable, register.rtl)
        entries.setdefault((entry.name, entry.scope), entry)
        expected = entry.offset if port is None else (
            PORT_BASE + PORT_STRIDE * port + entry.offset)
        if expected != where or (port is None) != (entry.scope == 'global'):
            problems.append(f'{entry.name} found at 0x{where:04x}, port {port}')
    assert not problems, '\n'.join(problems)
    return list(entries.values())


def moved(entries, name, offset):
    return [replace(entry, offset=offset) if entry.name == name else entry
            for entry in entries]


def widened(entries, name):
    return [replace(entry, writable=(entry.writable << 1 | 1) & 0xFFFFFFFF)
            if entry.name == name else entry for entry in entries]


def _read(path):
    assert path.is_file(), f'{path} is missing'
    return path.read_text()


def constants(rtl):
    text = _read(rtl / 'host' / 'regbank.sv')
    found = dict((name, int(value, 16)) for name, value in re.findall(
        r"^\s*localparam\s+logic\s+\[15:0\]\s+(A_\w+)\s*=\s*16'h([0-9A-Fa-f_]+)\s*;",
        text, re.M))
    values = dict((name, int(value.replace('_', ''), 16)) for name, value in re.findall(
        r"^\s*localparam\s+logic\s+\[31:0\]\s+(ID_VALUE|VERSION_VALUE)\s*=\s*"
        r"32'h([0-9A-Fa-f_]+)\s*;", text, re.M))
    return found, values


def readout_offsets(rtl):
    text = _read(rtl / 'host' / 'port_readout.sv')
    return {int(value, 16) for value in re.findall(
        r"^\s*8'h([0-9A-Fa-f]{2})\s*:\s*word\s*=", text, re.M)}


def probe(rtl):
    """is_mirrored, is_port_word and defined_bits of regbank for every address."""
    for tool in ('iverilog', 'vvp'):
        assert shutil.which(tool), f'{tool} is not on PATH'
    sources = [rtl / name for name in PROBE_SOURCES]
    for source in sources:
        assert source.is_file(), f'{source} is missing'
    with tempfile.TemporaryDirectory() as work:
        work = pathlib.Path(work)
        (work / 'probe.sv').write_text(
            'module regbank_probe;\n'
            '  regbank bank ();\n'
            '  initial begin\n'
            f"    for (int a = 0; a <= 'h{LAST_ADDRESS:x}; a++)\n"
            '      $display("probe %04h %0d %0d %08h", a[15:0], '
            'bank.is_mirrored(a[15:0]), bank.is_port_word(a[15:0]), '
            'bank.defined_bits(a[15:0]));\n'
            '    $finish;\n'
            '  end\n'
            'endmodule\n')
        compiled = subprocess.run(
            ['iverilog', '-g2012', '-s', 'regbank_probe', '-o', str(work / 'probe.vvp')]
            + [str(source) for source in sources] + [str(work / 'probe.sv')],
            capture_output=True, text=True, timeout=300)
        assert compiled.returncode == 0, f'iverilog failed:\n{compiled.stderr}'
        ran = subprocess.run(['vvp', '-n', str(work / 'probe.vvp')],
                             capture_output=True, text=True, timeout=300)
        assert ran.returncode == 0, f'vvp failed:\n{ran.stderr}'
    rows = {}
    for line in ran.stdout.splitlines():
        if line.startswith('probe '):
            _, where, mirrored, port_word, bits = line.split()
            rows[int(where, 16)] = (mirrored == '1', port_word == '1', int(bits, 16))
    assert sorted(rows) == list(range(LAST_ADDRESS + 1)), \
        f'the probe printed {len(rows)} of {LAST_ADDRESS + 1} addresses'
    return rows


def compare(entries, rtl):
    """Problems of a map against the RTL, in the three ways of the Host software
    reference (Register map, Comparison with the RTL); an empty list is a match."""
    rtl = pathlib.Path(rtl)
    problems = []
    globals_ = [entry for entry in entries if entry.scope == 'global']
    ports = [entry for entry in entries if entry.scope == 'port']

    # address constants
    found, values = constants(rtl)
    if not found:
        problems.append('no A_ address constant in regbank.sv')
    for name, value in sorted(found.items()):
        owners = [entry for entry in globals_ if entry.rtl == name]
        if len(owners) != 1:
            problems.append(f'{name} is the rtl name of {len(owners)} registers')
        elif owners[0].offset != value:
            problems.append(f'{name} = 0x{value:04x}, map has {owners[0].name} at '
                            f'0x{owners[0].offset:04x}')
    for entry in entries:
        if entry.rtl and entry.rtl not in found:
            problems.append(f'{entry.name}: no constant {entry.rtl} in regbank.sv')
    if values.get('ID_VALUE') != 0x42504F44:
        problems.append(f'ID_VALUE reads {values.get("ID_VALUE")}, not 0x42504F44')
    if 'VERSION_VALUE' not in values or values['VERSION_VALUE'] >> 16 != 0x0002:
        problems.append(f'VERSION_VALUE reads {values.get("VERSION_VALUE")}, not major 2')

    # port register multiplexer
    arms = readout_offsets(rtl)
    readable = {entry.offset for entry in ports if entry.access == 'R'}
    if not arms:
        problems.append('no case arm in port_readout.sv')
    if arms != readable:
        problems.append(f'port_readout arms {sorted(map(hex, arms - readable))} not in '
                        f'the map, map R offsets {sorted(map(hex, readable - arms))} '
                        'without an arm')

    # mirror, port words and defined bits
    rows = probe(rtl)
    mirrored = {where for where, row in rows.items() if row[0]}
    port_words = {where for where, row in rows.items() if row[1]}
    expected_mirror = {}
    for entry in entries:
        if entry.access == 'RW' and entry.name not in FLASH:
            for where in entry.addresses():
                expected_mirror[where] = entry
    if mirrored != set(expected_mirror):
        problems.append(
            f'is_mirrored only in the RTL: {sorted(map(hex, mirrored - set(expected_mirror)))}, '
            f'only in the map: {sorted(map(hex, set(expected_mirror) - mirrored))}')
    for where, entry in sorted(expected_mirror.items()):
        if where in rows and rows[where][2] != entry.writable:
            problems.append(f'{entry.name} at 0x{where:04x}: defined_bits '
                            f'0x{rows[where][2]:08x}, writable 0x{entry.writable:08x}')
    expected_words = {where for entry in ports if entry.access == 'R'
                      for where in entry.addresses()}
    if port_words != expected_words:
        problems.append(
            f'is_port_word only in the RTL: {sorted(map(hex, port_words - expected_words))}, '
            f'only in the map: {sorted(map(hex, expected_words - port_words))}')
    for entry in globals_:
        if entry.name in FLASH and rows[entry.offset][2] != entry.writable:
            problems.append(f'{entry.name}: defined_bits 0x{rows[entry.offset][2]:08x}, '
                            f'writable 0x{entry.writable:08x}')
    if not any(entry.name in FLASH for entry in globals_):
        problems.append('the map has no flash registers')
    return problems


def check(entries, rtl):
    problems = compare(entries, rtl)
    assert not problems, 'register map and RTL differ:\n' + '\n'.join(problems)


def copy_with(rtl, work, path, old, new):
    """A copy of the RTL sources in work with one text replaced in one file."""
    work = pathlib.Path(work)
    for name in PROBE_SOURCES + ('host/port_readout.sv',):
        target = work / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(pathlib.Path(rtl) / name, target)
    text = (work / path).read_text()
    assert text.count(old) == 1, f'{old!r} is not in {path} exactly once'
    (work / path).write_text(text.replace(old, new))
    return work
