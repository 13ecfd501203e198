#!/usr/bin/env python3
# ==========================================================================
# spoil_def.py: a placed slot DEF with floorplan faults
# ==========================================================================
"""Usage: spoil_def.py PLACED.def SPOILED.def

Turns u_dec_state/u_macro to R0, so that its pins face the die edge, and
moves the first port to the south edge: check_floorplan.tcl must fail on
the result.
"""

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()

# SRAM turned round
text, turned = re.subn(r'(- u_dec_state/u_macro \S+ \+ \w+ \( \d+ \d+ \) )FS', r'\1N', text)

# First port on the south edge
pins = text.index('\nPINS ')
match = re.compile(r'\+ PLACED \( (\d+) (\d+) \) \w+ ;').search(text, pins)
if match:
    text = text[:match.start()] + f'+ PLACED ( {match.group(1)} 0 ) N ;' + text[match.end():]

if not turned or not match:
    sys.exit('spoil_def.py: the placed DEF has no MX u_dec_state/u_macro or no north port')
open(target, 'w').write(text)
