#!/usr/bin/env python3
# ==========================================================================
# spares_r21.py: spare cells of release 2.1 against its edit list
# ==========================================================================

import argparse
import csv
import os
import sys

import numpy as np

import spares
from spares import Unreadable

COLUMNS = ['kind', 'instance', 'cell', 'pin', 'from_net', 'to_net', 'x_um', 'y_um', 'function']
ROW_KINDS = ('spare', 'pin', 'net', 'tie')
PLACE_TOLERANCE = 0.001


# --------------------------------------------------------------------------
# Edit list
# --------------------------------------------------------------------------
def bare(net):
    """Net name without the DEF escapes, as an edit list may write it. An
    open pin is written "-" or "open", as in the spare lists."""
    return None if net in (None, '-', 'open') else net.replace('\\', '')


def read_edits(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f'{path}: {error.strerror}')

    rows, header, seen = [], None, {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if header is None:
            if line.startswith('#'):
                continue
            header = [field.strip() for field in line.split('\t')]
            if header != COLUMNS:
                raise Unreadable(f'{path}:{number}: header {header}, wanted {COLUMNS}')
            continue
        fields = [field.strip() for field in line.split('\t')]
        if len(fields) != len(COLUMNS):
            raise Unreadable(f'{path}:{number}: {len(fields)} fields, wanted {len(COLUMNS)}')
        row = dict(zip(COLUMNS, fields))
        row['line'] = number
        problem = row_problem(row)
        if problem:
            raise Unreadable(f'{path}:{number}: {problem}')
        subject = edit_subject(row)
        if subject in seen:
            raise Unreadable(f'{path}:{number}: {" ".join(subject)} is named on line {seen[subject]} too')
        seen[subject] = number
        rows.append(row)
    if header is None:
        raise Unreadable(f'{path}: no header line')
    if not rows:
        raise Unreadable(f'{path}: no edit')
    return rows


def row_problem(row):
    kind = row['kind']
    if kind not in ROW_KINDS:
        return f'kind {kind}, wanted one of {" ".join(ROW_KINDS)}'
    if any(not value for value in row.values()):
        return 'empty field, "-" stands for none'
    if kind in ('spare', 'tie'):
        if row['instance'] == '-' or row['cell'] == '-':
            return f'a {kind} row needs its instance and cell'
        try:
            row['x'], row['y'] = float(row['x_um']), float(row['y_um'])
        except ValueError:
            return f'place {row["x_um"]} {row["y_um"]} is not a number pair'
        if kind == 'spare' and row['function'] == '-':
            return 'a spare row needs the function of the spare'
    elif kind == 'pin':
        if row['instance'] == '-' or row['pin'] == '-':
            return 'a pin row needs its instance and pin'
        if row['from_net'] == row['to_net']:
            return f'pin {row["instance"]}/{row["pin"]} stays on {row["from_net"]}'
    elif kind == 'net':
        if (row['instance'], row['cell'], row['pin']) != ('-', '-', '-'):
            return 'a net row takes "-" for instance, cell and pin'
        if row['from_net'] == '-' and row['to_net'] == '-':
            return 'a net row needs a net'
    return None


def edit_subject(row):
    if row['kind'] == 'pin':
        return ('pin', row['instance'], row['pin'])
    if row['kind'] == 'net':
        return ('net', bare(row['to_net'] if row['to_net'] != '-' else row['from_net']))
    return ('cell', row['instance'])


# --------------------------------------------------------------------------
# Reference layout
# --------------------------------------------------------------------------
def read_reference(path):
    design, _, _, components, nets = spares.read_def(path)
    pin_net = {}
    for net, record in nets.items():
        for inst, pin in record['pins']:
            pin_net[(inst, pin)] = net
    return design, components, nets, pin_net


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------
def check(args):
    if args.list and os.path.exists(args.list):
        os.remove(args.list)
    edits = read_edits(args.edits)
    layout = spares.Layout(args.def_file, args.lef)
    _, reference, reference_nets, reference_pin_net = read_reference(args.reference)
    failed = False

    def rule(ok, text):
        nonlocal failed
        print(('pass  ' if ok else 'FAIL  ') + text)
        failed |= not ok

    unused, ties, used, logic, skipped_clock = spares.classify(layout)
    if not logic:
        raise Unreadable(f'{args.def_file}: no logic cell')
    kind_of = {name: spares.spare_kind(name, layout.components[name]['master']) for name in used}
    spare_rows = {row['instance']: row for row in edits if row['kind'] == 'spare'}
    tie_rows = {row['instance']: row for row in edits if row['kind'] == 'tie'}

    count = sum(len(names) for names in unused.values())
    clusters = {spares.cluster_of(name) for names in unused.values() for name in names}
    print(f'info  {layout.design}: {len(logic)} logic cells ({skipped_clock} clock tree cells left out), '
          f'{count} unused spares in {len(clusters)} clusters, {len(ties)} tie cells, {len(used)} spares in use, '
          f'{len(edits)} edits in {args.edits}')
    for kind in spares.GATES + ('flop',):
        masters = sorted({layout.components[name]['master'] for name in unused.get(kind, [])})
        in_use = sum(1 for name in used if kind_of[name] == kind)
        print(f'info  {kind:6s} {len(unused.get(kind, [])):5d} unused {in_use:3d} in use  {" ".join(masters)}')
    for name in sorted(used):
        function = spare_rows[name]['function'] if name in spare_rows else 'not in the edit list'
        print(f'info  in use: {name} ({layout.components[name]["master"]}): {function}')

    # Base layers
    moved = [name for name, component in layout.components.items()
             if name in reference and (component['master'], component['x'], component['y'], component['orient'])
             != tuple(reference[name][key] for key in ('master', 'x', 'y', 'orient'))]
    added = sorted(set(layout.components) - set(reference))
    removed = sorted(set(reference) - set(layout.components))
    rule(not moved and not added and not removed,
         f'base layers: {len(layout.components)} cells against {len(reference)} in the reference, '
         f'{len(moved)} changed or moved, {len(added)} added, {len(removed)} removed '
         f'{" ".join((moved + added + removed)[:5])}')

    # Spares in use against the spare rows
    unnamed = sorted(set(used) - set(spare_rows))
    rule(not unnamed, f'every spare in use is named by a spare row {" ".join(unnamed[:5])}')
    problems = []
    for name, row in sorted(spare_rows.items()):
        component = layout.components.get(name)
        if component is None or not name.startswith(spares.PREFIX):
            problems.append(f'{name} (line {row["line"]}) is no spare of the layout')
            continue
        if name in ties:
            problems.append(f'{name} (line {row["line"]}) is a tie cell')
            continue
        if name not in used:
            problems.append(f'{name} (line {row["line"]}) drives no load')
        problems += place_problems(row, layout)
    rule(not problems, f'every spare row names a spare in use, as placed {"; ".join(problems[:5])}')

    # Connections against the pin and net rows
    problems = connection_problems(edits, layout, reference_nets, reference_pin_net)
    rule(not problems, f'every changed pin and net is named by a row that the layouts agree with '
                       f'{"; ".join(problems[:5])}')
    if len(problems) > 5:
        print(f'info  {len(problems) - 5} more connection problems')

    rule(count >= args.min, f'{count} unused spare gates and flops, wanted at least {args.min}')

    # Distances
    points = np.array([layout.centre(name) for name in logic])
    for kind in spares.GATES + ('flop',):
        limit = args.flop_limit if kind == 'flop' else args.gate_limit
        counted_back = sorted(name for name in used if kind_of[name] == kind and name in spare_rows)
        nearest, _ = closest(points, [layout.centre(name) for name in unused.get(kind, [])])
        missed = np.flatnonzero(nearest > limit)
        if not len(missed):
            worst = int(nearest.argmax())
            x, y = points[worst]
            rule(True, f'{kind}: largest distance {nearest[worst]:.1f} um, from {logic[worst]} at {x:.1f} {y:.1f}, '
                       f'wanted {limit:g} at most')
            continue

        reach, which = closest(points[missed], [layout.centre(name) for name in counted_back])
        explained = reach <= limit
        for index in sorted(set(which[explained])):
            cells = missed[explained & (which == index)]
            worst = cells[int(nearest[cells].argmax())]
            x, y = points[worst]
            spare = counted_back[index]
            print(f'gap   {kind}: {cell_count(cells)} beyond {limit:g} um of an unused {kind}, largest '
                  f'distance {nearest[worst]:.1f} um, from {logic[worst]} at {x:.1f} {y:.1f}, explained by '
                  f'{spare} at {layout.centre(spare)[0]:.3f} {layout.centre(spare)[1]:.3f}, '
                  f'{reach[explained & (which == index)].max():.1f} um at most from them '
                  f'({spare_rows[spare]["function"]})')
        met = np.setdiff1d(np.arange(len(points)), missed)
        largest = f'largest distance {nearest[met].max():.1f} um elsewhere' if len(met) else 'no other cell'
        if explained.all():
            rule(True, f'{kind}: every logic cell beyond {limit:g} um of an unused {kind} lies in a gap of a spare '
                       f'in use, {largest}')
        else:
            cells = missed[~explained]
            worst = cells[int(nearest[cells].argmax())]
            x, y = points[worst]
            rule(False, f'{kind}: {cell_count(cells)} beyond {limit:g} um of an unused {kind}, a gap not '
                        f'explained by the edit list, largest distance {nearest[worst]:.1f} um, from {logic[worst]} '
                        f'at {x:.1f} {y:.1f}')

    # Ties
    outputs = {name: layout.masters[ties[name]['master']]['outputs'] for name in ties}
    fanouts = {}
    for name in ties:
        nets = [layout.pin_net[(name, pin)] for pin in outputs[name] if (name, pin) in layout.pin_net]
        fanouts[name] = sum(len(layout.nets[net]['pins']) - 1 for net in nets)
    largest = max(fanouts.values(), default=0)
    over = [name for name, fanout in fanouts.items() if fanout > args.tie_fanout]
    rule(not over, f'{len(ties)} tie cells drive {largest} inputs at most, wanted {args.tie_fanout} at most '
                   f'{" ".join(over[:5])}')

    problems, freed = [], []
    for name in sorted(name for name, fanout in fanouts.items() if fanout == 0):
        if name not in tie_rows:
            problems.append(f'{name} drives no input and no tie row names it')
            continue
        former = [(inst, pin) for out in outputs[name]
                  for inst, pin in reference_nets.get(reference_pin_net.get((name, out)), {'pins': []})['pins']
                  if inst != name]
        strays = [f'{inst}/{pin}' for inst, pin in former if inst not in used]
        if not former:
            problems.append(f'{name} drove no input in the reference either')
        elif strays:
            problems.append(f'{name} drove {" ".join(strays[:3])}, which no spare in use holds')
        else:
            freed.append(f'{name} ({len(former)} inputs)')
    for name, row in sorted(tie_rows.items()):
        if name not in ties:
            problems.append(f'{name} (line {row["line"]}) is no spare tie cell')
        elif fanouts[name]:
            problems.append(f'{name} (line {row["line"]}) still drives {fanouts[name]} inputs')
        else:
            problems += place_problems(row, layout)
    rule(not problems, f'every spare tie cell drives an input, or is named by a tie row with every former '
                       f'input on a spare in use {"; ".join(problems[:5])}')
    for text in freed:
        print(f'info  without load: {text}')

    # Inputs and clocks
    tie_nets = {layout.pin_net[(name, pin)] for name in ties for pin in outputs[name] if (name, pin) in layout.pin_net}
    open_inputs, clockless = [], []
    for kind, names in unused.items():
        for name in names:
            for pin in layout.masters[layout.components[name]['master']]['inputs']:
                net = layout.pin_net.get((name, pin))
                if kind == 'flop' and pin == spares.FLOP_CLOCK:
                    continue
                if net not in tie_nets:
                    open_inputs.append(f'{name}/{pin}')
    flops = unused.get('flop', []) + [name for name in used if kind_of[name] == 'flop']
    for name in flops:
        net = layout.pin_net.get((name, spares.FLOP_CLOCK))
        if net is None or net in tie_nets or len(layout.nets[net]['pins']) < 2:
            clockless.append(name)
    rule(not open_inputs, f'every unused spare input but the flops\' clocks is tied {" ".join(open_inputs[:5])}')
    rule(not clockless, f'every spare flop, used or not, is on a clock net {" ".join(clockless[:5])}')

    spares.print_area(layout, unused, ties, used)

    if args.list:
        write_list(args, layout, unused, ties, used, spare_rows)
    return 1 if failed else 0


def cell_count(cells):
    return '1 logic cell' if len(cells) == 1 else f'{len(cells)} logic cells'


def closest(points, targets):
    """Distance from each point to the nearest target, and its index."""
    if not len(targets):
        return np.full(len(points), np.inf), np.full(len(points), -1)
    targets = np.array(targets)
    nearest = np.full(len(points), np.inf)
    which = np.full(len(points), -1)
    for start in range(0, len(targets), 64):
        distance = np.abs(points[:, None, :] - targets[None, start:start + 64, :]).sum(axis=2)
        block = distance.argmin(axis=1)
        better = distance[np.arange(len(points)), block] < nearest
        nearest[better] = distance[np.arange(len(points)), block][better]
        which[better] = block[better] + start
    return nearest, which


def place_problems(row, layout):
    """A row's cell and place, the centre of the cell as the distances take it."""
    name = row['instance']
    master = layout.components[name]['master']
    if row['cell'] != master:
        return [f'{name} is a {master}, the row says {row["cell"]}']
    x, y = layout.centre(name)
    if abs(row['x'] - x) > PLACE_TOLERANCE or abs(row['y'] - y) > PLACE_TOLERANCE:
        return [f'{name} has its centre at {x:.3f} {y:.3f}, the row says {row["x_um"]} {row["y_um"]}']
    return []


def connection_problems(edits, layout, reference_nets, reference_pin_net):
    problems = []

    # Pin rows
    named = set()
    for row in edits:
        if row['kind'] != 'pin':
            continue
        inst, pin = row['instance'], row['pin']
        named.add((inst, pin))
        component = layout.components.get(inst)
        if component is None:
            problems.append(f'{inst} (line {row["line"]}) is not in the layout')
            continue
        master = layout.masters[component['master']]
        if pin not in master['inputs'] + master['outputs']:
            problems.append(f'{component["master"]} has no signal pin {pin} (line {row["line"]})')
            continue
        if row['cell'] not in ('-', component['master']):
            problems.append(f'{inst} is a {component["master"]}, the row says {row["cell"]}')
        before = bare(reference_pin_net.get((inst, pin)))
        after = bare(layout.pin_net.get((inst, pin)))
        if (before, after) != (bare(row['from_net']), bare(row['to_net'])):
            problems.append(f'{inst}/{pin} is on {before or "-"} in the reference and on {after or "-"} here, '
                            f'the row says {row["from_net"]} to {row["to_net"]}')

    changed = sorted(key for key in set(reference_pin_net) | set(layout.pin_net)
                     if reference_pin_net.get(key) != layout.pin_net.get(key) and key not in named)
    problems += [f'{inst}/{pin} moved from {bare(reference_pin_net.get((inst, pin))) or "-"} to '
                 f'{bare(layout.pin_net.get((inst, pin))) or "-"} without a pin row' for inst, pin in changed]

    # Net rows
    known = {bare(net) for net in reference_nets} | {bare(net) for net in layout.nets}
    named = set()
    for row in edits:
        if row['kind'] != 'net':
            continue
        for net in (row['from_net'], row['to_net']):
            if net != '-':
                named.add(bare(net))
                if bare(net) not in known:
                    problems.append(f'net {net} (line {row["line"]}) is in neither layout')
    created = {bare(net) for net in layout.nets} - {bare(net) for net in reference_nets}
    deleted = {bare(net) for net in reference_nets} - {bare(net) for net in layout.nets}
    problems += [f'net {net} is new and no net row names it' for net in sorted(created - named)]
    problems += [f'net {net} is gone and no net row names it' for net in sorted(deleted - named)]
    return problems


def write_list(args, layout, unused, ties, used, spare_rows):
    entries = [(name, kind) for kind, names in unused.items() for name in names]
    entries += [(name, 'used') for name in used] + [(name, 'tie') for name in ties]
    with open(args.list, 'w', newline='') as out:
        out.write(f'# spares_r21.py: spare cells of {layout.design}, generated from {args.def_file} '
                  f'and {args.edits}\n')
        table = csv.writer(out, lineterminator='\n')
        table.writerow(['instance', 'cell', 'kind', 'x_um', 'y_um', 'orient', 'inputs', 'function'])
        for name, kind in sorted(entries):
            component = layout.components[name]
            master = layout.masters[component['master']]
            pins = master['outputs'] if kind == 'tie' else master['inputs']
            nets = ' '.join(f'{pin}={layout.pin_net.get((name, pin), "open")}' for pin in pins)
            function = spare_rows[name]['function'] if kind == 'used' and name in spare_rows else ''
            table.writerow([name, component['master'], kind, f'{component["x"]:.3f}', f'{component["y"]:.3f}',
                            component['orient'], nets, function])
    print(f'info  {len(entries)} cells listed in {args.list}')


# --------------------------------------------------------------------------
# DEF copy without one unused spare gate
# --------------------------------------------------------------------------
def drop(args):
    edits = read_edits(args.edits)
    named = {row['instance'] for row in edits}
    layout = spares.Layout(args.def_file, args.lef)
    unused, _, used, logic, _ = spares.classify(layout)
    points = np.array([layout.centre(name) for name in logic])

    # The gate whose loss leaves the farthest cell, among those the list
    # leaves alone. Spares in use are counted, so that the gap cannot be
    # explained by one of them.
    best = None
    for kind in spares.GATES:
        names = unused.get(kind, [])
        counted = [name for name in used if spares.spare_kind(name, layout.components[name]['master']) == kind]
        if len(names) < 2:
            continue
        _, which = closest(points, [layout.centre(name) for name in names + counted])
        for index in sorted(set(which)):
            if index >= len(names) or names[index] in named:
                continue
            rest = [layout.centre(name) for position, name in enumerate(names + counted) if position != index]
            hole = closest(points[which == index], rest)[0].max()
            if best is None or hole > best[0]:
                best = (hole, names[index], kind)
    if best is None:
        raise Unreadable(f'{args.def_file}: no unused spare gate that the edit list leaves alone')
    hole, name, kind = best
    spares.without(args.def_file, args.out, lambda instance: instance == name)
    print(f'spares_r21.py: {name} taken out of {args.out}, leaving a logic cell {hole:.1f} um from an unused {kind}')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Spare cells of release 2.1 against its edit list')
    commands = parser.add_subparsers(dest='command', required=True)
    checking = commands.add_parser('check')
    checking.add_argument('def_file')
    checking.add_argument('--reference', required=True)
    checking.add_argument('--edits', required=True)
    checking.add_argument('--lef', nargs='+', required=True)
    checking.add_argument('--min', type=int, default=0)
    checking.add_argument('--gate-limit', type=float, default=150.0)
    checking.add_argument('--flop-limit', type=float, default=300.0)
    checking.add_argument('--tie-fanout', type=int, default=8)
    checking.add_argument('--list')
    dropping = commands.add_parser('drop')
    dropping.add_argument('def_file')
    dropping.add_argument('out')
    dropping.add_argument('--edits', required=True)
    dropping.add_argument('--lef', nargs='+', required=True)
    args = parser.parse_args()
    try:
        return {'check': check, 'drop': drop}[args.command](args)
    except Unreadable as error:
        print(f'spares_r21.py: {error}', file=sys.stderr)
        return 2


if __name__ == '__main__':
    sys.exit(main())
