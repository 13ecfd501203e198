#!/usr/bin/env python3
# ==========================================================================
# merge_abstract.py: obstructions of some layers from a finer abstract
# ==========================================================================
"""Usage: merge_abstract.py CLOSED.lef FINE.lef LAYER.. > MERGED.lef

Writes CLOSED.lef with the obstructions of each named LAYER replaced by
those of FINE.lef, the same macro's abstract with its shapes barely grown.
"""

import re
import sys

closed, fine, *layers = sys.argv[1:]


def obstructions(text):
    """Start and end of the OBS block, and its rectangles by layer."""
    start = text.index('\n  OBS\n')
    end = text.index('\n  END\n', start)
    shapes = {}
    layer = None
    for line in text[start:end].splitlines():
        match = re.match(r'\s*LAYER (\S+) ;', line)
        if match:
            layer = match.group(1)
            shapes.setdefault(layer, [])
        elif 'RECT' in line and layer:
            shapes[layer].append(line.strip())
    return start, end, shapes


closed_text = open(closed).read()
start, end, kept = obstructions(closed_text)
_, _, finer = obstructions(open(fine).read())
for layer in layers:
    if layer not in finer:
        sys.exit(f'merge_abstract.py: {fine} has no obstruction on {layer}')
    kept[layer] = finer[layer]

block = ['', '  OBS']
for layer, rectangles in kept.items():
    block.append(f'    LAYER {layer} ;')
    block.extend(f'     {rectangle}' for rectangle in rectangles)
sys.stdout.write(closed_text[:start] + '\n'.join(block) + closed_text[end:])
