#!/usr/bin/env python3
# ==========================================================================
# views_manifest_r51.py: manifest of release 5.1's views
# ==========================================================================
"""Usage: views_manifest_r51.py FOLDER SOURCES.tsv FILE.. > MANIFEST.tsv

Release 5.0's manifest, headed by release 5.1. Read back first: the top's
netlist must hold the core-side release synchronizer of each lane reset,
which release 5.0's lacks.
"""
import os
import re
import subprocess
import sys

LANES = 4

folder = sys.argv[1]
path = os.path.join(folder, 'dcss.v')
try:
    text = open(path).read()
except OSError as error:
    print(f'views_manifest_r51.py: dcss.v: {error}', file=sys.stderr)
    sys.exit(1)

missing = [lane for lane in range(LANES)
           if not re.search(rf'u_lane{lane}_core_release_sync\S*stage2_q', text)]
if missing:
    print(f'views_manifest_r51.py: dcss.v: no core-side release synchronizer of lane {missing}', file=sys.stderr)
    sys.exit(1)
print(f'views_manifest_r51.py: dcss.v holds the release synchronizer of all {LANES} lane resets', file=sys.stderr)

here = os.path.dirname(os.path.abspath(__file__))
result = subprocess.run([sys.executable, os.path.join(here, 'views_manifest_lp.py'), *sys.argv[1:]],
                        capture_output=True, text=True)
sys.stderr.write(result.stderr)
if result.returncode != 0:
    sys.exit(result.returncode)
lines = result.stdout.splitlines(keepends=True)
if not lines or not lines[0].startswith('# release 5.0'):
    print('views_manifest_r51.py: release 5.0 manifest has no heading', file=sys.stderr)
    sys.exit(1)
print('# release 5.1, release 5.0 with its three RTL mends: core_clk and lane clocks 6.667 ns, hclk 20 ns')
sys.stdout.write(''.join(lines[1:]))
