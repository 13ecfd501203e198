#!/usr/bin/env python3
# ==========================================================================
# incontext_caps.py: net capacitance with and without the other level
# ==========================================================================
"""Usage: incontext_caps.py DIR SIGNOFF_SLOT.spef SIGNOFF_TOP.spef INSTANCE.. > caps.tsv

DIR holds the context databases' boxes.tsv (context/) and the nominal
extractions with their logs: extract/alone/slot, extract/alone/dcss,
extract/with/INSTANCE for each slot instance and extract/with/dcss. Each
extraction without the other level must be sign-off's SPEF of its level,
line for line but the date. Each extraction with it must have the same nets
and resistor segments as the one without, and exactly the foreign boxes
more among its wires. Exit 2 where that fails or a file is missing.

Rows (capacitance in pF, nominal, so the slow corner is 1.12 times and the
fast 0.88 times these):
  level LEVEL NETS ALONE WITH ADDED
  net   LEVEL NAME ALONE WITH ADDED     the 20 nets of each level that grew most
  extraction LEVEL SET NETS SEGMENTS WIRES
"""

import os
import re
import sys

GROWN_NETS = 20


def fail(text):
    print(f'incontext_caps: {text}', file=sys.stderr)
    sys.exit(2)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f'missing {path}')
    return path


def same_as_signoff(path, signoff):
    with open(need(path)) as ours, open(need(signoff)) as theirs:
        for number, (mine, given) in enumerate(zip(ours, theirs), 1):
            if mine != given and not (mine.startswith('*DATE') and given.startswith('*DATE')):
                fail(f'{path} differs from {signoff} at line {number}')
        if next(ours, None) is not None or next(theirs, None) is not None:
            fail(f'{path} and {signoff} differ in length')


def totals(path):
    """Total capacitance of each net, by name."""
    names = {}
    found = {}
    unit = None
    with open(need(path)) as spef:
        for line in spef:
            if line.startswith('*D_NET'):
                fields = line.split()
                if len(fields) != 3:
                    fail(f'{path}: unparsed line {line.strip()!r}')
                found[names.get(fields[1], fields[1])] = float(fields[2])
            elif line.startswith('*C_UNIT'):
                unit = line.split()[1:]
            elif not found and re.match(r'\*\d+ \S+$', line.strip()):
                key, name = line.split()
                names[key] = name
    if unit != ['1', 'PF']:
        fail(f'{path}: capacitance unit {unit}, not 1 PF')
    if not found:
        fail(f'{path} holds no net')
    return found


def extraction(log):
    text = open(need(log)).read()
    nets = re.search(r'RCX-0045\] Extract (\d+) nets', text)
    segments = re.search(r'RCX-0040\] Final (\d+) rc segments', text)
    wires = re.findall(r'RCX-0442\] 100% of (\d+) wires extracted', text)
    if not nets or not segments or len(wires) != 1:
        fail(f'{log}: no extraction counts')
    return int(nets.group(1)), int(segments.group(1)), int(wires[0])


def boxes(path):
    added = {}
    for line in open(need(path)):
        fields = line.split('\t')
        if len(fields) != 6 or fields[0] != 'boxes':
            fail(f'{path}: unparsed line {line.strip()!r}')
        added[fields[1]] = added.get(fields[1], 0) + int(fields[3])
    return added


if len(sys.argv) < 5:
    fail('usage: incontext_caps.py DIR SIGNOFF_SLOT.spef SIGNOFF_TOP.spef INSTANCE..')
folder, signoff_slot, signoff_top = sys.argv[1:4]
instances = sys.argv[4:]
extract = os.path.join(folder, 'extract')
added_boxes = boxes(os.path.join(folder, 'context', 'boxes.tsv'))

# Without context: sign-off's own
alone = {'slot': os.path.join(extract, 'alone', 'slot'), 'dcss': os.path.join(extract, 'alone', 'dcss')}
same_as_signoff(alone['slot'] + '.spef', signoff_slot)
same_as_signoff(alone['dcss'] + '.spef', signoff_top)

rows = []
alone_totals = {level: totals(path + '.spef') for level, path in alone.items()}
counts = {level: extraction(path + '.log') for level, path in alone.items()}
for level, (nets, segments, wires) in counts.items():
    rows.append(f'extraction\t{level}\talone\t{nets}\t{segments}\t{wires}')

for level in instances + ['dcss']:
    base = 'dcss' if level == 'dcss' else 'slot'
    path = os.path.join(extract, 'with', level)
    nets, segments, wires = extraction(path + '.log')
    rows.append(f'extraction\t{level}\twith\t{nets}\t{segments}\t{wires}')
    if level not in added_boxes:
        fail(f'boxes.tsv has no row of {level}')
    # The foreign net is counted among the nets but has no segments.
    if (nets, segments) != (counts[base][0] + 1, counts[base][1]):
        fail(f'{level}: {nets} nets, {segments} segments; without context {counts[base][0]}, {counts[base][1]}')
    if wires != counts[base][2] + added_boxes[level]:
        fail(f'{level}: {wires} wires, expected {counts[base][2]} and {added_boxes[level]} foreign boxes')

    before = alone_totals[base]
    after = totals(path + '.spef')
    if set(after) != set(before):
        fail(f'{level}: the nets differ from those without context')
    total_before = sum(before.values())
    total_after = sum(after.values())
    # Boxes that change nothing were not read as conductors.
    if added_boxes[level] > 0 and total_after <= total_before:
        fail(f'{level}: {added_boxes[level]} foreign boxes and no capacitance added')
    rows.append(f'level\t{level}\t{len(after)}\t{total_before:.4f}\t{total_after:.4f}\t{total_after - total_before:.4f}')
    grown = sorted(((after[name] - before[name], name) for name in after), reverse=True)
    for change, name in grown[:GROWN_NETS]:
        rows.append(f'net\t{level}\t{name}\t{before[name]:.5f}\t{after[name]:.5f}\t{change:.5f}')
print('\n'.join(rows))
