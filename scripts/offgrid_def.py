#!/usr/bin/env python3
# ==========================================================================
# offgrid_def.py: a placed DEF with one macro off the grid
# ==========================================================================
"""Usage: offgrid_def.py PLACED.def SPOILED.def INSTANCE

Moves INSTANCE one database unit east, off the manufacturing grid:
check_placed.tcl must fail on the result.
"""

import re
import sys

source, target, instance = sys.argv[1:]
text = open(source).read()
pattern = re.compile(r'(- ' + re.escape(instance) + r' \S+ \+ (?:FIXED|FIRM|PLACED) \( )(\d+) (\d+ \))')
text, moved = pattern.subn(lambda m: f'{m.group(1)}{int(m.group(2)) + 1} {m.group(3)}', text, count=1)
if not moved:
    sys.exit(f'offgrid_def.py: {instance} is not placed in {source}')
open(target, 'w').write(text)
