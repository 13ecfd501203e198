#!/usr/bin/env python3
# ==========================================================================
# spares.py: spare cells of a layout, checked and listed
# ==========================================================================
"""Usage:
  spares.py check DEF --lef LEF... [--min N] [--gate-limit UM] [--flop-limit UM]
                      [--tie-fanout N] [--list CSV]
  spares.py area DEF --lef LEF...
  spares.py strip DEF OUT
  spares.py drop DEF OUT [--cluster NAME | --lef LEF...]

Spares are the instances named spare_*, a cluster's cells spare_cNN_*.
check exits 1 on a missed limit; every command exits 2 on a missing or
unreadable input.
"""

import argparse
import re
import sys

import numpy as np

PREFIX = 'spare_'
GATES = ('inv', 'buf', 'nand2', 'nor2', 'a21oi', 'o21ai', 'mux2', 'xor2')
FLOP_CLOCK = 'CLK'
NOT_LOGIC = re.compile(r'fill|tap|antenna|decap')
ROTATED = {'E', 'W', 'FE', 'FW'}


class Unreadable(Exception):
    pass


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------
def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f'{path}: {error.strerror}')
        macro = site = pin = None
        for line in text.splitlines():
            words = line.replace(';', ' ').split()
            if not words:
                continue
            key = words[0]
            if key == 'MACRO' and len(words) == 2:
                macro = {'class': '', 'size': None, 'inputs': [], 'outputs': []}
                masters[words[1]] = macro
                site = pin = None
            elif key == 'SITE' and len(words) == 2 and macro is None:
                site = words[1]
            elif key == 'END' and len(words) == 2 and macro is not None and words[1] in masters:
                macro = None
            elif key == 'END' and len(words) == 2 and words[1] == site:
                site = None
            elif key == 'CLASS' and macro is not None and pin is None:
                macro['class'] = ' '.join(words[1:])
            elif key == 'SIZE' and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None:
                    macro['size'] = size
                elif site is not None:
                    sites[site] = size
            elif key == 'PIN' and macro is not None:
                pin = {'name': words[1], 'direction': '', 'use': 'SIGNAL'}
            elif key == 'DIRECTION' and pin is not None:
                pin['direction'] = words[1]
            elif key == 'USE' and pin is not None:
                pin['use'] = words[1]
            elif key == 'END' and pin is not None and len(words) == 2 and words[1] == pin['name']:
                if pin['use'] not in ('POWER', 'GROUND'):
                    if pin['direction'] == 'INPUT':
                        macro['inputs'].append(pin['name'])
                    elif pin['direction'] == 'OUTPUT':
                        macro['outputs'].append(pin['name'])
                pin = None
    if not masters:
        raise Unreadable('no MACRO in the LEF files')
    return masters, sites


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------
def section(text, name, path):
    match = re.search(rf'^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b', text, re.S | re.M)
    if not match:
        raise Unreadable(f'{path}: no {name} section')
    return match


def records(body, path, name):
    """Records of a section body, each '- NAME ...' up to its ';'."""
    found = []
    for record in body.split(';')[:-1]:
        record = record.strip()
        if not record.startswith('-'):
            raise Unreadable(f'{path}: {name} record without a leading "-": {record[:60]}')
        found.append(record)
    if body.split(';')[-1].strip():
        raise Unreadable(f'{path}: {name} ends in an unfinished record')
    return found


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f'{path}: {error.strerror}')
    units = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
    design = re.search(r'^\s*DESIGN\s+(\S+)\s*;', text, re.M)
    if not units or not design:
        raise Unreadable(f'{path}: no UNITS or DESIGN line')
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r'^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)'
                             r'\s+STEP\s+(-?\d+)\s+(-?\d+)', text, re.M):
        site, x, y, orient, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, orient, int(across), int(up),
                     int(step_x) / scale, int(step_y) / scale))

    components = {}
    placement = re.compile(r'\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)')
    for record in records(section(text, 'COMPONENTS', path).group(2), path, 'COMPONENTS'):
        words = record.split()
        if len(words) < 3:
            raise Unreadable(f'{path}: short component record: {record[:60]}')
        place = placement.search(record)
        if not place:
            raise Unreadable(f'{path}: component {words[1]} is not placed')
        components[words[1]] = {'master': words[2], 'x': int(place.group(2)) / scale,
                                'y': int(place.group(3)) / scale, 'orient': place.group(4)}

    nets = {}
    connection = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)')
    for record in records(section(text, 'NETS', path).group(2), path, 'NETS'):
        head = re.split(r'\s\+\s', ' ' + record[1:] + ' ', maxsplit=1)
        words = head[0].split()
        if not words:
            raise Unreadable(f'{path}: net record without a name')
        pins = [(inst, pin) for inst, pin in connection.findall(head[0]) if inst != 'PIN']
        nets[words[0]] = {'pins': pins, 'clock': bool(re.search(r'\+\s*USE\s+CLOCK\b', record))}
    return design.group(1), scale, rows, components, nets


# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------
def spare_kind(name, master):
    """Kind of a spare from its master: a gate type, flop or tie."""
    base = re.sub(r'^sg13g2_', '', master)
    base = re.sub(r'_\d+$', '', base)
    if base.startswith('tie'):
        return 'tie'
    if re.match(r's?df', base):
        return 'flop'
    if base in GATES:
        return base
    raise Unreadable(f'{name}: {master} is no known kind of spare')


def cluster_of(name):
    match = re.match(PREFIX + r'(c\d+)_', name)
    return match.group(1) if match else name


class Layout:
    def __init__(self, def_path, lef_paths):
        self.design, _, self.rows, self.components, self.nets = read_def(def_path)
        self.masters, self.sites = read_lefs(lef_paths)
        for name, component in self.components.items():
            if component['master'] not in self.masters:
                raise Unreadable(f'{def_path}: {name} is a {component["master"]}, which no LEF holds')
        self.pin_net = {}
        for net, record in self.nets.items():
            for inst, pin in record['pins']:
                self.pin_net[(inst, pin)] = net

    def size(self, name):
        component = self.components[name]
        width, height = self.masters[component['master']]['size']
        return (height, width) if component['orient'] in ROTATED else (width, height)

    def centre(self, name):
        width, height = self.size(name)
        component = self.components[name]
        return component['x'] + width / 2, component['y'] + height / 2

    def area(self, name):
        width, height = self.size(name)
        return width * height

    def core(self):
        """Bounding box of the rows, as the layout tool takes the core."""
        if not self.rows:
            raise Unreadable('the DEF has no ROW')
        boxes = []
        for site, x, y, orient, across, up, step_x, step_y in self.rows:
            if site not in self.sites:
                raise Unreadable(f'no LEF holds the site {site}')
            width, height = self.sites[site]
            if orient in ROTATED:
                width, height = height, width
            boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
        boxes = np.array(boxes)
        return boxes[:, 0].min(), boxes[:, 1].min(), boxes[:, 2].max(), boxes[:, 3].max()

    def clock_cells(self):
        """Cells that drive a clock net: the trunk and the trees."""
        found = set()
        for record in self.nets.values():
            if record['clock']:
                for inst, pin in record['pins']:
                    master = self.masters[self.components[inst]['master']] if inst in self.components else None
                    if master and pin in master['outputs']:
                        found.add(inst)
        return found


def classify(layout):
    """Spares by kind, their ties, spares in use, and the logic cells: every
    standard cell but spares, ties of spares, fill, taps, antenna diodes,
    decaps and the clock tree, whose trunk stands in the channels."""
    spares, ties, used, logic = {}, {}, [], []
    clock_cells = layout.clock_cells()
    skipped_clock = 0
    for name, component in layout.components.items():
        master = layout.masters[component['master']]
        if name.startswith(PREFIX):
            kind = spare_kind(name, component['master'])
            if kind == 'tie':
                ties[name] = component
                continue
            loads = [layout.nets[layout.pin_net[(name, pin)]]['pins'] for pin in master['outputs']
                     if (name, pin) in layout.pin_net]
            if any(len(pins) > 1 for pins in loads):
                used.append(name)
            else:
                spares.setdefault(kind, []).append(name)
        elif master['class'].startswith('CORE') and not NOT_LOGIC.search(component['master']):
            if name in clock_cells:
                skipped_clock += 1
            else:
                logic.append(name)
    return spares, ties, used, logic, skipped_clock


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------
def check(args):
    layout = Layout(args.def_file, args.lef)
    failed = False

    def rule(ok, text):
        nonlocal failed
        print(('pass  ' if ok else 'FAIL  ') + text)
        failed |= not ok

    spares, ties, used, logic, skipped_clock = classify(layout)
    if not logic:
        raise Unreadable(f'{args.def_file}: no logic cell')

    count = sum(len(names) for names in spares.values())
    clusters = {cluster_of(name) for names in spares.values() for name in names}
    print(f'info  {layout.design}: {len(logic)} logic cells ({skipped_clock} clock tree cells left out), '
          f'{count} spares in {len(clusters)} clusters, {len(ties)} tie cells, {len(used)} spares in use')
    for kind in GATES + ('flop',):
        masters = sorted({layout.components[name]['master'] for name in spares.get(kind, [])})
        print(f'info  {kind:6s} {len(spares.get(kind, [])):5d}  {" ".join(masters)}')
    for name in used:
        print(f'info  in use: {name} ({layout.components[name]["master"]})')

    rule(count >= args.min, f'{count} spare gates and flops, wanted at least {args.min}')

    # Distances
    points = np.array([layout.centre(name) for name in logic])
    for kind in GATES + ('flop',):
        limit = args.flop_limit if kind == 'flop' else args.gate_limit
        names = spares.get(kind, [])
        if not names:
            rule(False, f'{kind}: no spare, wanted one within {limit:g} um of every logic cell')
            continue
        targets = np.array([layout.centre(name) for name in names])
        nearest = np.full(len(points), np.inf)
        for start in range(0, len(targets), 64):
            block = targets[start:start + 64]
            distance = np.abs(points[:, None, :] - block[None, :, :]).sum(axis=2).min(axis=1)
            nearest = np.minimum(nearest, distance)
        worst = int(nearest.argmax())
        x, y = points[worst]
        rule(nearest[worst] <= limit,
             f'{kind}: largest distance {nearest[worst]:.1f} um, from {logic[worst]} at {x:.1f} {y:.1f}, '
             f'wanted {limit:g} at most')

    # Ties, inputs and outputs
    fanouts = {}
    for name in ties:
        outputs = layout.masters[ties[name]['master']]['outputs']
        nets = [layout.pin_net[(name, pin)] for pin in outputs if (name, pin) in layout.pin_net]
        fanouts[name] = sum(len(layout.nets[net]['pins']) - 1 for net in nets)
    largest = max(fanouts.values(), default=0)
    over = [name for name, fanout in fanouts.items() if fanout > args.tie_fanout]
    idle = [name for name, fanout in fanouts.items() if fanout == 0]
    rule(not over, f'{len(ties)} tie cells drive {largest} inputs at most, wanted {args.tie_fanout} at most '
                   f'{" ".join(over[:5])}')
    rule(not idle, f'every spare tie cell drives an input {" ".join(idle[:5])}')

    tie_nets = {layout.pin_net[(name, pin)] for name in ties
                for pin in layout.masters[ties[name]['master']]['outputs'] if (name, pin) in layout.pin_net}
    open_inputs, clockless = [], []
    for kind, names in spares.items():
        for name in names:
            for pin in layout.masters[layout.components[name]['master']]['inputs']:
                net = layout.pin_net.get((name, pin))
                if kind == 'flop' and pin == FLOP_CLOCK:
                    if net is None or net in tie_nets or len(layout.nets[net]['pins']) < 2:
                        clockless.append(name)
                elif net not in tie_nets:
                    open_inputs.append(f'{name}/{pin}')
    rule(not open_inputs, f'every spare input but the flops\' clocks is tied {" ".join(open_inputs[:5])}')
    rule(not clockless, f'every spare flop is on a clock net {" ".join(clockless[:5])}')

    print_area(layout, spares, ties, used)

    if args.list:
        write_list(args, layout, spares, ties, used)
    return 1 if failed else 0


def print_area(layout, spares, ties, used):
    left, bottom, right, top = layout.core()
    core = (right - left) * (top - bottom)
    spare_names = set(ties) | set(used) | {name for names in spares.values() for name in names}
    spare_area = sum(layout.area(name) for name in spare_names)
    logic_area = 0.0
    for name, component in layout.components.items():
        if name in spare_names or 'fill' in component['master']:
            continue
        logic_area += layout.area(name)
    print(f'info  utilization of the core ({right - left:.2f} x {top - bottom:.2f} um): '
          f'cells and macros {100 * logic_area / core:.1f} %, spares and their ties {100 * spare_area / core:.2f} % '
          f'({spare_area:.0f} um2), together {100 * (logic_area + spare_area) / core:.1f} %')


def write_list(args, layout, spares, ties, used):
    lines = [f'# spares.py: spare cells of {layout.design} from {args.def_file}',
             'instance,cell,kind,x_um,y_um,orient,inputs']
    entries = [(name, kind) for kind, names in spares.items() for name in names]
    entries += [(name, 'used') for name in used] + [(name, 'tie') for name in ties]
    for name, kind in sorted(entries):
        component = layout.components[name]
        master = layout.masters[component['master']]
        pins = master['outputs'] if kind == 'tie' else master['inputs']
        nets = ' '.join(f'{pin}={layout.pin_net.get((name, pin), "open")}' for pin in pins)
        lines.append(f'{name},{component["master"]},{kind},{component["x"]:.3f},{component["y"]:.3f},'
                     f'{component["orient"]},{nets}')
    with open(args.list, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print(f'info  {len(entries)} cells listed in {args.list}')


def area(args):
    layout = Layout(args.def_file, args.lef)
    spares, ties, used = {}, {}, []
    for name, component in layout.components.items():
        if name.startswith(PREFIX):
            if spare_kind(name, component['master']) == 'tie':
                ties[name] = component
            else:
                spares.setdefault('spare', []).append(name)
    print_area(layout, spares, ties, used)
    return 0


# --------------------------------------------------------------------------
# DEF copies without spares
# --------------------------------------------------------------------------
def without(source, target, doomed):
    """Copies a DEF without the instances that doomed() takes, their nets
    (the tie nets, named as they are) and their pins on other nets."""
    try:
        text = open(source).read()
    except OSError as error:
        raise Unreadable(f'{source}: {error.strerror}')

    match = section(text, 'COMPONENTS', source)
    kept, removed = [], set()
    for record in records(match.group(2), source, 'COMPONENTS'):
        name = record.split()[1]
        if doomed(name):
            removed.add(name)
        else:
            kept.append(record)
    if not removed:
        raise Unreadable(f'{source}: no instance to take out')
    body = ''.join(f'\n    {record} ;' for record in kept)
    text = text[:match.start(1)] + f'{len(kept)} ;{body}\n' + text[match.end(2):]

    match = section(text, 'NETS', source)
    kept = []
    for record in records(match.group(2), source, 'NETS'):
        name = record[1:].split()[0]
        if doomed(name):
            continue
        for inst in removed & set(re.findall(r'\(\s*(\S+)\s+\S+\s*\)', record.split(' + ')[0])):
            record = re.sub(r'\(\s*' + re.escape(inst) + r'\s+\S+\s*\)\s*', '', record)
        kept.append(record)
    body = ''.join(f'\n    {record} ;' for record in kept)
    text = text[:match.start(1)] + f'{len(kept)} ;{body}\n' + text[match.end(2):]
    with open(target, 'w') as out:
        out.write(text)
    return removed


def strip(args):
    removed = without(args.def_file, args.out, lambda name: name.startswith(PREFIX))
    print(f'spares.py: {len(removed)} spare and tie cells taken out of {args.out}')
    return 0


def drop(args):
    cluster = args.cluster
    if cluster == 'auto':
        # The cluster whose loss leaves the largest hole, from the logic
        # cells' distances to the nearest and the next cluster
        if not args.lef:
            raise Unreadable('drop --cluster auto needs the LEF files')
        layout = Layout(args.def_file, args.lef)
        spares, _, _, logic, _ = classify(layout)
        spots = {}
        for names in spares.values():
            for name in names:
                spots.setdefault(cluster_of(name), []).append(layout.centre(name))
        if len(spots) < 2 or not logic:
            raise Unreadable(f'{args.def_file}: fewer than two spare clusters, or no logic cell')
        names = sorted(spots)
        centres = np.array([np.mean(spots[name], axis=0) for name in names])
        cells = np.array([layout.centre(name) for name in logic])
        hole = np.zeros(len(names))
        for start in range(0, len(cells), 4096):
            distance = np.abs(cells[start:start + 4096, None, :] - centres[None, :, :]).sum(axis=2)
            order = np.argsort(distance, axis=1)[:, :2]
            second = np.take_along_axis(distance, order[:, 1:2], axis=1)[:, 0]
            np.maximum.at(hole, order[:, 0], second)
        cluster = names[int(hole.argmax())]
    removed = without(args.def_file, args.out, lambda name: name.startswith(f'{PREFIX}{cluster}_'))
    print(f'spares.py: cluster {cluster} ({len(removed)} cells) taken out of {args.out}')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Spare cells of a layout')
    commands = parser.add_subparsers(dest='command', required=True)
    checking = commands.add_parser('check')
    checking.add_argument('def_file')
    checking.add_argument('--lef', nargs='+', required=True)
    checking.add_argument('--min', type=int, default=0)
    checking.add_argument('--gate-limit', type=float, default=150.0)
    checking.add_argument('--flop-limit', type=float, default=300.0)
    checking.add_argument('--tie-fanout', type=int, default=8)
    checking.add_argument('--list')
    measuring = commands.add_parser('area')
    measuring.add_argument('def_file')
    measuring.add_argument('--lef', nargs='+', required=True)
    stripping = commands.add_parser('strip')
    stripping.add_argument('def_file')
    stripping.add_argument('out')
    dropping = commands.add_parser('drop')
    dropping.add_argument('def_file')
    dropping.add_argument('out')
    dropping.add_argument('--cluster', default='auto')
    dropping.add_argument('--lef', nargs='+')
    args = parser.parse_args()
    try:
        return {'check': check, 'area': area, 'strip': strip, 'drop': drop}[args.command](args)
    except Unreadable as error:
        print(f'spares.py: {error}', file=sys.stderr)
        return 2


if __name__ == '__main__':
    sys.exit(main())
