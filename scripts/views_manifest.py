#!/usr/bin/env python3
# ==========================================================================
# views_manifest.py: manifest of the hand-off views
# ==========================================================================
"""Usage: views_manifest.py FOLDER SOURCES.tsv FILE.. > MANIFEST.tsv

Every FILE must stand in FOLDER and hold data, every file in FOLDER must be
one of them, and SOURCES.tsv (file, source) must name where each came
from. The commit is HEAD's, with -dirty when the work tree differs.
"""

import hashlib
import os
import re
import subprocess
import sys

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
for line in open(sources_file):
    name, source = line.rstrip('\n').split('\t')
    sources[name] = source

problems = []
present = {name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name))}
for name in sorted(present - set(files) - {'MANIFEST.tsv'}):
    problems.append(f'{name} is not a view')

rows = ['file\tlevel\tkind\tcorner_or_mode\tbytes\tsha256\tsource\tcommit']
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
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    rows.append('\t'.join([name, match.group(1), kind, setting, str(os.path.getsize(path)),
                           digest.hexdigest(), sources[name], commit]))

if problems:
    for problem in problems:
        print(f'views_manifest.py: {problem}', file=sys.stderr)
    sys.exit(1)
print('\n'.join(rows))
