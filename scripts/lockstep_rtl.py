#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\\n])*"|[A-Za-z_][A-Za-z0-9_$]*', re.S)
DECLARATION = re.compile(r'^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)', re.M)


def fail(message):
    print(f'lockstep-rtl: {message}', file=sys.stderr)
    sys.exit(2)


def rename(text, names, prefix):
    # Port connections and hierarchical names (after a dot) keep their spelling
    count = 0

    def replace(match):
        nonlocal count
        word = match.group(0)
        if word not in names:
            return word
        before = text[:match.start()].rstrip()
        if before.endswith('.'):
            return word
        count += 1
        return prefix + word

    return TOKEN.sub(replace, text), count


def release_sources(commit, tree):
    def show(path):
        result = subprocess.run(['git', '-C', str(tree), 'show', f'{commit}:{path}'],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f'{commit}:{path} cannot be read: {result.stderr.strip()}')
        return result.stdout

    design = json.loads(show('design.json'))
    return design['top'], [(path, show(path)) for path in design['files']]


def tree_sources(tree):
    design_file = tree / 'design.json'
    if not design_file.is_file():
        fail(f'{design_file} is missing')
    design = json.loads(design_file.read_text())
    sources = []
    for path in design['files']:
        # A patched copy names its files from the project's root
        if tree != Path('.') and path.startswith(f'{tree}/'):
            path = path[len(f'{tree}/'):]
        source = tree / path
        if not source.is_file():
            fail(f'{source} is missing')
        sources.append((path, source.read_text()))
    return design['top'], sources


def write_copy(sources, names, prefix, folder):
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    renamed = 0
    for path, text in sources:
        text, count = rename(text, names, prefix)
        renamed += count
        target = folder / Path(path).name
        target.write_text(text)
        written.append(target.resolve())
    return written, renamed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--commit', required=True)
    parser.add_argument('--repo', default='.')
    parser.add_argument('--tree', default='.')
    parser.add_argument('--file-list', default='tb/sim.f')
    parser.add_argument('--wrapper', default='tb/siaya_cr_lockstep.sv')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    out = Path(args.out)
    tree = Path(args.tree)

    # RELEASE COPY
    # Every module and package of the release is renamed, the SRAM and cell models are not
    top, previous = release_sources(args.commit, Path(args.repo))
    declared = set()
    for _, text in previous:
        declared.update(DECLARATION.findall(text))
    if top not in declared:
        fail(f'{args.commit} declares no module {top}')
    previous_files, renamed = write_copy(previous, declared, 'prev_', out / 'prev')
    print(f'lockstep-rtl: {args.commit}: {len(previous_files)} files, '
          f'{len(declared)} modules and packages, {renamed} names renamed with prev_')

    # CURRENT COPY
    # Only the top is renamed, so that the wrapper can take its name
    current_top, current = tree_sources(tree)
    current_files, renamed = write_copy(current, {current_top}, 'next_', out / 'next')
    if renamed == 0:
        fail(f'no module {current_top} in the current sources')
    print(f'lockstep-rtl: current: {len(current_files)} files, {current_top} renamed to next_{current_top}')

    # FILE LIST
    # The bench's own list with its RTL lines replaced by both copies and the wrapper ahead of the bench
    listed = Path(args.file_list).read_text().splitlines()
    listed_rtl = {line.strip() for line in listed if line.strip().startswith('rtl/')}
    if listed_rtl != {path for path, _ in current}:
        fail(f'the RTL lines of {args.file_list} differ from the files of design.json')
    wrapper = Path(args.wrapper).resolve()
    if not wrapper.is_file():
        fail(f'{wrapper} is missing')
    lines = []
    inserted = False
    for line in listed:
        entry = line.strip()
        if entry.startswith('rtl/'):
            if not inserted:
                lines += [str(name) for name in previous_files + current_files]
                inserted = True
            continue
        if entry.endswith('siaya_cr_tb.sv'):
            lines.append(str(wrapper))
        # A patched tree brings its own bench and models
        if entry and entry[0] not in '-+$/' and (tree / entry).is_file():
            line = str(tree / entry)
        lines.append(line)
    if str(wrapper) not in lines:
        fail(f'no bench line in {args.file_list}')
    for line in lines:
        entry = line.strip()
        if entry and entry[0] not in '-+' and not Path(os.path.expandvars(entry)).is_file():
            fail(f'{entry} is missing')
    (out / 'lockstep.f').write_text('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
