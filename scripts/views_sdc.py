#!/usr/bin/env python3
# ==========================================================================
# views_sdc.py: a timer-written SDC made to stand alone
# ==========================================================================
"""Usage: views_sdc.py WRITTEN.sdc > VIEW.sdc

Drops the comment that lists the writing session's library files, and the
library of each set_driving_cell, so that each corner's session finds the
cell in its own library. Then checks the result: no source line, no Tcl
variable or path outside the braces that hold object names, no budget
helper, and at least one clock.
"""

import re
import sys

written = sys.argv[1]
lines = []
problems = []
for number, line in enumerate(open(written), 1):
    if line.startswith('# libraries:'):
        continue
    if line.startswith('set_driving_cell'):
        line = re.sub(r' -library \S+', '', line)
    lines.append(line)

    # Object names stand in braces; what is left is the command's own text.
    text = line.strip()
    bare = re.sub(r'\{[^{}]*\}', '{}', text)
    if text.startswith('#'):
        if re.search(r'(^|\s)(/|~|\.\./)', text[1:]):
            problems.append(f'{number}: a path in a comment')
        continue
    if re.match(r'source\b', text):
        problems.append(f'{number}: source line')
    if '$' in bare:
        problems.append(f'{number}: Tcl variable')
    if '/' in bare or '..' in bare:
        problems.append(f'{number}: path')
    if re.search(r'\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b', bare):
        problems.append(f'{number}: budget helper')
    if ' -library ' in bare:
        problems.append(f'{number}: library of one corner')

if not any(line.startswith('create_clock ') for line in lines):
    problems.append('no create_clock')
if problems:
    for problem in problems[:20]:
        print(f'views_sdc.py: {written}:{problem}', file=sys.stderr)
    sys.exit(1)
sys.stdout.write(''.join(lines))
