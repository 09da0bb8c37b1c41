# Register map against the register bank's RTL constants
import rtl_map
from support import ROOT, must_fail
from fake_pod import REGISTERS

RTL = ROOT / 'rtl'


def package_entries(package):
    return rtl_map.from_package(package.registers)


# package map

def test_package_map_matches_rtl(package):
    rtl_map.check(package_entries(package), RTL)


def test_package_map_reference_examples(package):
    registers = package.registers
    assert registers.address('ID') == 0x0000
    assert registers.address('COND_USER[7]', 3) == 0x0100 + 0x300 + 0xAF
    assert registers.address('RANGE_LIMIT_HIGH[17]', 0) == 0x01A7
    assert registers.address('STEP_COUNT[2]') == 0x001A
    register, port = registers.by_address(0x0205)
    assert (register.name, register.scope, register.offset, port) == \
        ('ANOMALIES', 'port', 0x05, 1)
    assert registers.by_address(0x000F) is None
    assert registers.by_address(0x01FF) is None
    control, _ = registers.by_address(0x0020)
    assert control.name == 'FLASH_CONTROL' and control.writable == 0x7
    settle, _ = registers.by_address(0x0006)
    assert settle.reset == 4096
    assert registers.by_address(0x000D)[0].rtl == 'A_DEADLINES'
    assert registers.by_address(0x0030)[0].rtl == 'A_CAPTURE'
    holdoff = [field for field in registers.by_address(0x0100)[0].fields
               if field.name == 'user_holdoff']
    assert [(field.low, field.width) for field in holdoff] == [(6, 1)]


def test_package_map_covers_the_interface(package):
    """Every register of the Interface page's tables, as the fake device lists them."""
    entries = {(entry.name, entry.scope): entry for entry in package_entries(package)}
    differences = []
    for row in REGISTERS:
        entry = entries.get((row.name, row.scope))
        if entry is None:
            differences.append(f'{row.name} missing')
        elif (entry.offset, entry.access) != (row.offset, row.access):
            differences.append(f'{row.name}: 0x{entry.offset:x} {entry.access}, '
                               f'interface 0x{row.offset:x} {row.access}')
        elif row.access == 'RW' and entry.writable != row.bits:
            differences.append(f'{row.name}: writable 0x{entry.writable:x}, '
                               f'interface 0x{row.bits:x}')
    extra = set(entries) - {(row.name, row.scope) for row in REGISTERS}
    differences += [f'{name} not in the interface' for name, _ in sorted(extra)]
    assert not differences, '\n'.join(differences)


def test_package_map_twin_rtl_address_moved(package, tmp_path):
    rtl = rtl_map.copy_with(RTL, tmp_path, 'host/regbank.sv',
                            "A_TRACE_STORED  = 16'h0034", "A_TRACE_STORED  = 16'h0035")
    problems = rtl_map.compare(package_entries(package), rtl)
    assert any('A_TRACE_STORED' in problem for problem in problems), problems
    must_fail(rtl_map.check, package_entries(package), rtl)


def test_package_map_twin_map_address_moved(package):
    entries = rtl_map.moved(package_entries(package), 'LATE_COUNT', 0x000F)
    problems = rtl_map.compare(entries, RTL)
    assert any('LATE_COUNT' in problem for problem in problems), problems


def test_package_map_twin_field_wider(package):
    entries = rtl_map.widened(package_entries(package), 'COND_LIMITS[3]')
    problems = rtl_map.compare(entries, RTL)
    assert any('COND_LIMITS[3]' in problem for problem in problems), problems


# the fake device's own map, so the comparison runs without the package

def test_fake_map_matches_rtl():
    rtl_map.check(rtl_map.from_fake(REGISTERS), RTL)


def test_fake_map_twin_rtl_address_moved(tmp_path):
    rtl = rtl_map.copy_with(RTL, tmp_path, 'host/regbank.sv',
                            "A_TRACE_STORED  = 16'h0034", "A_TRACE_STORED  = 16'h0035")
    problems = rtl_map.compare(rtl_map.from_fake(REGISTERS), rtl)
    assert any('A_TRACE_STORED' in problem for problem in problems), problems


def test_fake_map_twin_readout_arm_moved(tmp_path):
    rtl = rtl_map.copy_with(RTL, tmp_path, 'host/port_readout.sv',
                            "8'h9C:   word = trace_overflows;",
                            "8'h9D:   word = trace_overflows;")
    problems = rtl_map.compare(rtl_map.from_fake(REGISTERS), rtl)
    assert any('port_readout' in problem for problem in problems), problems


def test_fake_map_twin_mirror_range_moved(tmp_path):
    rtl = rtl_map.copy_with(RTL, tmp_path, 'host/regbank.sv',
                            "(address[7:0] >= 8'h08 && address[7:0] <= 8'h0C)",
                            "(address[7:0] >= 8'h08 && address[7:0] <= 8'h0D)")
    problems = rtl_map.compare(rtl_map.from_fake(REGISTERS), rtl)
    assert any('is_mirrored only in the RTL' in problem and '0x10d' in problem
               for problem in problems), problems


def test_fake_map_twin_map_moved_and_wider():
    entries = rtl_map.from_fake(REGISTERS)
    assert any('LATE_COUNT' in problem for problem in
               rtl_map.compare(rtl_map.moved(entries, 'LATE_COUNT', 0x000F), RTL))
    assert any('TRIGGER_OUT' in problem for problem in
               rtl_map.compare(rtl_map.widened(entries, 'TRIGGER_OUT'), RTL))


def test_comparison_fails_without_its_sources(tmp_path):
    must_fail(rtl_map.check, rtl_map.from_fake(REGISTERS), tmp_path)
