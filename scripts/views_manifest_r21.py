#!/usr/bin/env python3
# ==========================================================================
# views_manifest_r21.py: manifest of release 2.1's views
# ==========================================================================
"""Usage: views_manifest_r21.py FOLDER SOURCES.tsv FILE.. > MANIFEST.tsv

Release 2.0's manifest, which also takes the top's spare list with the
function of each spare in use, and the changed-mask list. The slot's list
is release 2.0's. Each list is read back first: the spare lists against
their level's delivered netlist, the mask list for its header and for any
front-end layer, which a metal-only change must not have.
"""

import csv
import os
import re
import sys

COLUMNS = ['instance', 'cell', 'kind', 'x_um', 'y_um', 'orient', 'inputs']
MASK_COLUMNS = ['layer', 'datatype', 'name', 'class', 'removed', 'added', 'removed_um2', 'added_um2', 'cells']

folder = sys.argv[1]
files = sys.argv[3:]
problems = []


def rows_of(path, delimiter):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith('#')]
    return list(csv.reader(lines, delimiter=delimiter))


for name in files:
    path = os.path.join(folder, name)
    match = re.fullmatch(r'(slot|dcss)_spares\.csv', name)
    if match:
        level = match.group(1)
        columns = COLUMNS + (['function'] if level == 'dcss' else [])
        try:
            rows = rows_of(path, ',')
            text = open(os.path.join(folder, f'{level}.v')).read()
        except OSError as error:
            problems.append(f'{name}: {error}')
            continue
        if not rows or rows[0] != columns:
            problems.append(f'{name}: header {rows[0] if rows else None}, wanted {columns}')
            continue
        listed, used = set(), 0
        for row in rows[1:]:
            if len(row) != len(columns) or not row[0].startswith('spare_'):
                problems.append(f'{name}: unreadable row {row}')
                continue
            if row[2] == 'used':
                used += 1
                if not row[-1]:
                    problems.append(f'{name}: {row[0]} is in use with no function')
            listed.add(row[0])
        in_netlist = set(re.findall(r'^\s*sg13g2_\w+\s+(spare_\w+)\s*\(', text, re.MULTILINE))
        if listed != in_netlist or not listed:
            for instance in sorted(listed - in_netlist)[:5]:
                problems.append(f'{name}: {instance} is not in {level}.v')
            for instance in sorted(in_netlist - listed)[:5]:
                problems.append(f'{name}: {level}.v has {instance}, which the list leaves out')
            if not listed:
                problems.append(f'{name}: no spare listed')
            continue
        print(f'views_manifest_r21.py: {name}: {len(listed)} cells, {used} in use, as in {level}.v', file=sys.stderr)
    elif name == 'dcss_changed_masks.tsv':
        try:
            rows = rows_of(path, '\t')
        except OSError as error:
            problems.append(f'{name}: {error}')
            continue
        if not rows or rows[0] != MASK_COLUMNS or len(rows) < 2:
            problems.append(f'{name}: header {rows[0] if rows else None} or no layer, wanted {MASK_COLUMNS}')
            continue
        front = [row[2] for row in rows[1:] if len(row) < 4 or row[3] != 'back-end']
        if front:
            problems.append(f'{name}: front-end or unread layers {" ".join(front)}')
            continue
        print(f'views_manifest_r21.py: {name}: {len(rows) - 1} back-end layers changed', file=sys.stderr)

if problems:
    for problem in problems:
        print(f'views_manifest_r21.py: {problem}', file=sys.stderr)
    sys.exit(1)

# The released manifest, with the spare and mask lists as kinds of their own
here = os.path.dirname(os.path.abspath(__file__))
released = os.path.join(here, 'views_manifest.py')
source = open(released).read()
anchor = 'KINDS = [\n'
if source.count(anchor) != 1:
    print(f'views_manifest_r21.py: no KINDS list in {released}', file=sys.stderr)
    sys.exit(2)
source = source.replace(anchor, anchor + "    (r'(slot|dcss)_spares\\.csv', 'spare cells'),\n"
                                         "    (r'(dcss)_changed_masks\\.tsv', 'changed masks'),\n")
sys.path.insert(0, here)
exec(compile(source, released, 'exec'), {'__name__': '__main__', '__file__': released})
