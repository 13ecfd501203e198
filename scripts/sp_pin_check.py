#!/usr/bin/env python3
# ==========================================================================
# sp_pin_check.py: pin sides, layers and order on a new outline
# ==========================================================================
"""Usage: sp_pin_check.py compare [--old-name NAME] [--new-name NAME] --level LEVEL OLD.lef NEW.lef [--level ...]
       sp_pin_check.py swap LEF OUT.lef PIN PIN

compare holds each level's abstract NEW to OLD where the outline may have
changed: every pin must keep its name, direction, use and layers, a signal
pin its die edge, and the signal pins of each edge their order along it.
Positions are not compared. A supply pin is compared by its layers alone,
since its straps follow the outline. A table of the outline and of each
edge's pins (count and span) follows, for the integration notes. Exits 0
when nothing changed, 1 on a changed pin, 2 when a file cannot be read.

swap writes a copy of LEF in which two pins trade their shapes.
"""

import argparse
import difflib
import sys
import traceback

from pin_check import Unreadable, natural, read_lef, um

EDGES = ['north', 'east', 'south', 'west']
SUPPLY = {'POWER', 'GROUND'}
SHOWN = 6


# ==========================================================================
# Pins by edge
# ==========================================================================

def edge_of(shapes, size):
    """The die edges that a pin's rectangles touch, in a fixed order."""
    width, height = size
    touched = set()
    for _, (x0, y0, x1, y1) in shapes:
        if y1 == height:
            touched.add('north')
        if x1 == width:
            touched.add('east')
        if y0 == 0:
            touched.add('south')
        if x0 == 0:
            touched.add('west')
    return '+'.join(edge for edge in EDGES if edge in touched) or 'none'


def along(shapes, edge):
    """Centre of a pin along its edge, in nm doubled to stay whole."""
    xs = [x0 + x1 for _, (x0, _, x1, _) in shapes]
    ys = [y0 + y1 for _, (_, y0, _, y1) in shapes]
    values = xs if edge in ('north', 'south') else ys
    return min(values)


def describe(macro):
    """Each pin's edge, layers and place along the edge; each edge's pins in order."""
    width, height = macro['size']
    origin = macro['origin']
    pins = {}
    edges = {edge: [] for edge in EDGES}
    for name, pin in macro['pins'].items():
        shapes = [(layer, (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]))
                  for layer, (x0, y0, x1, y1) in pin['shapes'].elements()]
        layers = sorted({layer for layer, _ in shapes})
        supply = pin['use'] in SUPPLY
        edge = 'straps' if supply else edge_of(shapes, (width, height))
        pins[name] = {'edge': edge, 'layers': layers, 'direction': pin['direction'], 'use': pin['use'],
                      'shapes': len(shapes)}
        if edge in edges:
            edges[edge].append((along(shapes, edge), natural(name), name))
    for edge in EDGES:
        edges[edge] = [(place, name) for place, _, name in sorted(edges[edge])]
    return pins, edges


# ==========================================================================
# Comparison
# ==========================================================================

def out_of_order(old_names, new_names):
    """Pins of one edge, present in both lists, that left their order."""
    common = set(old_names) & set(new_names)
    before = [name for name in old_names if name in common]
    after = [name for name in new_names if name in common]
    matcher = difflib.SequenceMatcher(a=before, b=after, autojunk=False)
    kept = set()
    for block in matcher.get_matching_blocks():
        kept.update(before[block.a:block.a + block.size])
    return sorted(common - kept, key=natural)


def listed(names):
    more = f', and {len(names) - SHOWN} more' if len(names) > SHOWN else ''
    return ', '.join(names[:SHOWN]) + more


def compare_level(level, old, new):
    """Lines of one level and its count of failures."""
    old_pins, old_edges = describe(old)
    new_pins, new_edges = describe(new)
    lines = []
    failures = 0

    def fail(text):
        nonlocal failures
        lines.append(f'FAIL  {level} {text}')
        failures += 1

    # Names
    for name in sorted(set(old_pins) - set(new_pins), key=natural):
        fail(f'{name}: gone from the new abstract')
    for name in sorted(set(new_pins) - set(old_pins), key=natural):
        fail(f'{name}: new, not in the old abstract')

    # Each pin
    common = sorted(set(old_pins) & set(new_pins), key=natural)
    for name in common:
        before, after = old_pins[name], new_pins[name]
        for item in ('direction', 'use', 'edge'):
            if before[item] != after[item]:
                fail(f'{name}: {item} {before[item]} -> {after[item]}')
        if before['layers'] != after['layers']:
            fail(f'{name}: layer {" ".join(before["layers"])} -> {" ".join(after["layers"])}')
        if before['edge'] == 'none' and before['use'] not in SUPPLY:
            lines.append(f'info  {level} {name}: a signal pin off every edge in both abstracts')

    # Order along each edge
    for edge in EDGES:
        moved = out_of_order([name for _, name in old_edges[edge]], [name for _, name in new_edges[edge]])
        if moved:
            noun = 'pin out of its order' if len(moved) == 1 else 'pins out of their order'
            fail(f'{edge} edge: {len(moved)} {noun}: {listed(moved)}')

    # Supply straps
    for name in common:
        if old_pins[name]['use'] in SUPPLY and old_pins[name]['shapes'] != new_pins[name]['shapes']:
            lines.append(f'info  {level} {name}: {old_pins[name]["shapes"]} -> {new_pins[name]["shapes"]} '
                         'strap shapes, with the outline')

    compared = sum(1 for name in common if old_pins[name]['use'] not in SUPPLY)
    summary = (f'{level}: {len(set(old_pins) | set(new_pins))} pins, {compared} signal pins compared by edge, '
               f'layer and order, {failures} failures')
    return [summary] + lines, failures, (old_pins, old_edges, new_pins, new_edges)


# ==========================================================================
# Table for the integration notes
# ==========================================================================

def span(entries):
    if not entries:
        return '-'
    return f'{um(entries[0][0] / 2)} .. {um(entries[-1][0] / 2)}'


def size(macro):
    width, height = macro['size']
    return f'{um(width)} x {um(height)}'


def table(rows, names):
    header = ['Level', 'Item', names[0].capitalize(), names[1].capitalize(), f'Span um, {names[0]}',
              f'Span um, {names[1]}']
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)

    def line(row):
        return '  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def level_rows(level, old, new, described):
    old_pins, old_edges, new_pins, new_edges = described
    rows = [[level, 'outline um', size(old), size(new), '-', '-']]
    for edge in EDGES:
        if old_edges[edge] or new_edges[edge]:
            rows.append([level, f'{edge} pins', len(old_edges[edge]), len(new_edges[edge]), span(old_edges[edge]),
                         span(new_edges[edge])])
    for name in sorted(set(old_pins) & set(new_pins), key=natural):
        if old_pins[name]['use'] in SUPPLY:
            rows.append([level, f'{name} straps', old_pins[name]['shapes'], new_pins[name]['shapes'], '-', '-'])
    return rows


def compare(args):
    levels = [level for level, _, _ in args.level]
    if len(set(levels)) != len(levels):
        print(f'FAIL  a level is given twice: {" ".join(levels)}')
        print('pin order check: FAIL, cannot run')
        return 2

    unreadable = 0
    failures = 0
    rows = []
    for level, old_path, new_path in args.level:
        try:
            old = read_lef(old_path, level)
            new = read_lef(new_path, level)
        except Unreadable as error:
            print(f'FAIL  {level}: {error}')
            unreadable += 1
            continue
        lines, count, described = compare_level(level, old, new)
        print('\n'.join(lines))
        failures += count
        rows += level_rows(level, old, new, described)

    if rows:
        print()
        print(f'Outline and pin places, {args.old_name} against {args.new_name}')
        print()
        print('\n'.join(table(rows, [args.old_name, args.new_name])))
        print()
    if unreadable:
        print(f'pin order check: FAIL, {unreadable} of {len(levels)} levels cannot be compared')
        return 2
    if failures:
        print(f'pin order check: FAIL, {failures} failure' + ('s' if failures > 1 else ''))
        return 1
    print('pin order check: PASS')
    return 0


# ==========================================================================
# Swapped copy
# ==========================================================================

def swap(args):
    try:
        with open(args.lef) as lef:
            text = lef.readlines()
    except OSError as error:
        raise Unreadable(f'cannot read {args.lef} ({error.strerror})')

    def ports(name):
        """Line span of each PORT block of a pin."""
        spans = []
        inside = False
        start = None
        for index, line in enumerate(text):
            words = line.split()
            if words[:2] == ['PIN', name]:
                inside = True
            elif words[:2] == ['END', name]:
                inside = False
            elif inside and words[:1] == ['PORT']:
                start = index
            elif inside and start is not None and words == ['END']:
                spans.append((start, index + 1))
                start = None
        if len(spans) != 1:
            raise Unreadable(f'{args.lef}: pin {name} has {len(spans)} ports, one expected')
        return spans[0]

    first, second = ports(args.first), ports(args.second)
    if first > second:
        first, second = second, first
    block_first = text[first[0]:first[1]]
    block_second = text[second[0]:second[1]]
    text[second[0]:second[1]] = block_first
    text[first[0]:first[1]] = block_second

    with open(args.out, 'w') as out:
        out.writelines(text)
    print(f'sp_pin_check.py: {args.first} and {args.second} trade shapes in {args.out}')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Pin sides, layers and order on a new outline')
    commands = parser.add_subparsers(dest='command', required=True)
    comparing = commands.add_parser('compare')
    comparing.add_argument('--old-name', default='release 3.0')
    comparing.add_argument('--new-name', default='release 4.0')
    comparing.add_argument('--level', nargs=3, action='append', required=True, metavar=('LEVEL', 'OLD', 'NEW'))
    swapping = commands.add_parser('swap')
    swapping.add_argument('lef')
    swapping.add_argument('out')
    swapping.add_argument('first')
    swapping.add_argument('second')
    args = parser.parse_args()
    try:
        return {'compare': compare, 'swap': swap}[args.command](args)
    except Unreadable as error:
        print(f'sp_pin_check.py: {error}', file=sys.stderr)
        return 2
    except Exception:
        # A crash must not read as a changed pin, which exits 1.
        traceback.print_exc()
        print('pin order check: FAIL, crashed', file=sys.stderr)
        return 2


if __name__ == '__main__':
    sys.exit(main())
