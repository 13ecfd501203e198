#!/usr/bin/env python3
# ==========================================================================
# count_cells.py: cell count and area of a netlist
# ==========================================================================
"""Usage: count_cells.py NETLIST TOP LIBERTY..

Counts the standard cells of TOP's netlist, through kept modules, with the
areas of the Liberty files. Buffers and tie cells are listed apart, since
layout adds and removes them freely; macros and black boxes are listed by
name.
"""

import re
import sys
from collections import Counter

netlist, top, *libraries = sys.argv[1:]

# Cell areas
area = {}
for library in libraries:
    text = open(library).read()
    for name, value in re.findall(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([\d.]+)', text):
        area[name] = float(value)

# Modules and their instances
text = re.sub(r'//.*', '', open(netlist).read())
text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
modules = {}
for name, body in re.findall(r'\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule', text, re.S):
    modules[name] = Counter(re.findall(r'^\s*([\w$\\]\S*)\s+(?:#\s*\(.*?\)\s*)?\\?[^\s(]+\s*\(', body, re.M | re.S))
    for keyword in ('input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0', 'supply1'):
        modules[name].pop(keyword, None)

def expand(module, count, total):
    for cell, number in modules[module].items():
        if cell in modules:
            expand(cell, count * number, total)
        else:
            total[cell] += count * number

cells = Counter()
expand(top, 1, cells)

def kind(cell):
    if cell not in area:
        return 'macro'
    if re.match(r'sg13g2_(buf|dlygate|dlyg)', cell):
        return 'buffer'
    if re.match(r'sg13g2_tie', cell):
        return 'tie'
    return 'logic'

sums = Counter()
areas = Counter()
for cell, number in cells.items():
    sums[kind(cell)] += number
    areas[kind(cell)] += number * area.get(cell, 0.0)
flops = sum(n for c, n in cells.items() if re.match(r'sg13g2_(s?df|dl)', c))

print(f'level                 {top}')
print(f'standard cells        {sums["logic"]:8d}   {areas["logic"]:12.1f} um2   (no buffers or ties)')
print(f'  of which registers  {flops:8d}')
print(f'buffers               {sums["buffer"]:8d}   {areas["buffer"]:12.1f} um2')
print(f'tie cells             {sums["tie"]:8d}   {areas["tie"]:12.1f} um2')
print(f'all standard cells    {sums["logic"] + sums["buffer"] + sums["tie"]:8d}   '
      f'{areas["logic"] + areas["buffer"] + areas["tie"]:12.1f} um2')
for cell, number in sorted(cells.items()):
    if kind(cell) == 'macro':
        print(f'macro {cell:40s} {number:4d}')
