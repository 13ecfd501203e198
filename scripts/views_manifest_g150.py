#!/usr/bin/env python3
# ==========================================================================
# views_manifest_g150.py: manifest of the 150 MHz grade's views
# ==========================================================================
"""Usage: views_manifest_g150.py FOLDER SOURCES.tsv FILE.. > MANIFEST.tsv

Release 2.0's manifest with the spare lists, headed by the grade. Each
functional SDC is read back first: core_clk, and at the top each lane
clock, must have the grade's period.
"""

import os
import re
import subprocess
import sys

PERIOD = '6.667'
CLOCKS = {'slot': ['core_clk'], 'dcss': ['core_clk', 'lane0_clk', 'lane1_clk', 'lane2_clk', 'lane3_clk']}

folder = sys.argv[1]
problems = []
for level, clocks in CLOCKS.items():
    path = os.path.join(folder, f'{level}_func.sdc')
    try:
        text = open(path).read()
    except OSError as error:
        problems.append(f'{level}_func.sdc: {error}')
        continue
    for clock in clocks:
        match = re.search(rf'create_clock\s.*-name\s+{clock}\s.*-period\s+(\S+)', text)
        if not match:
            match = re.search(rf'create_clock\s.*-period\s+(\S+)\s.*-name\s+{clock}\b', text)
        if not match:
            problems.append(f'{level}_func.sdc: no clock {clock}')
        elif abs(float(match.group(1)) - float(PERIOD)) > 1e-6:
            problems.append(f'{level}_func.sdc: {clock} has period {match.group(1)}, the grade {PERIOD}')
if problems:
    for problem in problems:
        print(f'views_manifest_g150.py: {problem}', file=sys.stderr)
    sys.exit(1)
print(f'views_manifest_g150.py: functional SDCs at {PERIOD} ns', file=sys.stderr)

here = os.path.dirname(os.path.abspath(__file__))
result = subprocess.run([sys.executable, os.path.join(here, 'views_manifest_r2.py'), *sys.argv[1:]],
                        capture_output=True, text=True)
sys.stderr.write(result.stderr)
if result.returncode != 0:
    sys.exit(result.returncode)
print(f'# release 3.0, 150 MHz grade: core_clk and lane clocks {PERIOD} ns, hclk 20 ns')
sys.stdout.write(result.stdout)
