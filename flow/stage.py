#!/usr/bin/env python3
"""Run a flow stage once per distinct set of inputs, keyed on content."""
import argparse
import glob
import hashlib
import os
import subprocess
import sys


def digest(paths, command, versions, build):
    # The build folder's own location is left out of the key, so that a clone elsewhere,
    # or a build folder linked from another place, reuses or rebuilds on content alone.
    root = os.path.realpath(build) + os.sep
    h = hashlib.sha256()
    for path in paths:
        name = path.replace(root, 'build' + os.sep) if os.path.isabs(path) else path
        h.update(name.encode())
        with open(path, 'rb') as f:
            h.update(hashlib.sha256(f.read()).digest())
    h.update(command.replace(root, 'build' + os.sep).encode())
    for version in versions:
        out = subprocess.run(version, shell=True, capture_output=True, text=True)
        if out.returncode != 0:
            sys.exit(f'stage: version command failed: {version}')
        h.update(out.stdout.encode())
    return h.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('name')
    parser.add_argument('--inputs', nargs='+', required=True)
    parser.add_argument('--version', action='append', default=[])
    parser.add_argument('--build', default='build')
    argv = sys.argv[1:]
    if '--' not in argv:
        sys.exit('stage: no command after --')
    split = argv.index('--')
    args = parser.parse_args(argv[:split])

    command = ' '.join(argv[split + 1:])
    if not command:
        sys.exit('stage: no command')

    paths = []
    for pattern in args.inputs:
        if pattern.startswith('@'):
            with open(pattern[1:]) as f:
                listed = [line.split('//')[0].strip() for line in f]
            matches = [line for line in listed if line]
        else:
            matches = sorted(glob.glob(pattern, recursive=True))
        if not matches:
            sys.exit(f'stage {args.name}: input missing: {pattern}')
        for match in matches:
            if not os.path.isfile(match):
                sys.exit(f'stage {args.name}: input missing: {match}')
        paths.extend(matches)
    paths = sorted(set(paths))

    key = digest(paths, command, args.version, args.build)
    stage_dir = os.path.join(args.build, args.name, key)
    latest = os.path.join(args.build, args.name, 'latest')
    done = os.path.join(stage_dir, '.done')
    os.makedirs(stage_dir, exist_ok=True)
    # make full runs seeds side by side, and each one checks the synthesis stage, so the
    # link is replaced in one rename rather than removed and made again
    staged = f'{latest}.{os.getpid()}'
    os.symlink(key, staged)
    os.replace(staged, latest)

    if os.path.exists(done):
        print(f'stage {args.name}: inputs unchanged, reusing {stage_dir}')
        return 0

    env = dict(os.environ, STAGE_DIR=stage_dir)
    result = subprocess.run(command, shell=True, env=env)
    if result.returncode != 0:
        print(f'stage {args.name}: failed with exit code {result.returncode}', file=sys.stderr)
        return result.returncode
    open(done, 'w').close()
    print(f'stage {args.name}: done in {stage_dir}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
