#!/usr/bin/env python3
# ==========================================================================
# sp_power_table.py: power, supply drop and SRAM share by release
# ==========================================================================
"""Usage: sp_power_table.py [--baseline LEVEL NAME FILE] --run LEVEL NAME FOLDER [--run ...]

Reads the report of each sign-off run FOLDER (report.json, and the power
step's per-instance table power/instances.tsv) and prints one table a
level, a column a run: workload power, the SRAMs' power and share, supply
drop, die area and cells. At a slot the SRAMs are its macro instances. A
top times each slot as a block that counts with the power of the slot's
own run, so its SRAM power is the slots' count times the SRAM power of the
slot run given in the same column, once that run's power is the one the
top's report names. Exits 1 when a figure is missing or does not agree,
2 on a usage error or a crash.

A baseline is a release whose sign-off folders are not built here: FILE
holds its figures as rows of key and value (power, sram, ir_mv, ir_pct,
die in mm2, placed, all_cells, and sram:INSTANCE for each SRAM), with the
run that gave each in a comment. It is printed as a run of its own.
"""

import argparse
import csv
import json
import os
import re
import sys
import traceback

SRAM      = re.compile(r'RM_IHPSG13_(1P|2P)_\w+')
SLOT_CELL = 'slot'
COUNTED   = re.compile(r'each slot counts with the (\d+(?:\.\d+)?) mW of its own run')
AGREE     = 0.01
ROUNDING  = 0.005


class Missing(Exception):
    pass


# ==========================================================================
# One run
# ==========================================================================

def figure(report, name):
    value = report.get('figures', {}).get(name)
    if not isinstance(value, (int, float)):
        raise Missing(f'no figure {name}')
    return float(value)


def instances(folder):
    """Rows of the power step's table: instance, cell, total power in W."""
    path = os.path.join(folder, 'power', 'instances.tsv')
    try:
        with open(path, newline='') as handle:
            reader = csv.DictReader(handle, delimiter='\t')
            if not reader.fieldnames or not {'instance', 'cell', 'total_w'} <= set(reader.fieldnames):
                raise Missing(f'{path}: header {reader.fieldnames}')
            rows = []
            for row in reader:
                try:
                    rows.append((row['instance'], row['cell'], float(row['total_w'])))
                except (TypeError, ValueError):
                    raise Missing(f'{path}: unreadable row {row}')
    except OSError as error:
        raise Missing(f'cannot read {path} ({error.strerror})')
    if not rows:
        raise Missing(f'{path} holds no instance')
    return rows


def read_run(level, name, folder):
    """Figures of one run, with its problems."""
    run = {'level': level, 'name': name, 'folder': folder, 'values': {}, 'srams': {}, 'problems': []}
    path = os.path.join(folder, 'report.json')
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        run['problems'].append(f'cannot read {path} ({error.strerror})')
        return run
    except json.JSONDecodeError as error:
        run['problems'].append(f'{path} is not JSON ({error})')
        return run
    run['report'] = report
    values = run['values']

    def take(key, name, scale=1.0):
        try:
            values[key] = figure(report, name) * scale
        except Missing as error:
            run['problems'].append(str(error))

    take('power', 'power_mw')
    take('ir_mv', 'ir_drop_mv')
    take('ir_pct', 'ir_drop_pct')
    take('die', 'die_area_um2', 1e-6)
    take('placed', 'placed_cells')
    take('all_cells', 'all_levels_cells')
    take('macros', 'macro_power_mw')
    take('period', 'period_ns')
    values['verdict'] = report.get('verdict', 'none')
    if report.get('top') != level:
        run['problems'].append(f'the run is of {report.get("top")}, not of {level}')

    try:
        rows = instances(folder)
    except Missing as error:
        run['problems'].append(str(error))
        return run
    for instance, cell, watts in rows:
        match = SRAM.fullmatch(cell)
        if match:
            run['srams'][instance] = (match.group(1), watts * 1e3)
    run['slots'] = sum(1 for _, cell, _ in rows if cell == SLOT_CELL)
    notes = report.get('checks', {}).get('power', {}).get('notes', [])
    counted = [float(match.group(1)) for note in notes for match in [COUNTED.search(note)] if match]
    run['counted'] = counted[0] if len(counted) == 1 else None
    return run


# ==========================================================================
# SRAM share
# ==========================================================================

def sram_power(run, slot_runs):
    """The SRAMs' power of a run in mW, and how it was found."""
    values = run['values']
    if run['level'] != SLOT_CELL:
        if not run['slots']:
            raise Missing('no slot instance in the power table')
        if run['counted'] is None:
            raise Missing('the power report names no slot power')
        slot = slot_runs.get(run['name'])
        if slot is None or 'sram' not in slot['values'] or 'power' not in slot['values']:
            raise Missing(f'no slot run with SRAM power under the name {run["name"]}')
        if abs(slot['values']['power'] - run['counted']) > ROUNDING + 1e-9:
            raise Missing(f'the top counts each slot at {run["counted"]} mW, the slot run '
                          f'{slot["folder"]} gives {slot["values"]["power"]:.2f} mW')
        return run['slots'] * slot['values']['sram'], f'{run["slots"]} slots x {slot["values"]["sram"]:.3f} mW'

    if not run['srams']:
        raise Missing('no SRAM in the power table')
    total = sum(watts for _, watts in run['srams'].values())
    if 'macros' in values and abs(total - values['macros']) > AGREE * max(values['macros'], 1e-9):
        raise Missing(f'SRAMs {total:.3f} mW in the power table, macro power {values["macros"]:.3f} mW')
    return total, f'{len(run["srams"])} instances'


# ==========================================================================
# Table
# ==========================================================================

def number(value, digits):
    return '-' if value is None else f'{value:,.{digits}f}'


def change(old, new, digits, percent=True):
    if old is None or new is None:
        return '-'
    text = f'{new - old:+,.{digits}f}'
    if percent and old:
        text += f' ({(new - old) / old * 100:+.1f} %)'
    return text


def rst(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = '  '.join('=' * width for width in widths)

    def line(row):
        return '  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule]


def level_table(level, runs):
    header = ['Figure'] + [run['name'].capitalize() for run in runs]
    if len(runs) == 2:
        header.append('Change')
    rows = [header]

    def add(label, key, digits, percent=True, shown=None):
        values = [run['values'].get(key) for run in runs]
        row = [label] + [shown(run) if shown else number(value, digits) for run, value in zip(runs, values)]
        if len(runs) == 2:
            row.append('-' if shown else change(values[0], values[1], digits, percent))
        rows.append(row)

    add('Verdict of the run', 'verdict', 0, shown=lambda run: str(run['values'].get('verdict', '-')))
    add('Core period (ns)', 'period', 3, percent=False)
    add('Power, workload (mW)', 'power', 2)
    add('SRAMs (mW)', 'sram', 3)
    add('SRAM share (%)', 'share', 1, percent=False)
    names = sorted({instance for run in runs for instance in run['srams']})
    for instance in names:
        kinds = list(dict.fromkeys(run['srams'][instance][0] for run in runs if instance in run['srams']))
        label = f'  {instance.split("/")[0]} ({" to ".join(kinds)}, mW)'
        values = [run['srams'][instance][1] if instance in run['srams'] else None for run in runs]
        row = [label] + [number(value, 3) for value in values]
        if len(runs) == 2:
            row.append(change(values[0], values[1], 3))
        rows.append(row)
    add('Supply drop (mV)', 'ir_mv', 3)
    add('Supply drop (% of supply)', 'ir_pct', 4, percent=False)
    add('Die area (mm2)', 'die', 3)
    add('Placed cells', 'placed', 0)
    add('Cells, all levels', 'all_cells', 0)
    return rst(rows)


def read_baseline(level, name, path):
    """Figures of a release recorded in FILE."""
    run = {'level': level, 'name': name, 'folder': path, 'values': {}, 'srams': {}, 'problems': [],
           'baseline': True}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        run['problems'].append(f'cannot read {path} ({error.strerror})')
        return run
    for line in lines:
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split('\t')
        if len(fields) != 2:
            run['problems'].append(f'{path}: unreadable line {line!r}')
            continue
        key, text = fields
        try:
            value = float(text)
        except ValueError:
            run['problems'].append(f'{path}: unreadable value {text!r}')
            continue
        if key.startswith('sram:'):
            run['srams'][key[5:]] = ('recorded', value)
        else:
            run['values'][key] = value
    for key in ('power', 'sram', 'ir_pct', 'die', 'placed'):
        if key not in run['values']:
            run['problems'].append(f'{path}: no {key}')
    if 'sram' in run['values'] and run['values'].get('power'):
        run['values']['share'] = run['values']['sram'] / run['values']['power'] * 100
    run['values']['verdict'] = 'recorded'
    run['how'] = f'the record {path}'
    return run


def main():
    parser = argparse.ArgumentParser(description='Power, supply drop and SRAM share by release')
    parser.add_argument('--baseline', nargs=3, action='append', default=[], metavar=('LEVEL', 'NAME', 'FILE'))
    parser.add_argument('--run', nargs=3, action='append', required=True, metavar=('LEVEL', 'NAME', 'FOLDER'))
    args = parser.parse_args()

    runs = [read_baseline(level, name, path) for level, name, path in args.baseline]
    runs += [read_run(level, name, folder) for level, name, folder in args.run]
    keys = [(run['level'], run['name']) for run in runs]
    if len(set(keys)) != len(keys):
        print('sp_power_table.py: a level and name are given twice', file=sys.stderr)
        return 2

    # SRAM power, slots first since the tops take theirs
    slot_runs = {}
    for run in sorted(runs, key=lambda run: run['level'] != SLOT_CELL):
        if run.get('baseline'):
            continue
        if run['problems'] and 'report' not in run:
            continue
        try:
            sram, how = sram_power(run, slot_runs)
        except Missing as error:
            run['problems'].append(f'SRAM power: {error}')
            continue
        run['values']['sram'] = sram
        run['how'] = how
        if run['values'].get('power'):
            run['values']['share'] = sram / run['values']['power'] * 100
        if run['level'] == SLOT_CELL:
            slot_runs[run['name']] = run

    levels = list(dict.fromkeys(run['level'] for run in runs))
    for level in levels:
        chosen = [run for run in runs if run['level'] == level]
        print(f'{level}: ' + ', '.join(f'{run["name"]} {run["folder"]}' for run in chosen))
        print()
        print('\n'.join(level_table(level, chosen)))
        for run in chosen:
            if 'how' in run:
                print(f'{run["name"]}: SRAM power from {run["how"]}')
        print()

    problems = [f'{run["level"]} {run["name"]} ({run["folder"]}): {problem}' for run in runs
                for problem in run['problems']]
    for problem in problems:
        print(f'MISSING  {problem}')
    if problems:
        print(f'power table: FAIL, {len(problems)} figures or reports missing or not agreeing')
        return 1
    print(f'power table: PASS, {len(runs)} runs')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Exception:
        # A crash must not pass for a table with a missing figure either.
        traceback.print_exc()
        print('power table: FAIL, crashed', file=sys.stderr)
        sys.exit(2)
