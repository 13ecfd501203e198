#!/usr/bin/env python3
# ==========================================================================
# mask_diff.py: GDS layers that differ between two releases
# ==========================================================================

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Every other layer counts as front-end, the kit's marker layers and an
# unnamed layer too, so that a change that is not plainly metal fails.
BACK_END = {'Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2',
            'Via1', 'Via2', 'Via3', 'Via4', 'TopVia1', 'TopVia2', 'MIM', 'Vmim', 'Passiv'}
LAYER_PROPERTIES = 'ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp'
NOT_LOGIC = re.compile(r'fill|tap|antenna|decap')
METAL2 = (10, 0)


class Unreadable(Exception):
    pass


# --------------------------------------------------------------------------
# Layer names
# --------------------------------------------------------------------------
def read_layer_names(path):
    """Kit names by (layer, datatype), and one name a layer number for the
    datatypes that the kit leaves unnamed."""
    if not path:
        raise Unreadable('PDK_ROOT is not set, give --layers')
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f'{path}: {error}')
    names, bases = {}, {}
    for entry in root.iter('properties'):
        name, source = entry.findtext('name'), entry.findtext('source')
        match = re.match(r'\s*(\d+)/(\d+)', source or '')
        if not name or not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        names.setdefault(key, name)
        bases.setdefault(key[0], name.split('.')[0])
    if not names:
        raise Unreadable(f'{path}: no layer with a name and a layer/datatype source')
    return names, bases


def layer_name(key, names, bases):
    if key in names:
        return names[key]
    if key[0] in bases:
        return f'{bases[key[0]]}.{key[1]}'
    return '-'


def layer_class(name):
    return 'back-end' if name.split('.')[0] in BACK_END else 'front-end'


# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------
def read_gds(path):
    if not os.path.isfile(path):
        raise Unreadable(f'{path}: no such file')
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f'{path}: {error}')
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f'{path}: {len(tops)} top cells, wanted one')
    return layout, tops[0]


class Differences:
    """Shapes removed and added on each layer, counted flat over the chip.
    An instance found in one layout only counts every shape of its cell."""

    def __init__(self, old, new):
        self.layouts = (old, new)
        self.figures = {}
        self.copies = {}
        self.contents = {}
        self.cells = None
        self.layer = None

    def copies_of(self, side, index):
        """Placements of a cell in the whole chip."""
        if (side, index) not in self.copies:
            cell = self.layouts[side].cell(index)
            count = 0 if cell.parent_cells() else 1
            for parent in cell.each_parent_inst():
                count += self.copies_of(side, parent.parent_cell_index()) * parent.child_inst().size()
            self.copies[(side, index)] = count
        return self.copies[(side, index)]

    def contents_of(self, side, index):
        """Flat shape count and area of a cell, by layer."""
        if (side, index) not in self.contents:
            layout = self.layouts[side]
            cell = layout.cell(index)
            found = {}
            for layer in layout.layer_indexes():
                if cell.bbox_per_layer(layer).empty():
                    continue
                # Region.count() of a cell in a hierarchy counts every placement of the
                # cell in the layout, so the shapes are counted one by one.
                count = sum(1 for _ in cell.begin_shapes_rec(layer))
                if count:
                    info = layout.get_info(layer)
                    area = db.Region(cell.begin_shapes_rec(layer)).area() * layout.dbu ** 2
                    found[(info.layer, info.datatype)] = (count, area)
            self.contents[(side, index)] = found
        return self.contents[(side, index)]

    def add(self, key, side, count, area, where):
        figure = self.figures.setdefault(key, {'removed': 0, 'added': 0, 'removed_um2': 0.0, 'added_um2': 0.0,
                                               'cells': set()})
        figure['added' if side else 'removed'] += count
        figure['added_um2' if side else 'removed_um2'] += area
        figure['cells'].add(where)

    # LayoutDiff events
    def begin_cell(self, old_cell, new_cell):
        self.cells = (old_cell, new_cell)

    def begin_layer(self, info, old_index, new_index):
        self.layer = (info.layer, info.datatype)

    def shape(self, side, area):
        cell = self.cells[side]
        self.add(self.layer, side, self.copies_of(side, cell.cell_index()),
                 area * self.layouts[side].dbu ** 2 * self.copies_of(side, cell.cell_index()), cell.name)

    def instance(self, side, instance):
        cell = self.cells[side]
        copies = self.copies_of(side, cell.cell_index()) * instance.size()
        child = self.layouts[side].cell(instance.cell_index)
        for key, (count, area) in self.contents_of(side, instance.cell_index).items():
            self.add(key, side, count * copies, area * copies, f'{cell.name} ({child.name} instance)')

    def compare(self, old_top, new_top):
        diff = db.LayoutDiff()
        diff.on_begin_cell(self.begin_cell)
        diff.on_begin_layer(self.begin_layer)
        diff.on_polygon_in_a_only(lambda polygon, prop: self.shape(0, polygon.area()))
        diff.on_polygon_in_b_only(lambda polygon, prop: self.shape(1, polygon.area()))
        diff.on_text_in_a_only(lambda text, prop: self.shape(0, 0))
        diff.on_text_in_b_only(lambda text, prop: self.shape(1, 0))
        diff.on_edge_in_a_only(lambda edge, prop: self.shape(0, 0))
        diff.on_edge_in_b_only(lambda edge, prop: self.shape(1, 0))
        diff.on_instance_in_a_only(lambda instance, prop: self.instance(0, instance))
        diff.on_instance_in_b_only(lambda instance, prop: self.instance(1, instance))

        # Boxes and paths are compared as polygons, and a layer that one file
        # lacks as an empty one, so every shape difference comes as a polygon
        # or a text. Properties carry no mask data and are left out.
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
                 | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoProperties
                 | db.LayoutDiff.NoLayerNames)
        return diff.compare(old_top, new_top, flags)


# --------------------------------------------------------------------------
# Compare
# --------------------------------------------------------------------------
def compare(args):
    if os.path.exists(args.out):
        os.remove(args.out)
    names, bases = read_layer_names(args.layers)
    start = time.time()
    old, old_top = read_gds(args.old)
    new, new_top = read_gds(args.new)
    if abs(old.dbu - new.dbu) > 1e-12:
        raise Unreadable(f'database units differ: {old.dbu} and {new.dbu} um')
    if old_top.name != new_top.name:
        raise Unreadable(f'top cells differ: {old_top.name} and {new_top.name}')
    read = time.time() - start

    differences = Differences(old, new)
    same = differences.compare(old_top, new_top)
    figures = differences.figures
    if same != (not figures):
        raise Unreadable('the comparison found a difference that it could not place on a layer')

    rows = []
    for key in sorted(figures):
        figure = figures[key]
        name = layer_name(key, names, bases)
        cells = sorted(figure['cells'])
        where = ', '.join(cells[:5]) + (f' and {len(cells) - 5} more' if len(cells) > 5 else '')
        rows.append([str(key[0]), str(key[1]), name, layer_class(name), str(figure['removed']),
                     str(figure['added']), f'{figure["removed_um2"]:.3f}', f'{figure["added_um2"]:.3f}', where])
    front = [row[2] for row in rows if row[3] == 'front-end']
    back = [row[2] for row in rows if row[3] == 'back-end']
    if not rows:
        summary = 'no layer differs'
    else:
        summary = (f'{len(rows)} {"layer differs" if len(rows) == 1 else "layers differ"}, {len(front)} front-end '
                   f'and {len(back)} back-end' + (f', front-end: {" ".join(front)}' if front else ''))

    with open(args.out, 'w') as out:
        out.write(f'# mask_diff.py: GDS layers that differ, generated from {args.old} and {args.new}\n')
        out.write(f'# {summary}\n')
        out.write('layer\tdatatype\tname\tclass\tremoved\tadded\tremoved_um2\tadded_um2\tcells\n')
        for row in rows:
            out.write('\t'.join(row) + '\n')
    for row in rows:
        print('\t'.join(row[:8]))
    print(f'{"FAIL" if front else "pass"}  {summary} ({read:.0f} s to read, {time.time() - start - read:.0f} s to '
          f'compare), written to {args.out}')
    return 1 if front else 0


# --------------------------------------------------------------------------
# Spoiled copies
# --------------------------------------------------------------------------
def move(args):
    """Copy with the first logic cell instance of the top moved by a site."""
    layout, top = read_gds(args.gds)
    shift = db.Vector(int(round(args.by / layout.dbu)), 0)
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith('sg13g2_') and not NOT_LOGIC.search(name):
            place = instance.dtrans.disp
            instance.transform(db.Trans(shift))
            break
    else:
        raise Unreadable(f'{args.gds}: no standard cell instance in {top.name}')
    layout.write(args.out)
    print(f'mask_diff.py: {name} at {place.x:.3f} {place.y:.3f} moved by {args.by:g} um in {args.out}')
    return 0


def metal2(args):
    """Copy with one more Metal2 rectangle in the top cell."""
    layout, top = read_gds(args.gds)
    box = top.bbox().center()
    layer = layout.layer(*METAL2)
    size = int(round(1.0 / layout.dbu))
    top.shapes(layer).insert(db.Box(box.x, box.y, box.x + size // 5, box.y + size))
    layout.write(args.out)
    print(f'mask_diff.py: a Metal2 rectangle of 0.2 x 1 um at {box.x * layout.dbu:.3f} {box.y * layout.dbu:.3f} '
          f'added in {args.out}')
    return 0


def main():
    parser = argparse.ArgumentParser(description='GDS layers that differ between two releases')
    commands = parser.add_subparsers(dest='command', required=True)
    comparing = commands.add_parser('compare')
    comparing.add_argument('old')
    comparing.add_argument('new')
    comparing.add_argument('--out', required=True)
    pdk = os.environ.get('PDK_ROOT')
    comparing.add_argument('--layers', default=os.path.join(pdk, LAYER_PROPERTIES) if pdk else None)
    moving = commands.add_parser('move')
    moving.add_argument('gds')
    moving.add_argument('out')
    moving.add_argument('--by', type=float, default=0.48)
    adding = commands.add_parser('metal2')
    adding.add_argument('gds')
    adding.add_argument('out')
    args = parser.parse_args()
    try:
        return {'compare': compare, 'move': move, 'metal2': metal2}[args.command](args)
    except Unreadable as error:
        print(f'mask_diff.py: {error}', file=sys.stderr)
        return 2


if __name__ == '__main__':
    sys.exit(main())
