# ==========================================================================
# incontext_context.py: each level's database with the other's wires
# ==========================================================================
"""Run by openroad -python, with the environment below.

CONTEXT_SLOT_DB    the slot's final database
CONTEXT_TOP_DB     the top's final database
CONTEXT_INSTANCES  the slot instances of the top, u_slot0 ...
CONTEXT_OUT        folder for the databases and tables
CONTEXT_BAND       width of a band over a slot (um)

Writes slot_INSTANCE.odb, the slot with the top's wires over that instance,
and dcss.odb, the top with every slot's wires under it. The foreign wires
are boxes of one floating special net of type GROUND, so the extractor
counts them as grounded neighbours and writes no net for them. Writes
boxes.tsv (boxes added and left out per layer) and geometry.tsv (the top's
Metal5 and TopMetal1 signal wires over each slot by band, and the slot's
Metal4 under them).
"""

import os
import sys
from collections import defaultdict

import odb

FOREIGN_NET = 'foreign_wires'
CELL = 10000
SIGNAL_LAYERS = ('Metal5', 'TopMetal1')
UNDER_LAYER = 'Metal4'


def fail(text):
    print(f'incontext_context: {text}')
    sys.exit(2)


def setting(name):
    value = os.environ.get(name, '').strip()
    if not value:
        fail(f'{name} is not set')
    return value


def load(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f'missing {path}')
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f'{path} holds no block')
    return db


# ==========================================================================
# Shapes
# ==========================================================================
# Each shape is (layer, x0, y0, x1, y1, net, kind) in database units; kind
# is 'wire' for a segment of a routed net, 'via' for a via's metal on a
# routed net, 'supply' for a special wire and 'pin' for a pin of the block.
# Cut shapes are left out, since the extractor takes no capacitance from
# them.

def via_boxes(via, x, y, net, kind):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == 'ROUTING':
            yield (layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax(), net, kind)


def block_shapes(block):
    shapes = []
    for net in block.getNets():
        name = net.getName()
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            piece = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(piece):
                    shape = piece.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        x, y = shape.getViaXY()
                        shapes.extend(via_boxes(via, x, y, name, 'via'))
                    else:
                        shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                                       shape.xMax(), shape.yMax(), name, 'wire'))
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    shapes.extend(via_boxes(via, x, y, name, 'supply'))
                elif box.getTechLayer().getType() == 'ROUTING':
                    shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(),
                                   box.xMax(), box.yMax(), name, 'supply'))
    return shapes


def pin_shapes(block):
    shapes = []
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                               term.getName(), 'pin'))
    return shapes


# ==========================================================================
# Placement
# ==========================================================================
# Orientations as the database names them, master point to placed point
# before the offset.
ORIENTS = {
    'R0':    lambda x, y: (x, y),
    'R90':   lambda x, y: (-y, x),
    'R180':  lambda x, y: (-x, -y),
    'R270':  lambda x, y: (y, -x),
    'MY':    lambda x, y: (-x, y),
    'MYR90': lambda x, y: (-y, -x),
    'MX':    lambda x, y: (x, -y),
    'MXR90': lambda x, y: (y, x),
}
INVERSE = {'R0': 'R0', 'R90': 'R270', 'R180': 'R180', 'R270': 'R90',
           'MY': 'MY', 'MYR90': 'MYR90', 'MX': 'MX', 'MXR90': 'MXR90'}


def placement(inst):
    transform = inst.getTransform()
    orient = transform.getOrient()
    x, y = transform.getOffset()
    if orient not in ORIENTS:
        fail(f'{inst.getName()} has orientation {orient}')
    return orient, x, y


def to_top(rect, orient, dx, dy):
    x0, y0 = ORIENTS[orient](rect[0], rect[1])
    x1, y1 = ORIENTS[orient](rect[2], rect[3])
    return (min(x0, x1) + dx, min(y0, y1) + dy, max(x0, x1) + dx, max(y0, y1) + dy)


def to_slot(rect, orient, dx, dy):
    back = ORIENTS[INVERSE[orient]]
    x0, y0 = back(rect[0] - dx, rect[1] - dy)
    x1, y1 = back(rect[2] - dx, rect[3] - dy)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def clip(rect, outline):
    x0, y0 = max(rect[0], outline[0]), max(rect[1], outline[1])
    x1, y1 = min(rect[2], outline[2]), min(rect[3], outline[3])
    if x1 <= x0 or y1 <= y0:
        return None
    return (x0, y0, x1, y1)


# ==========================================================================
# Grid of boxes
# ==========================================================================

class Grid:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, rect, item):
        for gx in range(rect[0] // CELL, rect[2] // CELL + 1):
            for gy in range(rect[1] // CELL, rect[3] // CELL + 1):
                self.cells[gx, gy].append((rect, item))

    def near(self, rect):
        seen = set()
        for gx in range(rect[0] // CELL, rect[2] // CELL + 1):
            for gy in range(rect[1] // CELL, rect[3] // CELL + 1):
                for entry in self.cells.get((gx, gy), ()):
                    if id(entry) not in seen:
                        seen.add(id(entry))
                        yield entry


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlap_area(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else 0


def native_grids(shapes):
    grids = defaultdict(Grid)
    for layer, x0, y0, x1, y1, net, kind in shapes:
        if kind != 'supply':
            grids[layer].add((x0, y0, x1, y1), net)
    return grids


# ==========================================================================
# Foreign net
# ==========================================================================
# A foreign box that touches a signal wire or a pin of the receiving level
# on its layer is left out. That is the other level's end of a wire at a
# slot pin, or a via landing on a supply pin, and as a grounded box it would
# short the net that it belongs to or double the pin's metal.

def add_foreign(db, shapes, native, path, label, rows):
    block = db.getChip().getBlock()
    tech = db.getTech()
    if block.findNet(FOREIGN_NET) is not None:
        fail(f'{block.getName()} already has a net {FOREIGN_NET}')
    net = odb.dbNet.create(block, FOREIGN_NET)
    net.setSigType('GROUND')
    net.setSpecial()
    wire = odb.dbSWire.create(net, 'ROUTED')
    added = defaultdict(int)
    dropped = defaultdict(int)
    dropped_area = defaultdict(int)
    layers = {}
    for layer, x0, y0, x1, y1 in shapes:
        rect = (x0, y0, x1, y1)
        grid = native.get(layer)
        if grid is not None and any(touches(rect, other) for other, _ in grid.near(rect)):
            dropped[layer] += 1
            dropped_area[layer] += (x1 - x0) * (y1 - y0)
            continue
        if layer not in layers:
            layers[layer] = tech.findLayer(layer)
        odb.dbSBox.create(wire, layers[layer], x0, y0, x1, y1, 'STRIPE')
        added[layer] += 1
    odb.write_db(db, path)
    for layer in sorted(set(added) | set(dropped)):
        rows.append(f'boxes\t{label}\t{layer}\t{added[layer]}\t{dropped[layer]}\t{dropped_area[layer] / 1e6:.2f}')
    print(f'{label}: {sum(added.values())} foreign boxes, {sum(dropped.values())} left out, {path}')
    return sum(added.values())


# ==========================================================================
# Databases
# ==========================================================================
slot_path = setting('CONTEXT_SLOT_DB')
top_path = setting('CONTEXT_TOP_DB')
instances = setting('CONTEXT_INSTANCES').split()
folder = setting('CONTEXT_OUT')
band = round(float(setting('CONTEXT_BAND')) * 1000)
os.makedirs(folder, exist_ok=True)

top_db = load(top_path)
top = top_db.getChip().getBlock()
slot_db = load(slot_path)
slot = slot_db.getChip().getBlock()
die = slot.getDieArea()
outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
if outline[:2] != (0, 0):
    fail(f'the slot die starts at {outline[:2]}, not at the origin')
width, height = outline[2], outline[3]

placed = {}
for inst in top.getInsts():
    if inst.getMaster().getName() == slot.getName():
        placed[inst.getName()] = inst
if sorted(placed) != sorted(instances):
    fail(f'the top places {sorted(placed)} of {slot.getName()}, expected {sorted(instances)}')
for name in instances:
    master = placed[name].getMaster()
    if (master.getWidth(), master.getHeight()) != (width, height):
        fail(f'{name}: abstract {master.getWidth()} x {master.getHeight()} against die {width} x {height}')

top_shapes = block_shapes(top)
slot_shapes = block_shapes(slot)
print(f'{top.getName()}: {len(top_shapes)} shapes, {slot.getName()}: {len(slot_shapes)} shapes')

# Every slot pin must land on its pin in the top: this checks the
# transform, mirroring included.
for name in instances:
    orient, dx, dy = placement(placed[name])
    for term in slot.getBTerms():
        iterm = placed[name].findITerm(term.getName())
        if iterm is None or term.getSigType() in ('POWER', 'GROUND'):
            continue
        box = term.getBBox()
        mapped = to_top((box.xMin(), box.yMin(), box.xMax(), box.yMax()), orient, dx, dy)
        pin = iterm.getBBox()
        if to_slot(mapped, orient, dx, dy) != (box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            fail(f'{name}/{term.getName()}: the transform does not map back')
        if mapped != (pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax()):
            fail(f'{name}/{term.getName()}: slot pin maps to {mapped}, the top has it at {pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax()}')
print(f'pins of {len(instances)} instances checked against the top')

rows = []

# Slot with the top's wires over one instance
slot_native = native_grids(slot_shapes + pin_shapes(slot))
over = {}
for name in instances:
    orient, dx, dy = placement(placed[name])
    foreign = []
    over[name] = []
    for layer, x0, y0, x1, y1, net, kind in top_shapes:
        inside = clip(to_slot((x0, y0, x1, y1), orient, dx, dy), outline)
        if inside is None:
            continue
        foreign.append((layer, *inside))
        if kind == 'wire' and layer in SIGNAL_LAYERS:
            over[name].append((layer, inside, net))
    add_foreign(load(slot_path), foreign, slot_native, os.path.join(folder, f'slot_{name}.odb'), name, rows)

# Top with every slot's wires under it; only top shapes over a slot can
# touch them.
areas = []
for name in instances:
    box = placed[name].getBBox()
    areas.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
top_native = native_grids([shape for shape in top_shapes + pin_shapes(top)
                           if any(touches(shape[1:5], area) for area in areas)])
foreign = []
for name in instances:
    orient, dx, dy = placement(placed[name])
    for layer, x0, y0, x1, y1, net, kind in slot_shapes:
        foreign.append((layer, *to_top((x0, y0, x1, y1), orient, dx, dy)))
add_foreign(top_db, foreign, top_native, os.path.join(folder, f'{top.getName()}.odb'), top.getName(), rows)

# ==========================================================================
# Wires over the slots
# ==========================================================================
# Bands run parallel to the slot edge that faces the spine, the die's
# horizontal centre line, and are counted from that edge.
top_die = top.getDieArea()
centre = (top_die.yMin() + top_die.yMax()) / 2
under = Grid()
for layer, x0, y0, x1, y1, net, kind in slot_shapes:
    if layer == UNDER_LAYER and kind == 'wire':
        under.add((x0, y0, x1, y1), net)
bands = [(low, min(low + band, height)) for low in range(0, height, band)]


def distances(y0, y1, spine_high):
    return (height - y1, height - y0) if spine_high else (y0, y1)


def band_of(distance):
    return min(int(distance // band), len(bands) - 1)


def split(low, high):
    """Part of [low, high] in each band, as {band index: length}."""
    parts = {}
    for index, (start, end) in enumerate(bands):
        part = min(high, end) - max(low, start)
        if part > 0:
            parts[index] = part
    return parts


m4_area = defaultdict(float)
for layer, x0, y0, x1, y1, net, kind in slot_shapes:
    if layer == UNDER_LAYER and kind == 'wire':
        for spine_high in (False, True):
            for index, part in split(*distances(y0, y1, spine_high)).items():
                m4_area[spine_high, index] += (x1 - x0) * part

total = {layer: 0 for layer in SIGNAL_LAYERS}
for layer, x0, y0, x1, y1, net, kind in top_shapes:
    if kind == 'wire' and layer in SIGNAL_LAYERS:
        total[layer] += max(x1 - x0, y1 - y0)
rows.append('top\t' + '\t'.join(f'{layer}\t{total[layer] / 1000:.0f}' for layer in SIGNAL_LAYERS))

# Per band and layer: wire length (um), Metal4 area under the wires (um2)
# and Metal4 segments crossed; then the band's Metal4 area and the slot
# nets under any of the wires.
for name in instances:
    orient, dx, dy = placement(placed[name])
    edge_low = to_top((0, 0, width, 0), orient, dx, dy)[1]
    edge_high = to_top((0, height, width, height), orient, dx, dy)[1]
    spine_high = abs(edge_high - centre) < abs(edge_low - centre)
    length = defaultdict(float)
    covered = defaultdict(float)
    crossings = defaultdict(int)
    nets = defaultdict(set)
    for layer, rect, net in over[name]:
        x0, y0, x1, y1 = rect
        low, high = distances(y0, y1, spine_high)
        if x1 - x0 >= y1 - y0:
            length[layer, band_of((low + high) / 2)] += x1 - x0
        else:
            for index, part in split(low, high).items():
                length[layer, index] += part
        for other, victim in under.near(rect):
            area = overlap_area(rect, other)
            if area == 0:
                continue
            low, high = distances(max(y0, other[1]), min(y1, other[3]), spine_high)
            index = band_of((low + high) / 2)
            covered[layer, index] += area
            crossings[layer, index] += 1
            nets[index].add(victim)
    for index, (start, end) in enumerate(bands):
        fields = [f'{start / 1000:.0f}', f'{end / 1000:.0f}']
        for layer in SIGNAL_LAYERS:
            fields += [f'{length[layer, index] / 1000:.1f}', f'{covered[layer, index] / 1e6:.2f}',
                       str(crossings[layer, index])]
        fields += [f'{m4_area[spine_high, index] / 1e6:.1f}', str(len(nets[index]))]
        rows.append(f'band\t{name}\t' + '\t'.join(fields))

with open(os.path.join(folder, 'geometry.tsv'), 'w') as report:
    report.write('\n'.join(row for row in rows if not row.startswith('boxes')) + '\n')
with open(os.path.join(folder, 'boxes.tsv'), 'w') as report:
    report.write('\n'.join(row for row in rows if row.startswith('boxes')) + '\n')
print('incontext_context: done')
