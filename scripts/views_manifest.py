#!/usr/bin/env python3
# ==========================================================================
# views_manifest.py: manifest of the hand-off views
# ==========================================================================
"""Usage: views_manifest.py FOLDER SOURCES.tsv FILE.. > MANIFEST.tsv

Every FILE must stand in FOLDER and hold data, every file in FOLDER must be
one of them, and SOURCES.tsv (file, source) must name where each came
from. The commit is HEAD's, with -dirty when the work tree differs.

A SPEF or Liberty view also names the sign-off configuration and report of
the run whose parasitics it holds or was written on. That run must have
ended in PASS with the level's delivered GDS among its inputs, and each
SPEF view must be a copy of one in the run's parasitics folder.
"""

import os
import re
import subprocess
import sys

from views_signoff import RunError, file_hash, signoff_run

folder, sources_file, *files = sys.argv[1:]

KINDS = [
    (r'(slot|dcss)\.gds', 'gds'),
    (r'(slot|dcss)\.lef', 'lef'),
    (r'(slot|dcss)\.v', 'verilog'),
    (r'(slot|dcss)_pg\.v', 'verilog with supplies'),
    (r'(slot|dcss)_(slow|typ|fast)\.lib', 'liberty'),
    (r'(slot|dcss)_(slow|typ|fast)\.spef', 'spef'),
    (r'(slot|dcss)_(func|shift)\.sdc', 'sdc'),
    (r'blackbox/(lane_phy|lane_pll)\.v', 'verilog'),
    (r'blackbox/(lane_phy|lane_pll)\.lef', 'lef'),
    (r'blackbox/(lane_phy|lane_pll)_(slow|typ|fast)\.lib', 'liberty'),
]

commit = subprocess.run(['git', 'rev-parse', 'HEAD'], capture_output=True, text=True, check=True).stdout.strip()
status = subprocess.run(['git', 'status', '--porcelain'], capture_output=True, text=True, check=True).stdout
if status.strip():
    commit += '-dirty'

sources = {}
runs = {}
for line in open(sources_file):
    name, source, *run = line.rstrip('\n').split('\t')
    sources[name] = source
    if run:
        runs[name] = tuple(run)

problems = []
present = {name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name))}
for name in sorted(present - set(files) - {'MANIFEST.tsv'}):
    problems.append(f'{name} is not a view')

rows = ['file\tlevel\tkind\tcorner_or_mode\tbytes\tsha256\tsource\tcommit'
        '\tsignoff_config\tsignoff_verdict\tsignoff_time\tsignoff_report_sha256']
checked = {}
for name in files:
    path = os.path.join(folder, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        problems.append(f'{name} is missing or empty')
        continue
    if name not in sources:
        problems.append(f'{name} has no source')
        continue
    for pattern, kind in KINDS:
        match = re.fullmatch(pattern, name)
        if match:
            break
    else:
        problems.append(f'{name} is of no known kind')
        continue
    setting = match.group(2) if match.lastindex == 2 else '-'
    level = match.group(1)
    digest = file_hash(path)

    # Sign-off run of the parasitics
    run = ['-'] * 4
    if kind == 'spef' and name not in runs:
        problems.append(f'{name} names no sign-off run')
        continue
    if name in runs:
        config, report = runs[name]
        gds = sources.get(f'{level}.gds')
        if (config, report, level) not in checked:
            try:
                if not gds:
                    raise RunError(f'{level}.gds has no source')
                layout = {gds: file_hash(os.path.join(folder, f'{level}.gds'))}
                checked[config, report, level] = signoff_run(config, report, layout)
            except (RunError, OSError) as error:
                checked[config, report, level] = error
        run = checked[config, report, level]
        if isinstance(run, Exception):
            problems.append(f'{name}: {run}')
            continue
        if kind == 'spef':
            parasitics = os.path.join(os.path.dirname(report), 'parasitics')
            if (os.path.dirname(sources[name]) != parasitics or not os.path.isfile(sources[name])
                    or digest != file_hash(sources[name])):
                problems.append(f'{name} is not a copy of a SPEF in {parasitics}')
                continue

    rows.append('\t'.join([name, level, kind, setting, str(os.path.getsize(path)),
                           digest, sources[name], commit, *run]))

if problems:
    for problem in problems:
        print(f'views_manifest.py: {problem}', file=sys.stderr)
    sys.exit(1)
print('\n'.join(rows))
