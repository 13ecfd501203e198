#!/usr/bin/env python3
# ==========================================================================
# views_open_keepout.py: keep-out squares opened in an abstract
# ==========================================================================
"""Usage: views_open_keepout.py ABSTRACT.lef KEEPOUT.txt MARGIN OPENINGS.txt > OPEN.lef

KEEPOUT.txt lists the layout's routing obstructions, one a line as
LAYER X0 Y0 X1 Y1 in microns. Each square is cut out of the abstract's
obstructions on its layer, MARGIN microns short of every side that lies
inside the die, and the cuts are written to OPENINGS.txt in the same form.
"""

import re
import sys

UNITS = 1000

abstract, keepout, margin, openings = sys.argv[1:]
margin = round(float(margin) * UNITS)


def units(text):
    return round(float(text) * UNITS)


def microns(value):
    return f'{value / UNITS:.3f}'.rstrip('0').rstrip('.')


def subtract(rect, hole):
    """Pieces of rect outside hole, as (x0, y0, x1, y1) tuples."""
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if hy0 > y0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    if hx0 > x0:
        pieces.append((x0, max(y0, hy0), hx0, min(y1, hy1)))
    if hx1 < x1:
        pieces.append((hx1, max(y0, hy0), x1, min(y1, hy1)))
    return pieces


text = open(abstract).read()
size = re.search(r'\n\s*SIZE (\S+) BY (\S+) ;', text)
if not size:
    sys.exit(f'views_open_keepout.py: {abstract} has no SIZE')
width, height = units(size.group(1)), units(size.group(2))

# Obstructions by layer
start = text.index('\n  OBS\n')
end = text.index('\n  END\n', start)
shapes = {}
layer = None
for line in text[start:end].splitlines()[2:]:
    match = re.match(r'\s*LAYER (\S+) ;', line)
    if match:
        layer = match.group(1)
        shapes.setdefault(layer, [])
        continue
    match = re.match(r'\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;', line)
    if not match or layer is None:
        sys.exit(f'views_open_keepout.py: unread line in OBS: {line.strip()}')
    shapes[layer].append(tuple(units(value) for value in match.groups()))

# Openings, short of the die's inner sides
cuts = []
for line in open(keepout):
    if not line.strip():
        continue
    name, *corners = line.split()
    x0, y0, x1, y1 = (units(value) for value in corners)
    hole = (x0 if x0 <= 0 else x0 + margin, y0 if y0 <= 0 else y0 + margin,
            x1 if x1 >= width else x1 - margin, y1 if y1 >= height else y1 - margin)
    if hole[0] >= hole[2] or hole[1] >= hole[3]:
        sys.exit(f'views_open_keepout.py: nothing is left of the {name} keep-out inside the margin')
    if name not in shapes:
        sys.exit(f'views_open_keepout.py: {abstract} has no obstruction on {name}')
    shapes[name] = [piece for rect in shapes[name] for piece in subtract(rect, hole)]
    cuts.append((name, hole))
if not cuts:
    sys.exit(f'views_open_keepout.py: {keepout} lists no keep-out')

with open(openings, 'w') as out:
    for name, hole in cuts:
        out.write(f'{name:10} ' + ' '.join(f'{microns(value):>10}' for value in hole) + '\n')

block = ['', '  OBS']
for layer, rects in shapes.items():
    block.append(f'    LAYER {layer} ;')
    block.extend('     RECT  ' + ' '.join(microns(value) for value in rect) + ' ;' for rect in rects)
sys.stdout.write(text[:start] + '\n'.join(block) + text[end:])
