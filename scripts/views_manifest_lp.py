#!/usr/bin/env python3
# ==========================================================================
# views_manifest_lp.py: manifest of the low-power revision's views
# ==========================================================================
"""Usage: views_manifest_lp.py FOLDER SOURCES.tsv FILE.. > MANIFEST.tsv

Release 2.0's manifest with the spare lists, headed by the revision.
Read back first: each functional SDC must give core_clk, and at the top
each lane clock, the grade's period, and the slot's netlist must hold the
revision's clock gates (among them the datapath's, u_x_gate) and its two
two-port state memories.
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
# Clock gates and memories of the slot
GATE  = 'sg13g2_slgcp_1'
GATES = 57
path = os.path.join(folder, 'slot.v')
try:
    text = open(path).read()
except OSError as error:
    problems.append(f'slot.v: {error}')
    text = None
if text is not None:
    gates = re.findall(rf'^\s*{GATE}\s+(\S+)\s*\(', text, re.MULTILINE)
    if len(gates) != GATES:
        problems.append(f'slot.v: {len(gates)} {GATE}, wanted the revision\'s {GATES}')
    if not any('u_x_gate' in name for name in gates):
        problems.append('slot.v: no datapath gate u_x_gate')
    double = re.findall(r'^\s*RM_IHPSG13_2P_256x32_c2_bm_bist\s', text, re.MULTILINE)
    if len(double) != 2:
        problems.append(f'slot.v: {len(double)} two-port state memories, wanted 2')
if problems:
    for problem in problems:
        print(f'views_manifest_lp.py: {problem}', file=sys.stderr)
    sys.exit(1)
print(f'views_manifest_lp.py: functional SDCs at {PERIOD} ns; slot.v holds {GATES} clock gates', file=sys.stderr)

here = os.path.dirname(os.path.abspath(__file__))
result = subprocess.run([sys.executable, os.path.join(here, 'views_manifest_r2.py'), *sys.argv[1:]],
                        capture_output=True, text=True)
sys.stderr.write(result.stderr)
if result.returncode != 0:
    sys.exit(result.returncode)
print(f'# release 5.0, low-power revision of the 150 MHz grade: core_clk and lane clocks {PERIOD} ns, hclk 20 ns')
sys.stdout.write(result.stdout)
