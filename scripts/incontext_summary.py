#!/usr/bin/env python3
# ==========================================================================
# incontext_summary.py: in-context timing against timing without context
# ==========================================================================
"""Usage: incontext_summary.py --dir DIR --timing TIMING --instances "u_slot0 .."
          --modes "func shift" --corners "slow fast" --clocks-func ".." --clocks-shift ".."
          --report REPORT

Reads DIR/caps.tsv, DIR/context/geometry.tsv and boxes.tsv, and the figures
and endpoint slacks that each timing session left in TIMING/SET-MODE-CORNER,
for the sets alone and with. Exit 1 on a missed limit, 2 on a missing file,
figure, section, mode or corner, an unparsed line or a failed session.
"""

import argparse
import os
import sys
from collections import defaultdict

SETS = ('alone', 'with')
CHECKS = ('setup', 'hold')
WIDTHS = {'limit': 4, 'input': 3, 'slack': 7, 'endpoints': 2, 'clock': 9, 'gray': 6}
MOVED = 10
GROWN = 20
SLOT_NETS = 5

parser = argparse.ArgumentParser()
for option in ('dir', 'timing', 'instances', 'modes', 'corners', 'clocks-func', 'clocks-shift', 'report'):
    parser.add_argument('--' + option, required=True)
arguments = parser.parse_args()
instances = arguments.instances.split()
levels = ['top'] + instances
modes = arguments.modes.split()
corners = arguments.corners.split()
clocks = {'func': arguments.clocks_func.split(), 'shift': arguments.clocks_shift.split()}
unknown = []
missed = []


def rows_of(path, widths):
    """Rows of a tab-separated file, each checked against its section's width."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        unknown.append(f'missing {path}')
        return []
    rows = []
    for line in open(path).read().rstrip('\n').split('\n'):
        fields = line.split('\t')
        if fields[0] not in widths or len(fields) != widths[fields[0]]:
            unknown.append(f'{path}: unparsed line {line!r}')
            continue
        rows.append(fields)
    return rows


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def level_of(name):
    head = name.split('/', 1)[0]
    return head if '/' in name and head in instances else 'top'


# ==========================================================================
# Sessions
# ==========================================================================
sessions = {}
for kind in SETS:
    for mode in modes:
        for corner in corners:
            name = f'{kind}-{mode}-{corner}'
            folder = os.path.join(arguments.timing, name)
            status = ''
            if os.path.isfile(os.path.join(folder, 'exit')):
                status = open(os.path.join(folder, 'exit')).read().strip()
            rows = rows_of(os.path.join(folder, 'figures.tsv'), WIDTHS)
            session = {'status': status, 'slack': {}, 'clock': {}, 'gray': {}, 'limit': [], 'input': [],
                       'endpoints': {check: {} for check in CHECKS}}
            for fields in rows:
                section = fields[0]
                if section == 'slack':
                    session['slack'][fields[1]] = fields[2:]
                    verdict = fields[4]
                    item = f'{fields[1]} WNS {fields[2]} ns, TNS {fields[3]} ns'
                elif section == 'clock':
                    session['clock'][fields[1], fields[2]] = fields[3:]
                    verdict = fields[8]
                    item = f'{fields[1]} insertion {fields[6]} ns, skew {fields[7]} ns'
                elif section == 'gray':
                    session['gray'][fields[1]] = fields[2:]
                    verdict = fields[5]
                    item = f'lane {fields[1]} Gray pointer delay {fields[3]} ns, spread {fields[4]} ns'
                else:
                    if section in ('limit', 'input'):
                        session[section].append(fields[1:])
                    continue
                if verdict == 'MISSED':
                    missed.append(f'{name}: {item}')
                elif verdict not in ('met', '-'):
                    unknown.append(f'{name}: {item}, figures missing')

            path = os.path.join(folder, 'endpoints.tsv')
            if os.path.isfile(path) and os.path.getsize(path) > 0:
                for line in open(path).read().rstrip('\n').split('\n'):
                    fields = line.split('\t')
                    if len(fields) != 5:
                        unknown.append(f'{path}: unparsed line {line!r}')
                        continue
                    for check, slack, start in ((CHECKS[0], fields[1], fields[2]), (CHECKS[1], fields[3], fields[4])):
                        if slack == '--':
                            continue
                        if number(slack) is None:
                            unknown.append(f'{path}: unparsed slack {slack!r}')
                            continue
                        session['endpoints'][check][fields[0]] = (float(slack), start)
            else:
                unknown.append(f'missing {path}')

            # Both checks, every clock of the mode, the core clock at every
            # level, every lane and endpoints at every level
            if rows:
                for check in CHECKS:
                    if check not in session['slack']:
                        unknown.append(f'{name}: no {check} slack')
                for clock in clocks[mode]:
                    for level in (['all'] + levels if clock == 'core_clk' else ['all']):
                        if (clock, level) not in session['clock']:
                            unknown.append(f'{name}: no {clock} figures for {level}')
                for lane in '0123':
                    if lane not in session['gray']:
                        unknown.append(f'{name}: no Gray pointer figures for lane {lane}')
                if not session['limit']:
                    unknown.append(f'{name}: no limits')
                for check in CHECKS:
                    seen = {level_of(endpoint) for endpoint in session['endpoints'][check]}
                    for level in levels:
                        if level not in seen:
                            unknown.append(f'{name}: no {check} endpoint of {level}')
            if status not in ('0', '1'):
                unknown.append(f'{name}: session exit {status or "unknown"}')
            elif status == '1' and not any(item.startswith(name + ':') for item in missed):
                unknown.append(f'{name}: session exit 1 without a missed limit')
            sessions[name] = session

# ==========================================================================
# Capacitance and geometry
# ==========================================================================
caps = rows_of(os.path.join(arguments.dir, 'caps.tsv'), {'level': 6, 'net': 6, 'extraction': 6})
level_caps = {fields[1]: fields[2:] for fields in caps if fields[0] == 'level'}
grown = [fields[1:] for fields in caps if fields[0] == 'net']
for level in instances + ['dcss']:
    if level not in level_caps:
        unknown.append(f'caps.tsv: no capacitance of {level}')
if not grown:
    unknown.append('caps.tsv: no nets')

geometry = rows_of(os.path.join(arguments.dir, 'context', 'geometry.tsv'), {'top': 5, 'band': 12})
bands = defaultdict(list)
top_wire = {}
for fields in geometry:
    if fields[0] == 'band':
        bands[fields[1]].append(fields[2:])
    else:
        top_wire = {fields[1]: fields[2], fields[3]: fields[4]}
for instance in instances:
    if not bands[instance]:
        unknown.append(f'geometry.tsv: no bands over {instance}')
if not top_wire:
    unknown.append('geometry.tsv: no total of the top')
boxes = rows_of(os.path.join(arguments.dir, 'context', 'boxes.tsv'), {'boxes': 6})

# ==========================================================================
# Report
# ==========================================================================
lines = []


def add(*texts):
    lines.extend(texts)


def shown(value, digits=3):
    return '--' if value is None else f'{value:+.{digits}f}'


def pair(kind, mode, corner):
    return sessions.get(f'{kind}-{mode}-{corner}')


add('In-context timing of dcss with its four slots', '')

add('1 Capacitance added by the other level (pF, nominal extraction; slow x1.12, fast x0.88)', '')
add(f'  {"level":<8} {"nets":>6} {"alone":>10} {"with":>10} {"added":>9} {"added %":>8}')
for level in instances + ['dcss']:
    if level in level_caps:
        nets, before, after, change = level_caps[level]
        percent = 100 * float(change) / float(before)
        add(f'  {level:<8} {nets:>6} {before:>10} {after:>10} {change:>9} {percent:>7.2f}%')
add('')

add('2 Slack by level (ns): endpoints in each slot instance, and the top\'s own', '')
add(f'  {"mode":<6} {"corner":<6} {"check":<6} {"level":<8} {"WNS alone":>10} {"WNS with":>10} {"change":>8}'
    f' {"TNS alone":>10} {"TNS with":>10} {"endpoints":>9}')
for mode in modes:
    for corner in corners:
        for check in CHECKS:
            for level in levels:
                figures = []
                for kind in SETS:
                    session = pair(kind, mode, corner)
                    slacks = [slack for endpoint, (slack, start) in session['endpoints'][check].items()
                              if level_of(endpoint) == level]
                    figures.append((min(slacks), sum(min(0.0, slack) for slack in slacks), len(slacks))
                                   if slacks else (None, None, 0))
                (worst_alone, total_alone, count), (worst_with, total_with, _) = figures
                change = None if None in (worst_alone, worst_with) else worst_with - worst_alone
                add(f'  {mode:<6} {corner:<6} {check:<6} {level:<8} {shown(worst_alone):>10} {shown(worst_with):>10}'
                    f' {shown(change):>8} {shown(total_alone):>10} {shown(total_with):>10} {count:>9}')
add('')

add('3 Slack of the whole design (ns) and the worst path with context', '')
add(f'  {"mode":<6} {"corner":<6} {"check":<6} {"WNS alone":>10} {"WNS with":>10} {"TNS alone":>10} {"TNS with":>10}  verdict')
for mode in modes:
    for corner in corners:
        for check in CHECKS:
            cells = []
            verdicts = []
            for kind in SETS:
                figures = pair(kind, mode, corner)['slack'].get(check)
                cells.append(figures[:2] if figures else ['--', '--'])
                verdicts.append(figures[2] if figures else 'NO DATA')
            verdict = 'NO DATA' if 'NO DATA' in verdicts else 'MISSED' if 'MISSED' in verdicts else 'met'
            add(f'  {mode:<6} {corner:<6} {check:<6} {cells[0][0]:>10} {cells[1][0]:>10} {cells[0][1]:>10}'
                f' {cells[1][1]:>10}  {verdict}')
            figures = pair('with', mode, corner)['slack'].get(check)
            if figures:
                add(f'  {"":<20} {figures[3]}')
add('')

add(f'4 Endpoints whose slack moved most ({MOVED} of each check; largest change over modes and corners)', '')
add(f'  {"check":<6} {"mode":<6} {"corner":<6} {"alone":>8} {"with":>8} {"change":>8}  endpoint <- startpoint (with context)')
for check in CHECKS:
    moved = {}
    for mode in modes:
        for corner in corners:
            before = pair('alone', mode, corner)['endpoints'][check]
            after = pair('with', mode, corner)['endpoints'][check]
            for endpoint, (slack, start) in after.items():
                if endpoint not in before:
                    continue
                change = slack - before[endpoint][0]
                if endpoint not in moved or abs(change) > abs(moved[endpoint][0]):
                    moved[endpoint] = (change, mode, corner, before[endpoint][0], slack, start)
    for endpoint, (change, mode, corner, old, new, start) in sorted(moved.items(), key=lambda item: -abs(item[1][0]))[:MOVED]:
        add(f'  {check:<6} {mode:<6} {corner:<6} {old:>+8.3f} {new:>+8.3f} {change:>+8.3f}  {endpoint} <- {start}')
add('')

add('5 Nets whose capacitance grew most (pF, nominal extraction): the 20 of the whole design, then',
    f'  the {SLOT_NETS} of each slot instance', '')
add(f'  {"level":<8} {"alone":>9} {"with":>9} {"added":>9}  net')
biggest = sorted(grown, key=lambda fields: -float(fields[4]))[:GROWN]
for instance in instances:
    biggest += [fields for fields in grown if fields[0] == instance][:SLOT_NETS]
for level, name, before, after, change in biggest:
    add(f'  {level:<8} {before:>9} {after:>9} {change:>9}  {name}')
add('')

add('6 Clock arrivals over every register and SRAM clock pin (ns): insertion is the latest, skew is',
    '  latest - earliest; core_clk also by level', '')
add(f'  {"mode":<6} {"corner":<6} {"clock":<10} {"level":<8} {"insertion alone":>15} {"with":>7} {"skew alone":>11}'
    f' {"with":>7}  verdict')
for mode in modes:
    for corner in corners:
        for clock in clocks[mode]:
            for level in (['all'] + levels if clock == 'core_clk' else ['all']):
                cells = []
                verdicts = []
                for kind in SETS:
                    figures = pair(kind, mode, corner)['clock'].get((clock, level))
                    cells.append((figures[3], figures[4]) if figures else ('--', '--'))
                    verdicts.append(figures[5] if figures else 'NO DATA')
                verdict = 'NO DATA' if 'NO DATA' in verdicts else 'MISSED' if 'MISSED' in verdicts else \
                          'met' if 'met' in verdicts else '-'
                add(f'  {mode:<6} {corner:<6} {clock:<10} {level:<8} {cells[0][0]:>15} {cells[1][0]:>7}'
                    f' {cells[0][1]:>11} {cells[1][1]:>7}  {verdict}')
add('')

add('7 Gray pointer buses (ns): launch clock pin to synchronizer D, worst bit, and the spread', '')
add(f'  {"mode":<6} {"corner":<6} {"lane":<5} {"delay alone":>11} {"with":>7} {"spread alone":>12} {"with":>7}  verdict')
for mode in modes:
    for corner in corners:
        for lane in '0123':
            cells = []
            verdicts = []
            for kind in SETS:
                figures = pair(kind, mode, corner)['gray'].get(lane)
                cells.append((figures[1], figures[2]) if figures else ('--', '--'))
                verdicts.append(figures[3] if figures else 'NO DATA')
            verdict = 'NO DATA' if 'NO DATA' in verdicts else 'MISSED' if 'MISSED' in verdicts else 'met'
            add(f'  {mode:<6} {corner:<6} {lane:<5} {cells[0][0]:>11} {cells[1][0]:>7} {cells[0][1]:>12}'
                f' {cells[1][1]:>7}  {verdict}')
add('')

add('8 The top\'s Metal5 and TopMetal1 signal wires over each slot, by band from the slot edge that',
    '  faces the spine: wire length (um) and its share summed from the spine, the slot\'s Metal4',
    '  under the wires (um2) and the Metal4 segments crossed, then the band\'s Metal4 area (um2)',
    '  and the slot nets under any of the wires', '')
if top_wire:
    add('  The top holds ' + ' and '.join(f'{float(length) / 1000:.1f} mm of {layer}' for layer, length in top_wire.items())
        + ' signal wire in all.', '')
add(f'  {"":<8} {"":<10} {"Metal5":-^33} {"TopMetal1":-^32}')
add(f'  {"slot":<8} {"band (um)":<10} {"length":>8} {"summed":>7} {"Metal4":>8} {"cross":>7}'
    f' {"length":>8} {"summed":>7} {"Metal4":>8} {"cross":>6} {"band M4":>8} {"nets":>5}')
for instance in instances:
    values = [[float(value) for value in fields[2:]] for fields in bands[instance]]
    sums = [sum(column) for column in zip(*values)] if values else [0.0] * 8
    running = [0.0, 0.0]
    for (low, high, *_), figures in zip(bands[instance], values):
        shares = []
        for side, column in enumerate((0, 3)):
            running[side] += figures[column]
            shares.append(100 * running[side] / sums[column] if sums[column] else 0.0)
        add(f'  {instance:<8} {low + "-" + high:<10} {figures[0]:>8.0f} {shares[0]:>6.0f}% {figures[1]:>8.0f}'
            f' {figures[2]:>7.0f} {figures[3]:>8.0f} {shares[1]:>6.0f}% {figures[4]:>8.0f} {figures[5]:>6.0f}'
            f' {figures[6]:>8.0f} {figures[7]:>5.0f}')
    add(f'  {instance:<8} {"all":<10} {sums[0]:>8.0f} {"":>7} {sums[1]:>8.0f} {sums[2]:>7.0f} {sums[3]:>8.0f}'
        f' {"":>7} {sums[4]:>8.0f} {sums[5]:>6.0f} {sums[6]:>8.0f}')
add('')

add('9 Foreign boxes added to each database, and those left out where they touch a wire or pin', '')
add(f'  {"database":<9} {"layer":<10} {"added":>8} {"left out":>9} {"um2 left out":>13}')
for fields in boxes:
    add(f'  {fields[1]:<9} {fields[2]:<10} {fields[3]:>8} {fields[4]:>9} {fields[5]:>13}')
add('')

add('10 Limits', '')
limits = next((session['limit'] for session in sessions.values() if session['limit']), [])
for name, first, second in limits:
    if name == 'slack':
        add(f'  setup and hold WNS >= {first} ns')
    elif name == 'gray':
        add(f'  Gray pointer delay <= {first} ns, spread <= {second} ns')
    else:
        add(f'  {name} insertion <= {first} ns, skew <= {second} ns')
add('')

add('11 Inputs', '')
inputs = sorted({(kind, label, text) for name, session in sessions.items()
                 for kind in [name.split('-')[0]] for label, text in session['input']})
for kind, label, text in inputs:
    add(f'  {kind:<6} {label:<17} {text}')
add('')

if unknown:
    add(f'FAIL: {len(unknown)} items missing, {len(missed)} limits missed')
elif missed:
    add(f'FAIL: {len(missed)} limits missed')
else:
    add(f'PASS: every limit met in {len(sessions)} sessions')
for problem in unknown[:40] + missed:
    add(f'  {problem}')

table = '\n'.join(lines)
print(table)
with open(arguments.report, 'w') as report:
    report.write(table + '\n')
sys.exit(2 if unknown else 1 if missed else 0)
