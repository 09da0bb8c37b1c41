#!/usr/bin/env python3
"""Fail when a module defined in the source list is not instantiated under the top."""

import argparse
import json
import os
import re
import sys
import traceback

# keywords that open a design unit; only modules are handled
UNIT = re.compile(r'\b(module|macromodule|interface|program|primitive|checker|config)\b')
NAME = re.compile(r'\s*(?:(?:automatic|static)\s+)?([A-Za-z_][A-Za-z0-9_$]*)')
COMMENT = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\\n])*"', re.S)


class CheckError(Exception):
    pass


def read_list(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f'cannot read source list {path}: {error.strerror}')
    files = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith('#') or text.startswith('//'):
            continue
        if text.startswith('-') or text.startswith('+') or len(text.split()) != 1:
            raise CheckError(f'{path}:{number}: expected one source file, got "{text}"')
        files.append(os.path.normpath(text))
    if not files:
        raise CheckError(f'{path}: no source files')
    return files


def blank(match):
    """Keep line breaks so line numbers stay right."""
    return re.sub(r'[^\n]', ' ', match.group(0))


def declared(path):
    """Module names declared in one source file, each with its line."""
    try:
        with open(path) as handle:
            text = COMMENT.sub(blank, handle.read())
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error.strerror}')
    names = {}
    for found in UNIT.finditer(text):
        line = text.count('\n', 0, found.start()) + 1
        if found.group(1) not in ('module', 'macromodule'):
            raise CheckError(f'{path}:{line}: "{found.group(1)}" is not handled by this check')
        name = NAME.match(text, found.end())
        if not name:
            raise CheckError(f'{path}:{line}: cannot read the module name')
        if name.group(1) in names:
            raise CheckError(f'{path}:{line}: module {name.group(1)} is declared twice')
        names[name.group(1)] = line
    return names


def definitions(files):
    """{module: (file, line)} over a list of files; a name defined twice is an error."""
    found = {}
    for path in files:
        for name, line in declared(path).items():
            if name in found:
                raise CheckError(f'module {name} is defined in {found[name][0]} and {path}')
            found[name] = (path, line)
    return found


def read_design(path, top):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f'cannot read the elaborated design {path}: {error}')
    modules = design.get('modules') if isinstance(design, dict) else None
    if not modules:
        raise CheckError(f'{path}: no modules')
    if top not in modules:
        raise CheckError(f'{path}: no top module {top}')
    return modules


def instantiated(modules, top):
    """Module keys reached from the top through cell instances."""
    reached = {top}
    pending = [top]
    while pending:
        module = modules[pending.pop()]
        for cell in module.get('cells', {}).values():
            kind = cell.get('type')
            if kind in modules and kind not in reached:
                reached.add(kind)
                pending.append(kind)
    return reached


def source_file(key, module):
    source = module.get('attributes', {}).get('src')
    if not isinstance(source, str) or ':' not in source:
        raise CheckError(f'module {key} has no source location in the elaborated design')
    return os.path.normpath(source.split('|')[0].rsplit(':', 1)[0])


def check(modules, top, project, primitives):
    """Split reached modules into project and primitive names; list the unused ones."""
    used = set()
    used_primitives = set()
    for key in sorted(instantiated(modules, top)):
        module = modules[key]
        name = key.split('$', 1)[0]
        path = source_file(key, module)
        table = project if name in project else primitives if name in primitives else None
        if table is None:
            raise CheckError(f'module {key} from {path} is not declared in any file of the lists')
        if table[name][0] != path:
            raise CheckError(f'module {key} comes from {path}, but {name} is declared in {table[name][0]}')
        (used if table is project else used_primitives).add(name)
    unused = sorted(name for name in project if name not in used)
    return used, used_primitives, unused


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('design', help="yosys JSON written after read_slang --keep-hierarchy")
    parser.add_argument('--top', default='pod_top')
    parser.add_argument('--sources', required=True, help='the delivered source list')
    parser.add_argument('--primitives', help='device models, not required to be used')
    args = parser.parse_args()

    try:
        project = definitions(read_list(args.sources))
        primitives = definitions(read_list(args.primitives)) if args.primitives else {}
        clash = sorted(set(project) & set(primitives))
        if clash:
            raise CheckError(f'defined both as design and as device model: {", ".join(clash)}')
        if args.top not in project:
            raise CheckError(f'the top {args.top} is not defined in {args.sources}')
        modules = read_design(args.design, args.top)
        used, used_primitives, unused = check(modules, args.top, project, primitives)
    except CheckError as error:
        print(f'hierarchy: {error}')
        return 2

    idle = sorted(set(primitives) - used_primitives)
    print(f'{len(used)} of {len(project)} modules of {args.sources} are instantiated under {args.top}.')
    if primitives:
        print(f'Device models used: {", ".join(sorted(used_primitives)) or "none"}; '
              f'not used: {", ".join(idle) or "none"} (not counted).')
    for name in unused:
        path, line = project[name]
        print(f'FAIL: {name} ({path}:{line}) is not instantiated under {args.top}')
    if unused:
        print(f'hierarchy: FAIL, {len(unused)} unused module(s): {", ".join(unused)}')
        return 1
    print('hierarchy: PASS')
    return 0


if __name__ == '__main__':
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print('hierarchy: internal error')
        status = 2
    sys.exit(status)
