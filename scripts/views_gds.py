#!/usr/bin/env python3
# ==========================================================================
# views_gds.py: merged GDS of a level against its parts
# ==========================================================================
"""Usage: views_gds.py GDS TOP [--count CELL=N].. [--same CELL=GDS]..
                      [--openings FILE --supply L/D [--ignore L/D]..]

--count   CELL is placed N times under TOP, at any depth.
--same    CELL holds the shapes of the top cell of GDS, layer by layer and
          at any depth.
--openings
          Each opening (LAYER X0 Y0 X1 Y1 in microns, one a line) holds
          shapes only on the supply's layer, whatever the datatype, or on
          an ignored layer, and the supply's shapes cross it.
"""

import argparse
import collections
import sys

import klayout.db as db


failures = []


def fail(message):
    print(f'FAIL {message}')
    failures.append(message)


def placements(layout, top):
    """Instances of every cell under top, at any depth."""
    count = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if not count[index]:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] += count[index] * instance.cell_inst.size()
    return count


def shapes_by_layer(layout, top):
    """Distinct shapes of each cell on each (layer, datatype) under top, at
    any depth. A cell that two merged files share holds each shape twice."""
    totals = collections.Counter()
    for index, times in placements(layout, top).items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            if cell.shapes(layer).is_empty():
                continue
            size = len({str(shape) for shape in cell.shapes(layer).each()})
            info = layout.get_info(layer)
            totals[(info.layer, info.datatype)] += size * times
    return totals


def layer_pair(text):
    layer, datatype = text.split('/')
    return int(layer), int(datatype)


parser = argparse.ArgumentParser()
parser.add_argument('gds')
parser.add_argument('top')
parser.add_argument('--count', action='append', default=[])
parser.add_argument('--same', action='append', default=[])
parser.add_argument('--openings')
parser.add_argument('--supply', type=layer_pair)
parser.add_argument('--ignore', action='append', type=layer_pair, default=[])
options = parser.parse_args()

layout = db.Layout()
layout.read(options.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [options.top]:
    sys.exit(f'views_gds.py: {options.gds} has the top cells {tops}, not {options.top}')
top = layout.cell(options.top)
count = placements(layout, top)
print(f'views_gds: {options.gds}: top {options.top}, {layout.cells()} cells')

# Placed cells
for entry in options.count:
    name, expected = entry.split('=')
    cell = layout.cell(name)
    found = count[cell.cell_index()] if cell else 0
    print(f'views_gds: {name} placed {found} times')
    if found != int(expected):
        fail(f'{name} is placed {found} times, not {expected}')

# Cells against their own GDS
for entry in options.same:
    name, path = entry.split('=')
    cell = layout.cell(name)
    if cell is None:
        fail(f'no cell {name}')
        continue
    reference = db.Layout()
    reference.read(path)
    if len(reference.top_cells()) != 1:
        sys.exit(f'views_gds.py: {path} has several top cells')
    ours = shapes_by_layer(layout, cell)
    theirs = shapes_by_layer(reference, reference.top_cell())
    differ = sorted(key for key in set(ours) | set(theirs) if ours[key] != theirs[key])
    print(f'views_gds: {name}: {sum(ours.values())} shapes on {len(ours)} layers, '
          f'{sum(theirs.values())} in {path}')
    if not ours or differ:
        fail(f'{name} differs from {path} on ' +
             ', '.join(f'{layer}/{datatype} ({ours[(layer, datatype)]} against {theirs[(layer, datatype)]})'
                       for layer, datatype in differ[:8]))

# Keep-out openings
if options.openings:
    boxes = set()
    for line in open(options.openings):
        if line.strip():
            boxes.add(tuple(float(value) for value in line.split()[1:5]))
    if not boxes or options.supply is None:
        sys.exit('views_gds.py: openings need a list and a supply layer')
    for corners in sorted(boxes):
        box = db.DBox(*corners).to_itype(layout.dbu)
        inside = db.Region(box)
        found = []
        supply_area = 0
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            shapes = db.Region(top.begin_shapes_rec_overlapping(layer, box)) & inside
            if shapes.is_empty():
                continue
            if (info.layer, info.datatype) == options.supply:
                supply_area = shapes.area() * layout.dbu ** 2
            elif info.layer != options.supply[0] and (info.layer, info.datatype) not in options.ignore:
                found.append(f'{info.layer}/{info.datatype}')
        print(f'views_gds: opening {" ".join(f"{value:g}" for value in corners)}: '
              f'{supply_area:.0f} um2 of supply, other layers {found or "none"}')
        if found or not supply_area:
            fail('the opening holds shapes of the layers ' + ', '.join(found) if found
                 else 'no supply crosses the opening')

if failures:
    sys.exit(1)
