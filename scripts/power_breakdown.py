#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py: workload power of a sign-off run by class and by unit
# ==========================================================================
"""Usage: power_breakdown.py [--check] NAME FOLDER [NAME FOLDER ...]

Reads the power step's per-instance table (FOLDER/power/instances.tsv) and
the run's figure (FOLDER/report.json, power_mw) of each sign-off run, and
prints one table of classes and one of units, a column a run.

Classes, by cell and instance name:
  SRAMs                 RM_IHPSG13_* macros
  hardened slots        the block 'slot' (at the top)
  flops                 sg13g2_sdf*, sg13g2_df*, sg13g2_dl* (latches)
  clock tree and gates  sg13g2_slgcp_* and the tree's cells (clkbuf_*,
                        clkload*, *_leaf* below a gate, cells the tree
                        builder copied, clock_tap*/clock_trunk* of the top)
  logic                 every other cell, with buffers, inverters and
                        the repairs
Units: the first part of a flop's or gate's instance name (u_name, or
'own' for the level's own registers); synthesis leaves combinational
cells without their unit's name, so logic is by class only.

A top's run that counts each slot at the figure of the slot's own run
(its power note says so) has its slots at that figure. The classes must
add up to the run's figure within 0.02 mW, every row of
the table must parse and no class may be empty where the level has such
cells. Exits 1 on a missing file or figure, a row that does not parse or
sums that do not agree, 2 on a usage error.
"""

import csv
import json
import os
import re
import sys
from collections import OrderedDict

CLASSES = ['SRAMs', 'hardened slots', 'flops', 'clock tree and gates', 'logic']
FLOP  = re.compile(r'^sg13g2_(sdf|df|dl)\w*$')
GATE  = re.compile(r'^sg13g2_slgcp_\w+$')
SRAM  = re.compile(r'^RM_IHPSG13_\w+$')
TREE  = re.compile(r'^(clkbuf_|clkload|clock_tap|clock_trunk|clk_)|_leaf\d+$|_leaf\d+_|^cts_')
AGREE = 0.02
COUNTED = re.compile(r'each slot counts with the (\d+(?:\.\d+)?) mW of its own run')


class Fault(Exception):
    pass


def unit_of(name):
    base = name.replace('\\', '')
    if '/' in base:
        return base.split('/', 1)[0]
    if base.startswith('u_'):
        return re.split(r'[.\[]', base, 1)[0]
    return 'own'


def classify(name, cell):
    if SRAM.match(cell):
        return 'SRAMs'
    if cell == 'slot':
        return 'hardened slots'
    if FLOP.match(cell):
        return 'flops'
    if GATE.match(cell) or TREE.search(name.replace('\\', '')):
        return 'clock tree and gates'
    return 'logic'


def read_run(folder):
    table = os.path.join(folder, 'power', 'instances.tsv')
    report = os.path.join(folder, 'report.json')
    for path in (table, report):
        if not os.path.isfile(path):
            raise Fault(f'{path} is missing')
    with open(report) as handle:
        data = json.load(handle)
    figures = data.get('figures', {})
    notes = data.get('checks', {}).get('power', {}).get('notes', [])
    counted = [float(m.group(1)) for note in notes for m in [COUNTED.search(note)] if m]
    if 'power_mw' not in figures:
        raise Fault(f'{report} has no power_mw')
    classes = OrderedDict((c, 0.0) for c in CLASSES)
    units = {}
    slots = 0
    with open(table, newline='') as handle:
        rows = csv.reader(handle, delimiter='\t')
        header = next(rows)
        if header[:2] != ['instance', 'cell'] or header[-1] != 'total_w':
            raise Fault(f'{table}: unexpected header {header}')
        for number, row in enumerate(rows, start=2):
            if len(row) != len(header):
                raise Fault(f'{table}:{number}: {len(row)} fields, wanted {len(header)}')
            try:
                total = float(row[-1]) * 1e3
            except ValueError:
                raise Fault(f'{table}:{number}: total {row[-1]!r} is no number')
            kind = classify(row[0], row[1])
            classes[kind] += total
            slots += kind == 'hardened slots'
            if kind in ('flops', 'clock tree and gates') and not TREE.search(row[0].replace('\\', '')):
                key = (unit_of(row[0]), kind)
                units[key] = units.get(key, 0.0) + total
    # A top whose run counts each slot at its own run's figure
    if slots and len(counted) == 1:
        classes['hardened slots'] = slots * counted[0]
    elif slots and counted:
        raise Fault(f'{report}: {len(counted)} notes on the slots\' power, one expected')
    whole = sum(classes.values())
    if abs(whole - float(figures['power_mw'])) > AGREE:
        raise Fault(f'{folder}: classes add up to {whole:.3f} mW, the run gives {figures["power_mw"]} mW')
    return float(figures['power_mw']), classes, units


def main(argv):
    check = '--check' in argv
    argv = [a for a in argv if a != '--check']
    if len(argv) < 2 or len(argv) % 2:
        print(__doc__, file=sys.stderr)
        return 2
    runs = []
    try:
        for name, folder in zip(argv[0::2], argv[1::2]):
            runs.append((name,) + read_run(folder))
    except Fault as fault:
        print(f'FAIL  {fault}')
        return 1
    names = [r[0] for r in runs]
    print('class'.ljust(24) + ''.join(n.rjust(14) for n in names))
    for kind in CLASSES:
        values = [r[2][kind] for r in runs]
        if not any(values):
            continue
        print(kind.ljust(24) + ''.join(f'{v:11.3f} mW' for v in values))
    print('whole level'.ljust(24) + ''.join(f'{r[1]:11.3f} mW' for r in runs))
    print()
    keys = sorted({k for r in runs for k in r[3]}, key=lambda k: (k[1], k[0]))
    print('unit (flops, gates)'.ljust(40) + ''.join(n.rjust(14) for n in names))
    for key in keys:
        values = [r[3].get(key, 0.0) for r in runs]
        label = f'{key[0]} {"flops" if key[1] == "flops" else "gates"}'
        print(label.ljust(40) + ''.join(f'{v:11.3f} mW' for v in values))
    if check:
        for name, _, classes, _ in runs:
            if classes['flops'] <= 0 or classes['logic'] <= 0:
                print(f'FAIL  {name}: a class of flops or logic is empty')
                return 1
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main(sys.argv[1:]))
    except Exception:  # a crash is a failure, never a pass
        import traceback
        traceback.print_exc()
        sys.exit(1)
