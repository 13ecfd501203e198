#!/usr/bin/env python3
# ==========================================================================
# views_manifest_r2.py: manifest of release 2.0's views with spare lists
# ==========================================================================
"""Usage: views_manifest_r2.py FOLDER SOURCES.tsv FILE.. > MANIFEST.tsv

The released manifest, which also takes each level's spare-cell list
(LEVEL_spares.csv). Each list is read back first: its columns, one row for
each spare and tie cell, and the same spare_ instances as the level's
delivered netlist LEVEL.v, whose spares it must name exactly.
"""

import csv
import os
import re
import sys

COLUMNS = ['instance', 'cell', 'kind', 'x_um', 'y_um', 'orient', 'inputs']

folder = sys.argv[1]
files = sys.argv[3:]
problems = []

for name in files:
    match = re.fullmatch(r'(slot|dcss)_spares\.csv', name)
    if not match:
        continue
    level = match.group(1)
    path = os.path.join(folder, name)
    netlist = os.path.join(folder, f'{level}.v')
    try:
        with open(path) as handle:
            lines = [line for line in handle if not line.startswith('#')]
        rows = list(csv.reader(lines))
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        problems.append(f'{name}: {error}')
        continue
    if not rows or rows[0] != COLUMNS:
        problems.append(f'{name}: header {rows[0] if rows else None}, wanted {COLUMNS}')
        continue
    listed = set()
    for row in rows[1:]:
        if len(row) != len(COLUMNS) or not row[0].startswith('spare_'):
            problems.append(f'{name}: unreadable row {row}')
            continue
        try:
            float(row[3]), float(row[4])
        except ValueError:
            problems.append(f'{name}: {row[0]} has no location')
            continue
        listed.add(row[0])
    in_netlist = set(re.findall(r'^\s*sg13g2_\w+\s+(spare_\w+)\s*\(', text, re.MULTILINE))
    if not in_netlist:
        problems.append(f'{name}: {level}.v holds no spare cell')
    if listed != in_netlist:
        for instance in sorted(listed - in_netlist)[:5]:
            problems.append(f'{name}: {instance} is not in {level}.v')
        for instance in sorted(in_netlist - listed)[:5]:
            problems.append(f'{name}: {level}.v has {instance}, which the list leaves out')
        continue
    print(f'views_manifest_r2.py: {name}: {len(listed)} cells, as in {level}.v', file=sys.stderr)

if problems:
    for problem in problems:
        print(f'views_manifest_r2.py: {problem}', file=sys.stderr)
    sys.exit(1)

# The released manifest, with the spare lists as a kind of their own
here = os.path.dirname(os.path.abspath(__file__))
released = os.path.join(here, 'views_manifest.py')
source = open(released).read()
anchor = 'KINDS = [\n'
if source.count(anchor) != 1:
    print(f'views_manifest_r2.py: no KINDS list in {released}', file=sys.stderr)
    sys.exit(2)
source = source.replace(anchor, anchor + "    (r'(slot|dcss)_spares\\.csv', 'spare cells'),\n")
sys.path.insert(0, here)
exec(compile(source, released, 'exec'), {'__name__': '__main__', '__file__': released})
