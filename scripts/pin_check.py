#!/usr/bin/env python3
# ==========================================================================
# pin_check.py: abstract pins of a grade against a release
# ==========================================================================
"""Usage: pin_check.py compare --notes NOTES.rst --level LEVEL OLD.lef NEW.lef [--level ...]
       pin_check.py move LEF OUT.lef PIN DX DY

compare checks each level's abstract NEW against OLD: the macro's size and
origin, and every pin's direction, use and rectangles by layer. A pin that
differs fails unless the table of moved pins in NOTES lists it for that
level. Exits 0 on a match, 1 on an unlisted difference, and 2 when a file
cannot be read or parsed.

move writes a copy of LEF with every rectangle of PIN shifted by DX DY um.
"""

import argparse
import re
import sys
import traceback
from collections import Counter
from fractions import Fraction

UNITS = 1000
SECTION = 'Pins moved in the 150 MHz grade'
COLUMNS = ['level', 'pin', 'reason']
SHOWN = 4


class Unreadable(Exception):
    pass


def nanometres(text, where):
    try:
        value = Fraction(text) * UNITS
    except (ValueError, ZeroDivisionError):
        raise Unreadable(f'{where}: {text} is not a number')
    if value.denominator != 1:
        raise Unreadable(f'{where}: {text} is off the 1 nm grid')
    return int(value)


def um(value):
    if value == 0:
        return '0'
    return f'{value / UNITS:.3f}'.rstrip('0').rstrip('.')


# ==========================================================================
# LEF
# ==========================================================================
# Every statement that an abstract may hold is read, and anything else stops
# the check, so that no pin shape is skipped unseen.

HEADER_STATEMENTS = {'VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE', 'MANUFACTURINGGRID',
                     'USEMINSPACING', 'CLEARANCEMEASURE'}
HEADER_BLOCKS = {'UNITS', 'PROPERTYDEFINITIONS'}
MACRO_STATEMENTS = {'CLASS', 'FOREIGN', 'ORIGIN', 'SIZE', 'SYMMETRY', 'SITE', 'PROPERTY', 'EEQ', 'LEQ',
                    'SOURCE', 'POWER', 'FIXEDMASK'}
PIN_STATEMENTS = {'DIRECTION', 'USE', 'SHAPE', 'MUSTJOIN', 'NETEXPR', 'SUPPLYSENSITIVITY',
                  'GROUNDSENSITIVITY', 'TAPERRULE', 'PROPERTY'}


def read_lef(path, level):
    """The abstract's one macro, named after its level: size, origin and pins."""
    try:
        with open(path) as lef:
            text = lef.readlines()
    except OSError as error:
        raise Unreadable(f'cannot read {path} ({error.strerror})')
    except UnicodeDecodeError:
        raise Unreadable(f'{path} is not a text file')

    if not any(line.strip() for line in text):
        raise Unreadable(f'{path} is empty')

    def words():
        for number, line in enumerate(text, 1):
            for word in line.split('#', 1)[0].replace(';', ' ; ').split():
                yield number, word

    stream = words()
    line = 0

    def take():
        nonlocal line
        try:
            line, word = next(stream)
        except StopIteration:
            raise Unreadable(f'{path} ends inside a statement after line {line}')
        return word

    def statement():
        found = []
        while (word := take()) != ';':
            found.append(word)
        return found

    def block_end(name):
        """Statements up to END NAME."""
        while (word := take()) != 'END':
            statement()
        if take() != name:
            raise Unreadable(f'{path}:{line}: END {name} expected')

    def port():
        shapes = []
        layer = None
        while (word := take()) != 'END':
            where = f'{path}:{line}'
            values = statement()
            if word == 'LAYER' and values:
                layer = values[0]
            elif word == 'RECT':
                if values[:1] == ['MASK']:
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise Unreadable(f'{where}: RECT needs a layer and four numbers')
                x0, y0, x1, y1 = (nanometres(value, where) for value in values)
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif word != 'CLASS':
                raise Unreadable(f'{where}: {word} in a port is not compared')
        return shapes

    def pin(name):
        found = {'direction': None, 'use': 'SIGNAL', 'shapes': Counter()}
        while (word := take()) != 'END':
            if word == 'PORT':
                found['shapes'].update(port())
            elif word in PIN_STATEMENTS or word.startswith('ANTENNA'):
                values = statement()
                if word in ('DIRECTION', 'USE'):
                    found[word.lower()] = ' '.join(values)
            else:
                raise Unreadable(f'{path}:{line}: {word} is not read in a pin')
        if take() != name:
            raise Unreadable(f'{path}:{line}: END {name} expected')
        if not found['shapes']:
            raise Unreadable(f'{path}:{line}: pin {name} has no rectangle')
        return found

    macro = None
    for line, word in stream:
        if word in HEADER_STATEMENTS:
            statement()
        elif word in HEADER_BLOCKS:
            block_end(word)
        elif word == 'END':
            if take() != 'LIBRARY':
                raise Unreadable(f'{path}:{line}: END LIBRARY expected')
            break
        elif word == 'MACRO' and macro is None:
            name = take()
            if name != level:
                raise Unreadable(f'{path}:{line}: macro {name}, {level} expected')
            macro = {'size': None, 'origin': (0, 0), 'pins': {}}
            while (word := take()) != 'END':
                where = f'{path}:{line}'
                if word == 'PIN':
                    pin_name = take()
                    if pin_name in macro['pins']:
                        raise Unreadable(f'{where}: pin {pin_name} is defined twice')
                    macro['pins'][pin_name] = pin(pin_name)
                elif word == 'OBS':
                    while take() != 'END':
                        statement()
                elif word in MACRO_STATEMENTS:
                    values = statement()
                    if word == 'SIZE':
                        if len(values) != 3 or values[1] != 'BY':
                            raise Unreadable(f'{where}: SIZE W BY H expected')
                        macro['size'] = (nanometres(values[0], where), nanometres(values[2], where))
                    elif word == 'ORIGIN':
                        if len(values) != 2:
                            raise Unreadable(f'{where}: ORIGIN X Y expected')
                        macro['origin'] = tuple(nanometres(value, where) for value in values)
                else:
                    raise Unreadable(f'{where}: {word} is not read in a macro')
            if take() != name:
                raise Unreadable(f'{path}:{line}: END {name} expected')
        elif word == 'MACRO':
            raise Unreadable(f'{path}:{line}: a second macro, one expected')
        else:
            raise Unreadable(f'{path}:{line}: {word} is not read in an abstract')

    if macro is None:
        raise Unreadable(f'{path} holds no macro')
    if macro['size'] is None:
        raise Unreadable(f'{path}: macro {level} has no SIZE')
    if not macro['pins']:
        raise Unreadable(f'{path}: macro {level} has no pin')
    return macro


# ==========================================================================
# Table of moved pins
# ==========================================================================
# The table is an RST simple table with the columns Level, Pin and Reason,
# the only table of its section. A row with the level "none" says that no
# pin moved and must stand alone.

UNDERLINE = re.compile(r'([=\-~^"\'`#*+.:_])\1*\s*$')
BORDER = re.compile(r'=+( +=+)+\s*$')
LEVEL = re.compile(r'[A-Za-z_][A-Za-z0-9_]*')


def literal(cell):
    match = re.fullmatch(r'``(.+)``', cell)
    return match.group(1) if match else cell


def read_notes(path, title):
    """Listed pins as {(level, pin): reason}."""
    try:
        with open(path) as notes:
            lines = notes.read().splitlines()
    except OSError as error:
        raise Unreadable(f'cannot read {path} ({error.strerror})')
    except UnicodeDecodeError:
        raise Unreadable(f'{path} is not a text file')

    # Section
    headings = [index for index in range(len(lines) - 1)
                if lines[index].strip() and not UNDERLINE.match(lines[index])
                and UNDERLINE.match(lines[index + 1])
                and len(lines[index + 1].rstrip()) >= len(lines[index].rstrip())]
    wanted = re.compile(r'(\d+(\.\d+)*\.?\s+)?' + re.escape(title), re.IGNORECASE)
    found = [index for index in headings if wanted.fullmatch(lines[index].strip())]
    if len(found) != 1:
        raise Unreadable(f'{path}: {len(found)} sections titled "{title}", one expected')
    start = found[0] + 2
    end = next((index for index in headings if index > found[0]), len(lines))

    # Borders
    borders = [index for index in range(start, end) if BORDER.match(lines[index])]
    if len(borders) != 3:
        raise Unreadable(f'{path}:{start + 1}: {len(borders)} table borders in section "{title}", '
                         'one table of three expected')
    top, rule, bottom = borders
    spans = [match.span() for match in re.finditer(r'=+', lines[top])]
    if any(lines[index].rstrip() != lines[top].rstrip() for index in (rule, bottom)):
        raise Unreadable(f'{path}:{top + 1}: the table borders differ')
    if len(spans) != len(COLUMNS):
        raise Unreadable(f'{path}:{top + 1}: {len(spans)} columns, {len(COLUMNS)} expected')

    def cells(index):
        text = lines[index].rstrip()
        for (_, gap_start), (gap_end, _) in zip([(0, 0)] + spans[:-1], spans):
            if text[gap_start:gap_end].strip():
                raise Unreadable(f'{path}:{index + 1}: text crosses a column edge')
        starts = [span[0] for span in spans] + [None]
        return [text[starts[column]:starts[column + 1]].strip() for column in range(len(spans))]

    # Header
    header = [index for index in range(top + 1, rule) if lines[index].strip()]
    if len(header) != 1 or [cell.lower() for cell in cells(header[0])] != COLUMNS:
        raise Unreadable(f'{path}:{top + 2}: header {" ".join(COLUMNS)} expected')

    # Rows
    rows = []
    for index in range(rule + 1, bottom):
        if not lines[index].strip():
            continue
        level, pin, reason = (literal(cell) for cell in cells(index))
        if not level:
            if pin or not rows:
                raise Unreadable(f'{path}:{index + 1}: a row without its level')
            rows[-1][3] = f'{rows[-1][3]} {reason}'.strip()
            continue
        rows.append([index + 1, level, pin, reason])

    placeholders = [row for row in rows if row[1].lower() == 'none']
    if placeholders:
        if len(rows) > 1 or placeholders[0][2]:
            raise Unreadable(f'{path}:{placeholders[0][0]}: the row "none" must stand alone, without a pin')
        return {}

    listed = {}
    for number, level, pin, reason in rows:
        if not LEVEL.fullmatch(level) or not pin or len(pin.split()) != 1:
            raise Unreadable(f'{path}:{number}: a level and one pin name expected')
        if not reason:
            raise Unreadable(f'{path}:{number}: {level} {pin} has no reason')
        if (level, pin) in listed:
            raise Unreadable(f'{path}:{number}: {level} {pin} is listed twice')
        listed[(level, pin)] = reason
    return listed


# ==========================================================================
# Comparison
# ==========================================================================

def rectangles(shapes):
    if not shapes:
        return 'none'
    text = [f'{layer} ' + ' '.join(um(value) for value in rect) for layer, rect in sorted(shapes.elements())]
    more = f', and {len(text) - SHOWN} more' if len(text) > SHOWN else ''
    return ', '.join(text[:SHOWN]) + more


def shifted(shapes, dx, dy):
    return Counter({(layer, (x0 + dx, y0 + dy, x1 + dx, y1 + dy)): count
                    for (layer, (x0, y0, x1, y1)), count in shapes.items()})


def change(old, new):
    """How a pin's rectangles changed: moved, layer or shape."""
    if not old:
        return 'appeared'
    if not new:
        return 'vanished'
    old_rects = sorted(rect for layer, rect in old.elements())
    new_rects = sorted(rect for layer, rect in new.elements())
    if len(old_rects) == len(new_rects):
        dx = new_rects[0][0] - old_rects[0][0]
        dy = new_rects[0][1] - old_rects[0][1]
        moved = f'moved by {um(dx)} {um(dy)} um'
        if shifted(old, dx, dy) == new:
            return moved
        if Counter(rect for layer, rect in shifted(old, dx, dy).elements()) == Counter(new_rects):
            return 'layer changed' if (dx, dy) == (0, 0) else moved + ' and layer changed'
    return 'shape changed'


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def compare_level(level, old, new, listed):
    """Lines of one level, and its count of unlisted differences."""
    lines = []
    failures = 0
    allowed = 0

    # Outline
    for item, before, after in (('size', old['size'], new['size']), ('origin', old['origin'], new['origin'])):
        if before != after:
            lines.append(f'FAIL  {level} {item}: {um(before[0])} {um(before[1])} -> '
                         f'{um(after[0])} {um(after[1])} um')
            failures += 1

    # Pins
    names = sorted(set(old['pins']) | set(new['pins']), key=natural)
    empty = {'direction': None, 'use': None, 'shapes': Counter()}
    differing = set()
    for name in names:
        before = old['pins'].get(name, empty)
        after = new['pins'].get(name, empty)
        found = []
        for item in ('direction', 'use'):
            if before[item] != after[item] and name in old['pins'] and name in new['pins']:
                found.append(f'{item} {before[item]} -> {after[item]}')
        if before['shapes'] != after['shapes']:
            how = change(before['shapes'], after['shapes'])
            found.append(f'{how}, {rectangles(before["shapes"] - after["shapes"])} -> '
                         f'{rectangles(after["shapes"] - before["shapes"])}')
        if not found:
            continue
        differing.add(name)
        reason = listed.get((level, name))
        for text in found:
            if reason is None:
                lines.append(f'FAIL  {level} {name}: {text}')
                failures += 1
            else:
                lines.append(f'allow {level} {name}: {text} ({reason})')
        if reason is not None:
            allowed += 1

    # Listed pins that kept their place
    for listed_level, name in sorted(listed, key=lambda item: natural(item[1])):
        if listed_level == level and name not in differing:
            where = 'unchanged' if name in names else 'in neither abstract'
            lines.append(f'FAIL  {level} {name}: listed as moved in the integration notes, but {where}')
            failures += 1

    verb = 'differs' if len(differing) == 1 else 'differ'
    summary = f'{level}: {len(names)} pins compared, {len(differing)} {verb}'
    if allowed:
        summary += f', {allowed} of them listed as moved'
    return [summary] + lines, failures


def compare(args):
    try:
        listed = read_notes(args.notes, args.section)
    except Unreadable as error:
        print(f'FAIL  notes: {error}')
        print('pin check: FAIL, cannot run')
        return 2

    levels = [level for level, _, _ in args.level]
    if len(set(levels)) != len(levels):
        print(f'FAIL  a level is given twice: {" ".join(levels)}')
        print('pin check: FAIL, cannot run')
        return 2
    for level in sorted({level for level, _ in listed} - set(levels)):
        print(f'info  the integration notes list pins of {level}, which is not compared')

    unreadable = 0
    failures = 0
    for level, old_path, new_path in args.level:
        try:
            old = read_lef(old_path, level)
            new = read_lef(new_path, level)
        except Unreadable as error:
            print(f'FAIL  {level}: {error}')
            unreadable += 1
            continue
        lines, count = compare_level(level, old, new, listed)
        print('\n'.join(lines))
        failures += count

    if unreadable:
        print(f'pin check: FAIL, {unreadable} of {len(levels)} levels cannot be compared')
        return 2
    if failures:
        print(f'pin check: FAIL, {failures} unlisted difference' + ('s' if failures > 1 else ''))
        return 1
    print('pin check: PASS')
    return 0


# ==========================================================================
# Moved copy
# ==========================================================================

RECT = re.compile(r'(\s*RECT\s+(?:MASK\s+\d+\s+)?)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)', re.DOTALL)


def move(args):
    dx = nanometres(args.dx, 'DX')
    dy = nanometres(args.dy, 'DY')
    try:
        with open(args.lef) as lef:
            text = lef.readlines()
    except OSError as error:
        raise Unreadable(f'cannot read {args.lef} ({error.strerror})')

    inside = False
    moved = 0
    for index, line in enumerate(text):
        words = line.split()
        if words[:2] == ['PIN', args.pin]:
            inside = True
        elif words[:2] == ['END', args.pin]:
            inside = False
        elif inside and words[:1] == ['RECT']:
            match = RECT.fullmatch(line)
            if not match:
                raise Unreadable(f'{args.lef}:{index + 1}: RECT on one line expected')
            values = [nanometres(value, f'{args.lef}:{index + 1}') for value in match.group(2, 3, 4, 5)]
            values = [value + (dy if axis % 2 else dx) for axis, value in enumerate(values)]
            text[index] = match.group(1) + ' '.join(um(value) for value in values) + match.group(6)
            moved += 1
    if not moved:
        raise Unreadable(f'{args.lef}: no rectangle of pin {args.pin}')

    with open(args.out, 'w') as out:
        out.writelines(text)
    noun = 'rectangle' if moved == 1 else 'rectangles'
    print(f'pin_check.py: {args.pin} moved by {um(dx)} {um(dy)} um in {args.out} ({moved} {noun})')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Abstract pins of a grade against a release')
    commands = parser.add_subparsers(dest='command', required=True)
    comparing = commands.add_parser('compare')
    comparing.add_argument('--notes', required=True)
    comparing.add_argument('--section', default=SECTION)
    comparing.add_argument('--level', nargs=3, action='append', required=True, metavar=('LEVEL', 'OLD', 'NEW'))
    moving = commands.add_parser('move')
    moving.add_argument('lef')
    moving.add_argument('out')
    moving.add_argument('pin')
    moving.add_argument('dx')
    moving.add_argument('dy')
    args = parser.parse_args()
    try:
        return {'compare': compare, 'move': move}[args.command](args)
    except Unreadable as error:
        print(f'pin_check.py: {error}', file=sys.stderr)
        return 2
    except Exception:
        # A crash must not read as a difference, which exits 1.
        traceback.print_exc()
        print('pin check: FAIL, crashed', file=sys.stderr)
        return 2


if __name__ == '__main__':
    sys.exit(main())
