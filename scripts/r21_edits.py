#!/usr/bin/env python3
# ==========================================================================
# r21_edits.py: edit list of release 2.1 in spare cells
# ==========================================================================
"""Usage:
  r21_edits.py --logic TSV --old-netlist V --old-def DEF --lef LEF... --new-netlist V
               --liberty LIB --out TSV [--check COMMITTED] [--force GATE=SPARE...]

Resolves each signal of the logic table to its release 2.0 net by function,
takes a spare of each gate's type near the logic it joins, repeats long new
nets with spare buffers, and proves nothing: it simulates the patched
release 2.0 netlist against release 2.1's synthesis, register by register,
on random values, and stops on any difference. Exit 1 on a failed rule or
a list that differs from COMMITTED, 2 on an unreadable input.
"""

import argparse
import hashlib
import os
import random
import re
import sys
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_hold_nets  # noqa: E402
import netsim  # noqa: E402
import spares  # noqa: E402

WIDTH = 8192
GATE_LIMIT = 150.0
FLOP_LIMIT = 300.0
GAP_PENALTY = 200.0
REPEAT_DISTANCE = 500.0
REPEAT_STEP = 400.0
REPEAT_CORRIDOR = 150.0
NET_PREFIX = 'eco21_'
ACCESS_MARGIN = 300
MAX_FANOUT = 8
CROSSING_COST = 20.0
CROSSING_SHARE = 0.5
ACCESS_LAYERS = ('Metal1', 'Metal2')
KIND_PINS = {'inv': ('A', 'Y'), 'buf': ('A', 'X'), 'nand2': (('A', 'B'), 'Y'), 'nor2': (('A', 'B'), 'Y'),
             'a21oi': (('A1', 'A2', 'B1'), 'Y'), 'o21ai': (('A1', 'A2', 'B1'), 'Y'),
             'mux2': (('A0', 'A1', 'S'), 'X'), 'xor2': (('A', 'B'), 'X'), 'flop': (('D',), 'Q')}
BIASED = re.compile(r'held_address_q\[([3-9]|10)\]|position_q\[([3-9]|1[0-5])\]|frame_length_q\[([4-9]|1[0-5])\]')


class Failed(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


# --------------------------------------------------------------------------
# Random values
# --------------------------------------------------------------------------
class Bias(dict):
    """Upper address, position and frame length bits are mostly zero, so
    that decodes of small addresses and positions, and frame lengths below
    the 16 words that the registers allow, are exercised."""

    def __contains__(self, name):
        return bool(BIASED.search(name))

    def __getitem__(self, name):
        def draw(simulation):
            generator = random.Random(zlib.crc32(name.encode()) + 7)
            value = simulation.mask
            for _ in range(4):
                value &= generator.getrandbits(simulation.width)
            return value
        return draw


def simulation(netlist, constants=None, aliases=None):
    fixed = {'scan_en': 0, 'test_mode': 0}
    fixed.update(constants or {})
    return netsim.Simulation(netlist, width=WIDTH, constants=fixed, bias=Bias(), aliases=aliases)


# --------------------------------------------------------------------------
# Logic table
# --------------------------------------------------------------------------
def read_logic(path):
    signals, gates, cuts = {}, [], []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failed(f'{path}: {error.strerror}')
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split('\t')
        if fields[0] == 'signal' and len(fields) == 4:
            signals[fields[1]] = {'net': fields[2], 'function': fields[3]}
        elif fields[0] in ('gate', 'flop') and len(fields) == 5:
            pins = dict(pair.split('=', 1) for pair in fields[3].split())
            gates.append({'name': fields[1], 'kind': fields[2], 'pins': pins, 'group': fields[4]})
        elif fields[0] == 'cut' and len(fields) == 4:
            instance, pin = fields[1].rsplit('/', 1)
            cuts.append({'instance': instance, 'pin': pin, 'from': fields[2], 'to': fields[3]})
        else:
            raise Failed(f'{path}:{number}: line not read: {line[:60]}')
    return signals, gates, cuts


class Functions:
    """Expressions of the signals table over register outputs."""

    def __init__(self, old, oracle):
        self.old = old
        self.oracle = oracle
        self.mask = old.mask

    def q(self, name):
        if name not in self.old.sources:
            raise Failed(f'{name} is no register output of release 2.0')
        return self.old.value(name)

    def pos(self, bit):
        return self.q(f'u_lane_aligner.position_q[{bit}]')

    def state(self, lane, code):
        bits = [self.q(f'u_lane_aligner.g_lane[{lane}].state_q[{b}]') for b in range(3)]
        value = self.mask
        for b in range(3):
            value &= bits[b] if (code >> b) & 1 else ~bits[b] & self.mask
        return value

    def lane_up(self, lane):
        return self.state(lane, 6)

    def lane_search(self, lane):
        return self.state(lane, 4)

    def frame(self, lane):
        return self.q(f'u_lane_aligner.g_lane[{lane}].frame_q')

    def scope(self):
        mask = self.mask

        def OR(*values):
            result = 0
            for value in values:
                result |= value
            return result

        def AND(*values):
            result = mask
            for value in values:
                result &= value
            return result

        def NOT(value):
            return ~value & mask

        return {'OR': OR, 'AND': AND, 'NOT': NOT, 'q': self.q, 'pos': self.pos, 'lane_up': self.lane_up,
                'lane_search': self.lane_search, 'frame': self.frame, 'ORACLE': self.oracle.net,
                'ORACLE_D': self.oracle.next_state, 'range': range}


class Oracle:
    """Nets and next states of release 2.1's synthesis, with some of its new
    registers held."""

    HELD = {'auto_realign': 'u_ahb_registers.u_register_file.auto_realign_q',
            'late_marker': 'u_ahb_registers.u_register_file.late_marker_q',
            'wdata_9': 'u_ahb_registers.u_ahb_subordinate.held_wdata_q[9]'}

    def __init__(self, netlist):
        self.netlist = netlist
        self.cache = {}
        self.registers = {}
        for instance in netlist.instances.values():
            cell = netlist.cells.get(instance.master)
            if cell and cell.sequential and 'Q' in instance.pins:
                self.registers[instance.pins['Q']] = instance.name

    def run(self, held):
        key = tuple(sorted(held.items()))
        if key not in self.cache:
            constants = {self.HELD[name]: value for name, value in held.items()}
            self.cache[key] = simulation(self.netlist, constants)
        return self.cache[key]

    def net(self, name, **held):
        run = self.run(held)
        if name not in run.functions and name not in run.sources:
            raise Failed(f'release 2.1 synthesis has no net {name}')
        return run.value(name)

    def next_state(self, register, **held):
        if register not in self.registers:
            raise Failed(f'release 2.1 synthesis has no register {register}')
        return self.run(held).next_state(self.registers[register])


# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------
class Place:
    def __init__(self, layout, netlist):
        self.layout = layout
        self.netlist = netlist
        self.net_name = {plain(name): name for name in layout.nets}
        self.instance_name = {plain(name): name for name in layout.components}
        self.driver = netlist.drivers()
        self.loads = netlist.loads()

    def instance(self, name):
        if name not in self.instance_name:
            raise Failed(f'the layout has no instance {name}')
        return self.instance_name[name]

    def net(self, name):
        if name not in self.net_name:
            raise Failed(f'the layout has no net {name}')
        return self.net_name[name]

    def at(self, instance):
        return np.array(self.layout.centre(self.instance(instance)))

    def net_points(self, net):
        points = []
        if net in self.driver:
            points.append(self.at(self.driver[net][0]))
        points += [self.at(instance) for instance, _ in self.loads.get(net, [])]
        return points

    def copies(self, net):
        """The net and every net that buffers alone derive from it."""
        found, todo = [net], [net]
        while todo:
            current = todo.pop()
            for instance, pin in self.loads.get(current, []):
                master = self.netlist.instances[instance].master
                if re.match(r'sg13g2_buf_\d+$', master) and not instance.startswith('spare_'):
                    output = self.netlist.instances[instance].pins.get('X')
                    if output and output not in found:
                        found.append(output)
                        todo.append(output)
        return found


def clock_root(netlist, driver, net):
    """The port that clocks a net through buffers and inverters alone, or
    None where a gate or mux lies on the way."""
    for _ in range(100):
        if net not in driver:
            return net
        instance = netlist.instances[driver[net][0]]
        if not re.match(r'sg13g2_(buf|inv|clkbuf|clkinv)_\d+$', instance.master):
            return None
        net = instance.pins.get('A')
    return None


class Inventory:
    """Unused spares by kind, with what taking each would leave uncovered
    and the nets that cross its output."""

    def __init__(self, place, logic_points, crossing=None):
        self.place = place
        self.points = logic_points
        self.crossing = crossing or {}
        self.free = {}
        for name, component in place.layout.components.items():
            if name.startswith(spares.PREFIX):
                kind = spares.spare_kind(name, component['master'])
                if kind != 'tie':
                    self.free.setdefault(kind, []).append(plain(name))

    def cost(self, name):
        """Each net over the output is routed again: a short one costs
        little, a long one risks its timing and antennas."""
        return sum(CROSSING_COST + CROSSING_SHARE * span for span, _ in self.crossing.get(name, {}).values())

    def usable(self, name):
        return not any(clock for _, clock in self.crossing.get(name, {}).values())

    def opens_gap(self, kind, name):
        limit = FLOP_LIMIT if kind == 'flop' else GATE_LIMIT
        rest = [other for other in self.free[kind] if other != name]
        if not rest:
            return True
        targets = np.array([self.place.layout.centre(self.place.instance(other)) for other in rest])
        nearest = np.full(len(self.points), np.inf)
        for start in range(0, len(targets), 64):
            block = targets[start:start + 64]
            distance = np.abs(self.points[:, None, :] - block[None, :, :]).sum(axis=2).min(axis=1)
            nearest = np.minimum(nearest, distance)
        return bool(nearest.max() > limit)

    def take(self, kind, target, accept=None):
        """The nearest free spare, or a slightly farther one whose use
        leaves every logic cell covered."""
        ranked = sorted((float(np.abs(self.place.at(name) - target).sum()) + self.cost(name), name)
                        for name in self.free.get(kind, []) if (not accept or accept(name)) and self.usable(name))
        if not ranked:
            raise Failed(f'no spare {kind} left')
        chosen = ranked[0][1]
        for cost, name in ranked[:8]:
            if cost > ranked[0][0] + GAP_PENALTY:
                break
            if not self.opens_gap(kind, name):
                chosen = name
                break
        self.free[kind].remove(chosen)
        return chosen


def route_position(start, end, point):
    """Distance along the L-shaped route (across, then up or down) of the
    route point nearest to a point, and the distance from it."""
    corner = np.array([end[0], start[1]])
    across = float(abs(corner[0] - start[0]))
    low, high = sorted((start[0], corner[0]))
    x = min(max(point[0], low), high)
    first = (abs(x - start[0]), abs(point[0] - x) + abs(point[1] - start[1]))
    low, high = sorted((corner[1], end[1]))
    y = min(max(point[1], low), high)
    second = (across + abs(y - corner[1]), abs(point[0] - corner[0]) + abs(point[1] - y))
    return min(first, second, key=lambda item: item[1])


def repeater_chain(inventory, start, end):
    """Spare buffers along the route, each at most REPEAT_STEP after the
    last. Where no spare stands within a step (over the slots), the last
    driver before the gap drives across it."""
    length = float(np.abs(end - start).sum())
    candidates = []
    for name in inventory.free['buf']:
        if not inventory.usable(name):
            continue
        along, off = route_position(start, end, inventory.place.at(name))
        if off <= REPEAT_CORRIDOR and 0 < along < length:
            candidates.append((along, name))
    candidates.sort()
    chain, here = [], 0.0
    while length - here > REPEAT_DISTANCE:
        ahead = [item for item in candidates if item[0] > here]
        if not ahead:
            break
        near = [item for item in ahead if item[0] - here <= REPEAT_STEP]
        if near and (length - max(near)[0] <= REPEAT_DISTANCE
                     or any(0 < other[0] - max(near)[0] <= REPEAT_STEP for other in ahead)):
            step = max(near)
        else:
            beyond = [item for item in ahead if item[0] - here > REPEAT_STEP]
            if not beyond:
                break
            step = min(beyond)
        chain.append(step[1])
        inventory.free['buf'].remove(step[1])
        here = step[0]
    return chain


def pin_rects(lef_paths):
    """Metal1 rectangles of each cell pin, in microns."""
    rects, macro, pin, layer = {}, None, None, None
    for path in lef_paths:
        for line in open(path):
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro, pin = words[1], None
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'LAYER' and pin:
                layer = words[1]
            elif words[0] == 'RECT' and pin and layer == 'Metal1':
                rects.setdefault((macro, pin), []).append(tuple(float(word) for word in words[1:5]))
            elif words[0] == 'END' and len(words) == 2 and words[1] == pin:
                pin = None
    return rects


def placed_rect(layout, instance, rect, scale):
    """A cell's rectangle in database units on the die, for rows' N and FS."""
    component = layout.components[instance]
    width, height = layout.masters[component['master']]['size']
    x1, y1, x2, y2 = rect
    if component['orient'] == 'FS':
        y1, y2 = height - y2, height - y1
    elif component['orient'] == 'S':
        x1, x2, y1, y2 = width - x2, width - x1, height - y2, height - y1
    elif component['orient'] == 'FN':
        x1, x2 = width - x2, width - x1
    elif component['orient'] != 'N':
        raise Failed(f'{instance} is turned {component["orient"]}')
    return (round((component['x'] + x1) * scale), round((component['y'] + y1) * scale),
            round((component['x'] + x2) * scale), round((component['y'] + y2) * scale))


def blocking_nets(def_path, layout, outputs, lef_paths):
    """For each output pin, the routed nets whose wires lie over it, which
    release 2.0 left open so that its router could cross it, with the span
    of each net. Such a net is routed again when the pin comes into use."""
    text = open(def_path).read()
    scale = int(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
    rects = pin_rects(lef_paths)
    boxes = []
    for instance, pin in outputs:
        master = layout.components[instance]['master']
        for rect in rects.get((master, pin), []):
            x1, y1, x2, y2 = placed_rect(layout, instance, rect, scale)
            boxes.append(((instance, pin), x1 - ACCESS_MARGIN, y1 - ACCESS_MARGIN, x2 + ACCESS_MARGIN, y2 + ACCESS_MARGIN))
    boxes.sort(key=lambda box: box[1])
    starts = [box[1] for box in boxes]
    widths = def_hold_nets.layer_widths(lef_paths[0])
    found, span, clock = {}, {}, set()
    section = def_hold_nets.nets_section(text, def_path)
    for record in def_hold_nets.records(section.group(2)):
        net = def_hold_nets.name_of(record)
        if '+ ROUTED' not in record:
            continue
        if '+ USE CLOCK' in record:
            clock.add(net)
        _, paths = def_hold_nets.special_wiring(record, widths, scale)
        low_x = low_y = float('inf')
        high_x = high_y = -float('inf')
        for path in paths:
            words = path.split()
            points = [tuple(map(int, point)) for point in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', path)]
            half = max(int(words[1]) // 2, 200)
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            shape = (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)
            low_x, low_y = min(low_x, shape[0]), min(low_y, shape[1])
            high_x, high_y = max(high_x, shape[2]), max(high_y, shape[3])
            if words[0] not in ACCESS_LAYERS:
                continue
            last = np.searchsorted(starts, shape[2])
            for key, x1, y1, x2, y2 in boxes[:last]:
                if shape[0] < x2 and shape[1] < y2 and shape[3] > y1:
                    found.setdefault(key, set()).add(net)
        span[net] = ((high_x - low_x) + (high_y - low_y)) / scale
    return {key: {net: (span[net], net in clock) for net in nets} for key, nets in found.items()}


# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------
def build(args):
    cells = netsim.read_liberty(args.liberty)
    old_netlist = netsim.Netlist(args.old_netlist, cells)
    new_netlist = netsim.Netlist(args.new_netlist, cells)
    layout = spares.Layout(args.old_def, args.lef)
    place = Place(layout, old_netlist)
    signals, gates, cuts = read_logic(args.logic)

    old = simulation(old_netlist)
    oracle = Oracle(new_netlist)
    functions = Functions(old, oracle)
    scope = functions.scope()
    report = []

    # signals of release 2.0 by function
    for name, signal in signals.items():
        net = signal['net']
        if net not in old.functions and net not in old.sources:
            raise Failed(f'signal {name}: release 2.0 has no net {net}')
        if signal['function'] == '-':
            report.append(f'# signal {name}: {net}, judged by the next states')
            continue
        wanted = eval(signal['function'], dict(scope))
        if wanted in (0, old.mask):
            raise Failed(f'signal {name}: its function is constant on the random values')
        if old.value(net) != wanted:
            raise Failed(f'signal {name}: net {net} differs from {signal["function"]}')
        report.append(f'# signal {name}: {net} = {signal["function"]}')

    # logic cells and their places
    spare_tie = {}
    for net, record in layout.nets.items():
        for instance, pin in record['pins']:
            if instance.startswith(spares.PREFIX) and spares.spare_kind(
                    instance, layout.components[instance]['master']) == 'tie':
                for load, load_pin in record['pins']:
                    if load != instance:
                        spare_tie[(plain(load), load_pin)] = (plain(instance), plain(net))
    _, _, _, logic, _ = spares.classify(layout)
    points = np.array([layout.centre(name) for name in logic])
    outputs = []
    for name, component in layout.components.items():
        if name.startswith(spares.PREFIX):
            kind = spares.spare_kind(name, component['master'])
            if kind != 'tie':
                outputs.append((name, KIND_PINS[kind][1]))
    crossing = blocking_nets(args.old_def, layout, outputs, args.lef)
    inventory = Inventory(place, points, {plain(instance): nets for (instance, _), nets in crossing.items()})

    # group anchors: the existing nets and pins that each group joins
    names = {gate['name'] for gate in gates}

    def anchors(gate):
        found = []
        for value in gate['pins'].values():
            if value.startswith('n:'):
                found += place.net_points(signals[value[2:]]['net'])
        for cut in cuts:
            if cut['to'] == gate['name']:
                found.append(place.at(cut['instance']))
        return found

    group_points = {}
    for gate in gates:
        group_points.setdefault(gate['group'], []).extend(anchors(gate))
    centre = {group: np.mean(found, axis=0) for group, found in group_points.items() if found}

    # flops only on leaves of the ungated core clock
    def core_leaf(name):
        instance = old_netlist.instances[name]
        return clock_root(old_netlist, place.driver, instance.pins.get('CLK')) == 'core_clk'

    forced = dict(pair.split('=', 1) for pair in args.force)
    taken = {}
    for gate in gates:
        own = anchors(gate)
        if gate['group'].startswith('near:'):
            target = place.at(gate['group'][5:])
        elif gate['group'] not in centre:
            raise Failed(f'{gate["name"]}: its group {gate["group"]} joins no existing net')
        elif own:
            target = (np.mean(own, axis=0) + centre[gate['group']]) / 2
        else:
            target = centre[gate['group']]
        accept = core_leaf if gate['kind'] == 'flop' else None
        if gate['name'] in forced:
            taken[gate['name']] = forced[gate['name']]
            inventory.free[gate['kind']].remove(forced[gate['name']])
            continue
        taken[gate['name']] = inventory.take(gate['kind'], target, accept)

    # nets: each input is the copy of its signal nearest to the gate
    def source_net(value, at):
        if value == '0':
            return None
        if value.startswith('n:'):
            copies = [net for net in place.copies(signals[value[2:]]['net']) if room(net)]
            if not copies:
                raise Failed(f'signal {value[2:]}: every copy drives {MAX_FANOUT} inputs already')
            chosen = min(copies, key=lambda net: min(float(np.abs(point - at).sum())
                                                     for point in place.net_points(net)))
            added[chosen] = added.get(chosen, 0) + 1
            return chosen
        if value in names:
            return output_net(value)
        raise Failed(f'input {value} is neither a signal, a gate nor a tie')

    def output_net(name):
        gate = next(gate for gate in gates if gate['name'] == name)
        return name if gate['kind'] == 'flop' else NET_PREFIX + name

    # an existing net takes new loads only within the fanout limit
    added = {}

    def room(net):
        return len(place.loads.get(net, [])) + added.get(net, 0) < MAX_FANOUT

    connections = {}
    for gate in gates:
        spare = taken[gate['name']]
        at = place.at(spare)
        inputs, output = KIND_PINS[gate['kind']]
        inputs = (inputs,) if isinstance(inputs, str) else inputs
        for pin in inputs:
            if pin not in gate['pins']:
                raise Failed(f'{gate["name"]}: no input {pin}')
            connections[(spare, pin)] = source_net(gate['pins'][pin], at)
        connections[(spare, output)] = output_net(gate['name'])

    # flops: clock stays, reset from the nearest register on the reference reset
    reference = old_netlist.instances[next(name for name in old_netlist.instances
                                           if name.startswith('u_ahb_registers.u_register_file.realign_q$'))]
    reset_value = old.value(reference.pins['RESET_B'])
    resets = [(name, instance.pins['RESET_B']) for name, instance in old_netlist.instances.items()
              if 'RESET_B' in instance.pins and not name.startswith(spares.PREFIX)
              and instance.master in cells and cells[instance.master].sequential
              and old.value(instance.pins['RESET_B']) == reset_value]
    for gate in gates:
        if gate['kind'] != 'flop':
            continue
        spare = taken[gate['name']]
        at = place.at(spare)
        nearest = min((item for item in resets if room(item[1])),
                      key=lambda item: float(np.abs(place.at(item[0]) - at).sum()))
        connections[(spare, 'RESET_B')] = nearest[1]
        added[nearest[1]] = added.get(nearest[1], 0) + 1

    # repeaters on long new nets, along the route from driver to sink
    repeaters = []
    for gate in gates:
        net = output_net(gate['name'])
        start = place.at(taken[gate['name']])
        sinks = [(spare, pin) for (spare, pin), value in connections.items()
                 if value == net and pin not in ('Y', 'X', 'Q')]
        sinks += [(cut['instance'], cut['pin']) for cut in cuts if cut['to'] == gate['name']]
        for sink, pin in sinks:
            end = place.at(sink)
            if float(np.abs(end - start).sum()) <= REPEAT_DISTANCE:
                continue
            chain = repeater_chain(inventory, start, end)
            previous = net
            for index, buffer in enumerate(chain, 1):
                repeated = f'{net}_r{index}'
                connections[(buffer, 'A')] = previous
                connections[(buffer, 'X')] = repeated
                repeaters.append((buffer, gate['name'], index, previous, repeated))
                previous = repeated
            if (sink, pin) in connections:
                connections[(sink, pin)] = previous
            else:
                for cut in cuts:
                    if (cut['instance'], cut['pin']) == (sink, pin):
                        cut['net'] = previous

    # nets over the spare outputs that now carry a signal
    blockers = {}
    for (spare, pin), net in connections.items():
        if pin in ('Y', 'X', 'Q') and net is not None:
            for crossing_net in crossing.get((place.instance(spare), pin), {}):
                blockers.setdefault(crossing_net, set()).add(f'{place.instance(spare)}/{pin}')

    return {'clock_root': lambda name: clock_root(old_netlist, place.driver, old_netlist.instances[name].pins.get('CLK')),
            'blockers': blockers, 'cells': cells, 'old_netlist': old_netlist, 'new_netlist': new_netlist, 'layout': layout,
            'place': place, 'signals': signals, 'gates': gates, 'cuts': cuts, 'taken': taken,
            'connections': connections, 'repeaters': repeaters, 'spare_tie': spare_tie, 'report': report,
            'output_net': output_net, 'old': old}


# --------------------------------------------------------------------------
# Patched netlist against release 2.1's synthesis
# --------------------------------------------------------------------------
def verify(result):
    netlist = result['old_netlist']
    for (spare, pin), net in result['connections'].items():
        instance = netlist.instances[spare]
        if net is None:
            continue
        instance.pins[pin] = net
    for cut in result['cuts']:
        instance = netlist.instances[cut['instance']]
        if instance.pins.get(cut['pin']) != cut['from']:
            raise Failed(f'{cut["instance"]}/{cut["pin"]} is not on {cut["from"]}')
        instance.pins[cut['pin']] = cut.get('net', result['output_net'](cut['to']))

    # registers match by instance name, the spares in use by their output net
    registers = {}
    for instance in result['new_netlist'].instances.values():
        cell = result['cells'].get(instance.master)
        if cell and cell.sequential:
            registers[instance.name] = instance
    by_output = {}
    for instance in netlist.instances.values():
        cell = result['cells'].get(instance.master)
        if cell and cell.sequential and 'Q' in instance.pins:
            by_output[instance.pins['Q']] = instance.name
    match = {}
    for name, instance in registers.items():
        if name in netlist.instances:
            match[name] = name
        elif instance.pins.get('Q') in by_output:
            match[name] = by_output[instance.pins['Q']]
    missing = sorted(set(registers) - set(match))
    if missing:
        raise Failed(f'{len(missing)} registers of release 2.1 have no match: {" ".join(missing[:5])}')
    patched = simulation(netlist, aliases={mine: name for name, mine in match.items() if mine != name})
    new = simulation(result['new_netlist'])
    differ = []
    for name, mine in sorted(match.items()):
        q = name
        if patched.next_state(mine) != new.next_state(name):
            differ.append(f'{q} next state')
        ours = netlist.instances[mine].pins.get('RESET_B')
        theirs = result['new_netlist'].instances[name].pins.get('RESET_B')
        if (ours is None) != (theirs is None) or (ours and patched.value(ours) != new.value(theirs)):
            differ.append(f'{q} reset')
    for port in netlist.outputs:
        if port.startswith('scan_out'):
            continue
        if patched.value(port) != new.value(port):
            differ.append(f'output {port}')
    if differ:
        raise Failed(f'the patched netlist differs from release 2.1 in {len(differ)} places: '
                     + ', '.join(differ[:8]))
    return len(registers)


# --------------------------------------------------------------------------
# List
# --------------------------------------------------------------------------
def write(result, path, inputs, registers):
    place = result['place']
    layout = result['layout']
    rows = []
    purpose = {gate['name']: gate for gate in result['gates']}
    spare_of = {}
    for name, spare in result['taken'].items():
        spare_of[spare] = name
    for buffer, gate, index, _, _ in result['repeaters']:
        spare_of[buffer] = f'{gate} repeater {index}'

    # spares in use; a flop keeps its clock, a leaf of the ungated core tree
    for spare in sorted(spare_of):
        instance = place.instance(spare)
        x, y = layout.centre(instance)
        function = spare_of[spare]
        if spares.spare_kind(instance, layout.components[instance]['master']) == 'flop':
            clock = layout.pin_net[(instance, 'CLK')]
            if result['clock_root'](spare) != 'core_clk':
                raise Failed(f'{instance} is clocked by {clock}, no leaf of the ungated core clock')
            function += f', clock {clock} (core_clk, ungated)'
        rows.append(('spare', instance, layout.components[instance]['master'], '-', '-', '-',
                     f'{x:.3f}', f'{y:.3f}', function))

    # pins
    freed = {}
    touched = set()
    new_nets = set()
    for (spare, pin), net in sorted(result['connections'].items()):
        instance = place.instance(spare)
        before = layout.pin_net.get((instance, pin), 'open')
        if net is None:
            continue
        after = place.net_name.get(net, net)
        if before == after:
            continue
        x, y = layout.centre(instance)
        rows.append(('pin', instance, layout.components[instance]['master'], pin, before, after,
                     f'{x:.3f}', f'{y:.3f}', spare_of[spare]))
        if (spare, pin) in result['spare_tie']:
            tie, _ = result['spare_tie'][(spare, pin)]
            freed.setdefault(tie, set()).add((spare, pin))
        if before != 'open':
            touched.add(before)
        if net in place.net_name:
            touched.add(place.net_name[net])
        else:
            new_nets.add(net)
    for cut in result['cuts']:
        instance = place.instance(cut['instance'])
        x, y = layout.centre(instance)
        after = cut.get('net', result['output_net'](cut['to']))
        rows.append(('pin', instance, layout.components[instance]['master'], cut['pin'],
                     place.net(cut['from']), place.net_name.get(after, after), f'{x:.3f}', f'{y:.3f}', 'cut'))
        touched.add(place.net(cut['from']))

    # nets
    for net in sorted(new_nets):
        rows.append(('net', '-', '-', '-', '-', net, '-', '-', 'new'))
    for net in sorted(touched):
        rows.append(('net', '-', '-', '-', net, net, '-', '-', 'rerouted'))
    blockers = {net: pins for net, pins in result['blockers'].items() if net not in touched}
    for net in sorted(blockers):
        rows.append(('net', '-', '-', '-', net, net, '-', '-', 'rerouted off ' + ' '.join(sorted(blockers[net]))))

    # tie cells left without a load
    for tie, pins in sorted(freed.items()):
        instance = place.instance(tie)
        net = layout.pin_net[(instance, 'L_LO')]
        loads = {(plain(load), pin) for load, pin in layout.nets[net]['pins'] if load != instance}
        if loads <= pins:
            x, y = layout.centre(instance)
            rows.append(('tie', instance, layout.components[instance]['master'], 'L_LO', net, '-',
                         f'{x:.3f}', f'{y:.3f}', 'no load left'))

    counts = {}
    for row in rows:
        if row[0] == 'spare':
            kind = spares.spare_kind(row[1], row[2])
            counts[kind] = counts.get(kind, 0) + 1
    lines = ['# r21_edits.tsv: metal-only edits of release 2.1 in release 2.0\'s spare cells',
             '# Generated by scripts/r21_edits.py; do not edit.']
    lines += [f'# input {name} sha256 {digest}' for name, digest in inputs]
    lines += result['report']
    lines.append(f'# patched release 2.0 netlist equals release 2.1 synthesis at {registers} registers '
                 f'and every functional output on {WIDTH} random vectors')
    lines.append('# spares used: ' + ', '.join(f'{kind} {count}' for kind, count in sorted(counts.items())))
    lines.append(f'# nets: {len(new_nets)} new, {len(touched)} rerouted for their pins, {len(blockers)} rerouted off '
                 f'the spare outputs that now drive, {len(new_nets) + len(touched) + len(blockers)} in all')
    lines.append('kind\tinstance\tcell\tpin\tfrom_net\tto_net\tx_um\ty_um\tfunction')
    lines += ['\t'.join(row) for row in rows]
    with open(path, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    return counts, len(new_nets), len(touched) + len(blockers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--logic', required=True)
    parser.add_argument('--old-netlist', required=True)
    parser.add_argument('--old-def', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--new-netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--check')
    parser.add_argument('--force', nargs='*', default=[], metavar='GATE=SPARE',
                        help='a spare for a gate, as a test of the rules that judge the choice')
    args = parser.parse_args()
    try:
        for path in [args.logic, args.old_netlist, args.old_def, args.new_netlist, args.liberty] + args.lef:
            if not os.path.isfile(path):
                print(f'r21_edits: missing input {path}', file=sys.stderr)
                return 2
        inputs = [(os.path.basename(path), hashlib.sha256(open(path, 'rb').read()).hexdigest())
                  for path in (args.logic, args.old_netlist, args.old_def, args.new_netlist)]
        result = build(args)
        registers = verify(result)
        counts, new, touched = write(result, args.out, inputs, registers)
    except (Failed, spares.Unreadable, ValueError) as error:
        print(f'r21_edits: FAIL {error}', file=sys.stderr)
        return 1
    print(f'r21_edits: {sum(counts.values())} spares ({", ".join(f"{k} {v}" for k, v in sorted(counts.items()))}), '
          f'{new} new nets, {touched} rerouted, equal to release 2.1 at {registers} registers')
    if args.check:
        if not os.path.isfile(args.check):
            print(f'r21_edits: no committed list {args.check}', file=sys.stderr)
            return 2
        if open(args.check).read() != open(args.out).read():
            print(f'r21_edits: FAIL the edit list differs from {args.check}', file=sys.stderr)
            return 1
        print(f'r21_edits: the edit list equals {args.check}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
