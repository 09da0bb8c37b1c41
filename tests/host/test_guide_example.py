# The host guide's settings example against the package's settings checker
import importlib
import re

import pytest

from support import CASES, ROOT, must_fail

EXAMPLE = CASES / 'guide_example.toml'
GUIDE = ROOT / 'doc' / 'host_guide.rst'

# register values that the guide quotes, by name and port
QUOTED = {
    ('COND_USER[0]', 1): 0x000F0005,
    ('STEP_SOURCES_LOW[0]', None): 1 << 16,
    ('STEP_SOURCES_LOW[1]', None): 1 << 8,
    ('STEP_WINDOW[1]', None): 5000,
    ('TRACE_BUDGET', 1): 0x00002010,
    ('TRACE_BUDGET', 2): 0x00001008,
}

# the one limit the guide breaks, and the message it quotes for it
RATE_LINE = 'rate = 8\n'
RATE_BROKEN = 'rate = 24\n'
RATE_VIOLATION = ('port.*.trace.rate', 'rates add up to 40 sixteenths, above 32')


def modules():
    try:
        return (importlib.import_module('reunion_pod.settings'),
                importlib.import_module('reunion_pod.errors'))
    except ImportError as error:
        pytest.fail(f'reunion_pod cannot be imported ({error}); `make host-tests` '
                    'installs ./host into build/venv', pytrace=False)


def check_accepted(path):
    settings, errors = modules()
    try:
        loaded = settings.load(path)
    except errors.SettingsError as error:
        pytest.fail(f'{path.name} is rejected: {error.violations}', pytrace=False)
    return {(write.name, write.port): write.value for write in settings.image(loaded)}


def check_quoted(image, quoted):
    wrong = [(name, port, hex(image.get((name, port), -1)), hex(value))
             for (name, port), value in quoted.items() if image.get((name, port)) != value]
    assert not wrong, f'image differs from the guide (name, port, image, guide): {wrong}'


def toml_blocks(text):
    """The lines of every toml code block of an reStructuredText page."""
    blocks = []
    lines = text.splitlines()
    for number, line in enumerate(lines):
        if line.strip() != '.. code-block:: toml':
            continue
        block = []
        for following in lines[number + 1:]:
            if following.strip() and not following.startswith('   '):
                break
            if following.strip():
                block.append(following.strip())
        blocks.append(block)
    return blocks


def check_fragments(blocks, example_lines):
    """Each block's lines appear in the example file in the same order."""
    assert blocks, 'the guide has no toml code block'
    for block in blocks:
        position = 0
        for line in block:
            try:
                position = example_lines.index(line, position) + 1
            except ValueError:
                raise AssertionError(f'guide line {line!r} of block {block} is not in '
                                     f'{EXAMPLE.name} in that order') from None


def example_lines():
    return [line.strip() for line in EXAMPLE.read_text().splitlines()]


def test_example_passes_the_limits(tmp_path):
    check_accepted(EXAMPLE)

    text = EXAMPLE.read_text()
    assert text.count(RATE_LINE) == 1, f'{EXAMPLE.name} has no single {RATE_LINE!r}'
    broken = tmp_path / 'guide_example_rate.toml'
    broken.write_text(text.replace(RATE_LINE, RATE_BROKEN))
    must_fail(check_accepted, broken)

    settings, errors = modules()
    with pytest.raises(errors.SettingsError) as raised:
        settings.load(broken)
    assert raised.value.violations == [RATE_VIOLATION]


def test_example_gives_the_quoted_registers():
    image = check_accepted(EXAMPLE)
    check_quoted(image, QUOTED)
    changed = dict(QUOTED)
    changed[('COND_USER[0]', 1)] = 0x000F0006
    must_fail(check_quoted, image, changed)


def test_guide_blocks_are_in_the_example():
    text = GUIDE.read_text()
    assert re.search(r'^\.\. literalinclude:: \.\./tests/cases/host/guide_example\.toml$',
                     text, re.MULTILINE), 'the guide does not include the example file'
    blocks = toml_blocks(text)
    lines = example_lines()
    check_fragments(blocks, lines)

    stale = [list(block) for block in blocks]
    stale[0][-1] += '0'
    must_fail(check_fragments, stale, lines)
