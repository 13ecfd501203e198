#!/usr/bin/env python3
# ==========================================================================
# views_check_liberty.py: timing views of one level across the corners
# ==========================================================================
"""Usage: views_check_liberty.py CELL SLOW.lib TYP.lib FAST.lib

Each file must hold the one cell CELL with the same pins, and the least
and the greatest clock-to-output delay must each fall from slow to typical
to fast. A view written with another corner loaded breaks the order.
"""

import re
import sys

cell, *files = sys.argv[1:]
if len(files) != 3:
    sys.exit(__doc__)

TABLE = re.compile(r'cell_(?:rise|fall)\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(([^;]*)\)\s*;')

views = []
for path in files:
    text = open(path).read()
    if text.count('{') != text.count('}'):
        sys.exit(f'views_check_liberty.py: {path} has unbalanced braces')
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.MULTILINE)
    pins = sorted(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.MULTILINE))

    # Clock-to-output tables: the timing groups of type rising_edge
    delays = []
    for group in text.split('timing()')[1:]:
        kind = re.search(r'timing_type\s*:\s*(\w+)', group)
        if kind and kind.group(1) == 'rising_edge':
            for table in TABLE.findall(group):
                delays.extend(float(value) for value in re.findall(r'-?[\d.]+(?:e-?\d+)?', table))
    if cells != [cell] or not pins or not delays:
        sys.exit(f'views_check_liberty.py: {path} has the cells {cells}, {len(pins)} pins '
                 f'and {len(delays)} clock-to-output values')
    views.append((path, pins, min(delays), max(delays)))
    print(f'views_check_liberty: {path}: {len(pins)} pins, clock to output '
          f'{min(delays):.3f} to {max(delays):.3f} ns')

failures = []
if len({tuple(pins) for _, pins, _, _ in views}) != 1:
    failures.append('the corners differ in their pins')
for side, position in (('least', 2), ('greatest', 3)):
    values = [view[position] for view in views]
    if not values[0] > values[1] > values[2]:
        failures.append(f'the {side} clock-to-output delay does not fall from slow to fast: {values}')
for failure in failures:
    print(f'FAIL {failure}')
sys.exit(1 if failures else 0)
