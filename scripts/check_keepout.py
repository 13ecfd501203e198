#!/usr/bin/env python3
# ==========================================================================
# check_keepout.py: the lane PLL in the top's keep-out
# ==========================================================================
"""Usage: check_keepout.py --top-lef TOP.lef --pll-lef PLL.lef [--config CONFIG] [--move DX DY]

Places the PLL's LEF at its place in the top's keep-out, moved by DX DY um
if given, and checks it against the top's LEF: the outline lies inside the
keep-out, no shape of the top but its TopMetal2 supply overlaps it, and
every PLL supply pin lies under a top strap of its own net. Exits 1 on any
failed rule and on a file that cannot be read whole.
"""

import argparse
import re
import sys
from fractions import Fraction

from blackbox_views import keepout_box, pll_placement, um

SUPPLY_LAYER = 'TopMetal2'
NUMBER = re.compile(r'-?\d+(\.\d*)?')

# ==========================================================================
# LEF
# ==========================================================================
# Only the statements of a macro LEF are taken; any other statement, or a
# shape other than a rectangle, stops the check.

TOP_STATEMENTS = {'VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE', 'MANUFACTURINGGRID',
                  'USEMINSPACING', 'CLEARANCEMEASURE'}
MACRO_STATEMENTS = {'CLASS', 'FOREIGN', 'ORIGIN', 'SIZE', 'SYMMETRY', 'SITE', 'PROPERTY', 'EEQ', 'LEQ',
                    'SOURCE', 'POWER', 'FIXEDMASK'}
PIN_STATEMENTS = {'DIRECTION', 'USE', 'SHAPE', 'MUSTJOIN', 'NETEXPR', 'SUPPLYSENSITIVITY',
                  'GROUNDSENSITIVITY', 'TAPERRULE', 'PROPERTY'}


class LefError(Exception):
    pass


def tokens(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            for token in line.split('#', 1)[0].replace(';', ' ; ').split():
                yield number, token


def read_lef(path):
    """Macros of a LEF: size, origin, pins (direction, use, shapes) and obstructions."""
    stream = tokens(path)
    macros = {}
    units = 1000

    def take(line=None):
        try:
            return next(stream)
        except StopIteration:
            raise LefError(f'{path}: ends inside a statement' + (f' from line {line}' if line else ''))

    def statement(line):
        words = []
        while True:
            number, token = take(line)
            if token == ';':
                return words
            words.append(token)

    def microns(text, line):
        if not NUMBER.fullmatch(text):
            raise LefError(f'{path}:{line}: {text} is not a number')
        whole, _, fraction = text.partition('.')
        fraction = fraction.rstrip('0')
        if len(fraction) > 3:
            raise LefError(f'{path}:{line}: {text} is off the 1 nm grid')
        return int(whole + fraction.ljust(3, '0'))

    def shapes(line, closing):
        """LAYER and RECT statements up to END; returns (layer, rect) pairs."""
        found = []
        layer = None
        while True:
            number, keyword = take(line)
            if keyword == 'END':
                return found
            words = statement(number)
            if keyword == 'LAYER' and words:
                layer = words[0]
            elif keyword == 'RECT' and layer:
                if words[:1] == ['MASK']:
                    words = words[2:]
                if len(words) != 4:
                    raise LefError(f'{path}:{number}: RECT needs four numbers')
                x0, y0, x1, y1 = (microns(word, number) for word in words)
                found.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif keyword == 'CLASS' and closing == 'PORT':
                pass
            else:
                raise LefError(f'{path}:{number}: {keyword} is not read in {closing}')

    for number, keyword in stream:
        if keyword in TOP_STATEMENTS:
            statement(number)
        elif keyword == 'UNITS':
            while True:
                line, word = take(number)
                if word == 'END':
                    take(number)
                    break
                words = statement(line)
                if word == 'DATABASE':
                    units = int(words[-1])
        elif keyword == 'PROPERTYDEFINITIONS':
            while True:
                line, word = take(number)
                if word == 'END':
                    take(number)
                    break
                statement(line)
        elif keyword == 'MACRO':
            name = take(number)[1]
            cell = {'size': None, 'origin': (0, 0), 'pins': {}, 'obs': []}
            while True:
                line, word = take(number)
                if word == 'END':
                    if take(line)[1] != name:
                        raise LefError(f'{path}:{line}: END of {name} expected')
                    break
                if word == 'PIN':
                    pin_name = take(line)[1]
                    pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
                    while True:
                        pin_line, pin_word = take(line)
                        if pin_word == 'END':
                            if take(pin_line)[1] != pin_name:
                                raise LefError(f'{path}:{pin_line}: END of pin {pin_name} expected')
                            break
                        if pin_word == 'PORT':
                            pin['shapes'] += shapes(pin_line, 'PORT')
                        elif pin_word in PIN_STATEMENTS or pin_word.startswith('ANTENNA'):
                            words = statement(pin_line)
                            if pin_word == 'DIRECTION':
                                pin['direction'] = words[0]
                            elif pin_word == 'USE':
                                pin['use'] = words[0]
                        else:
                            raise LefError(f'{path}:{pin_line}: {pin_word} is not read in a pin')
                    cell['pins'][pin_name] = pin
                elif word == 'OBS':
                    cell['obs'] += shapes(line, 'OBS')
                elif word in MACRO_STATEMENTS:
                    words = statement(line)
                    if word == 'SIZE':
                        if len(words) != 3 or words[1] != 'BY':
                            raise LefError(f'{path}:{line}: SIZE W BY H expected')
                        cell['size'] = (microns(words[0], line), microns(words[2], line))
                    elif word == 'ORIGIN':
                        cell['origin'] = (microns(words[0], line), microns(words[1], line))
                else:
                    raise LefError(f'{path}:{line}: {word} is not read in a macro')
            if cell['size'] is None:
                raise LefError(f'{path}: macro {name} has no SIZE')
            macros[name] = cell
        elif keyword == 'END':
            if take(number)[1] != 'LIBRARY':
                raise LefError(f'{path}:{number}: END LIBRARY expected')
            break
        else:
            raise LefError(f'{path}:{number}: {keyword} is not read in a macro LEF')
    if units != 1000:
        raise LefError(f'{path}: database units of {units} a micron, 1000 expected')
    if not macros:
        raise LefError(f'{path}: no macro')
    return macros


def only_macro(macros, path):
    if len(macros) != 1:
        raise LefError(f'{path}: one macro expected, found {" ".join(sorted(macros))}')
    return next(iter(macros.items()))


# ==========================================================================
# Geometry
# ==========================================================================

def shifted(rect, dx, dy):
    return (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)


def overlaps(a, b):
    """A shared area, not a shared edge."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def box(rect):
    return ' '.join(um(value) for value in rect)


# ==========================================================================
# Rules
# ==========================================================================

failed = False


def rule(ok, text, details=()):
    global failed
    print(('pass  ' if ok else 'FAIL  ') + text)
    if not ok:
        failed = True
        details = list(details)
        for line in details[:10]:
            print('      ' + line)
        if len(details) > 10:
            print(f'      and {len(details) - 10} more')


def check(args):
    top_name, top = only_macro(read_lef(args.top_lef), args.top_lef)
    pll_name, pll = only_macro(read_lef(args.pll_lef), args.pll_lef)
    keepout = keepout_box(args.config)
    (x, y), size = pll_placement(keepout)
    dx = Fraction(args.move[0]) * 1000
    dy = Fraction(args.move[1]) * 1000
    if dx.denominator != 1 or dy.denominator != 1:
        raise LefError('--move must be whole nanometres')
    x, y = x + int(dx), y + int(dy)
    print(f'info  {top_name} from {args.top_lef}')
    print(f'info  {pll_name} from {args.pll_lef}, at {um(x)} {um(y)}')
    print(f'info  keep-out {box(keepout)}')

    # Top shapes, in the top's frame
    top_x, top_y = top['origin']
    top_supply = {}
    top_signal = []
    for name, pin in top['pins'].items():
        placed = [(layer, shifted(rect, top_x, top_y)) for layer, rect in pin['shapes']]
        if pin['use'] in ('POWER', 'GROUND'):
            top_supply[name] = placed
        else:
            top_signal += [(name, layer, rect) for layer, rect in placed]
    top_obs = [(layer, shifted(rect, top_x, top_y)) for layer, rect in top['obs']]

    # PLL shapes, placed
    px, py = x + pll['origin'][0], y + pll['origin'][1]
    outline = (x, y, x + pll['size'][0], y + pll['size'][1])
    pll_supply = {}
    pll_signal = []
    for name, pin in pll['pins'].items():
        placed = [(layer, shifted(rect, px, py)) for layer, rect in pin['shapes']]
        if pin['use'] in ('POWER', 'GROUND'):
            pll_supply[name] = placed
        else:
            pll_signal += [(name, layer, rect) for layer, rect in placed]
    pll_obs = [(layer, shifted(rect, px, py)) for layer, rect in pll['obs']]

    # Outline
    die = (top_x, top_y, top_x + top['size'][0], top_y + top['size'][1])
    rule(inside(keepout, die), f'keep-out {box(keepout)} lies inside the die {box(die)} of {top_name}')
    rule(inside(outline, keepout), f'PLL outline {box(outline)} lies inside the keep-out {box(keepout)}')
    stray = [f'{layer} {box(rect)}' for layer, rect in pll_obs + [(l, r) for n, l, r in pll_signal]
             + [(l, r) for shapes in pll_supply.values() for l, r in shapes] if not inside(rect, outline)]
    rule(not stray, 'every PLL shape lies inside its outline', stray)

    # Top shapes over the PLL
    # The abstract repeats the supply straps as obstructions, so an
    # obstruction that lies within a TopMetal2 supply shape counts as supply.
    # TopMetal2 is the top's over the keep-out: its obstruction there may
    # cover the PLL, as long as the PLL holds nothing on TopMetal2 but its
    # supply pins, which the rules below put under the straps.
    straps = [rect for shapes in top_supply.values() for layer, rect in shapes if layer == SUPPLY_LAYER]
    pll_top_metal = [rect for layer, rect in pll_obs if layer == SUPPLY_LAYER] \
        + [rect for name, layer, rect in pll_signal if layer == SUPPLY_LAYER]
    repeated = 0
    covering = 0
    blocking = []
    for layer, rect in top_obs:
        if overlaps(rect, outline):
            if layer == SUPPLY_LAYER and any(inside(rect, strap) for strap in straps):
                repeated += 1
            elif layer == SUPPLY_LAYER and not any(overlaps(rect, shape) for shape in pll_top_metal):
                covering += 1
            else:
                blocking.append(f'{layer} {box(rect)}')
    rule(not blocking, f'no obstruction of {top_name} overlaps a PLL shape but its supply pins', blocking)
    if repeated:
        print(f'info  {repeated} {SUPPLY_LAYER} obstructions of {top_name} lie on its supply straps')
    if covering:
        print(f'info  {covering} {SUPPLY_LAYER} obstructions of {top_name} cover the PLL, which holds only supply pins there')
    pins = [f'{name} {layer} {box(rect)}' for name, layer, rect in top_signal if overlaps(rect, outline)]
    rule(not pins, f'no signal pin of {top_name} overlaps the PLL', pins)
    low = [f'{name} {layer} {box(rect)}' for name, shapes in top_supply.items() for layer, rect in shapes
           if layer != SUPPLY_LAYER and overlaps(rect, outline)]
    rule(not low, f'no supply shape of {top_name} below {SUPPLY_LAYER} overlaps the PLL', low)

    # Supply
    over = [(name, rect) for name, shapes in top_supply.items() for layer, rect in shapes
            if layer == SUPPLY_LAYER and overlaps(rect, outline)]
    print(f'info  {len(over)} {SUPPLY_LAYER} supply shapes of {top_name} cross the PLL')
    clashes = []
    for name, rect in over:
        for layer, shape in pll_obs:
            if layer == SUPPLY_LAYER and overlaps(rect, shape):
                clashes.append(f'{name} {box(rect)} on PLL obstruction {box(shape)}')
        for pin_name, shapes in pll_supply.items():
            for layer, shape in shapes:
                if layer == SUPPLY_LAYER and pin_name != name and overlaps(rect, shape):
                    clashes.append(f'{name} {box(rect)} on PLL {pin_name} {box(shape)}')
        for pin_name, layer, shape in pll_signal:
            if layer == SUPPLY_LAYER and overlaps(rect, shape):
                clashes.append(f'{name} {box(rect)} on PLL {pin_name} {box(shape)}')
    rule(not clashes, f'the {SUPPLY_LAYER} supply of {top_name} meets only PLL supply pins of its own net',
         clashes)
    for net in ('VDD', 'VSS'):
        shapes = pll_supply.get(net, [])
        own = [rect for layer, rect in top_supply.get(net, []) if layer == SUPPLY_LAYER]
        loose = [f'{layer} {box(rect)}' for layer, rect in shapes
                 if layer != SUPPLY_LAYER or not any(inside(rect, strap) for strap in own)]
        rule(shapes and not loose,
             f'all {len(shapes)} PLL {net} pin shapes lie under {top_name} {net} straps on {SUPPLY_LAYER}', loose)

    # Signal pins toward the PHYs
    west = [f'{name} {layer} {box(rect)}' for name, layer, rect in pll_signal if rect[0] != outline[0]]
    rule(pll_signal and not west, f'all {len(pll_signal)} PLL signal pin shapes lie on its west edge', west)


def main(argv):
    parser = argparse.ArgumentParser(description='The lane PLL in the top\'s keep-out.')
    parser.add_argument('--top-lef', required=True)
    parser.add_argument('--pll-lef', required=True)
    parser.add_argument('--config', default='flow/dcss/config.mk')
    parser.add_argument('--move', nargs=2, default=('0', '0'), metavar=('DX', 'DY'))
    args = parser.parse_args(argv)
    try:
        check(args)
    except (LefError, OSError, ValueError) as error:
        print(f'FAIL  {error}')
        return 1
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
