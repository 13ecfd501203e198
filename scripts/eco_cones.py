#!/usr/bin/env python3
# ==========================================================================
# eco_cones.py: netlist edits of a functional ECO
# ==========================================================================
"""eco_cones.py ROUTED.v ROUTED.def PATCHED.v REGISTERS EDITS.tcl SUMMARY.txt LIB [LIB ..]

Compares the routed netlist with the synthesized netlist of the patched RTL
and writes the edits that bring the patched logic into the routed layout.

Every net of both netlists gets a number that depends only on the function
of the gates before it, down to registers, macros and ports, which match
by name. Sizes, buffers, inverter pairs and swapped pins drop out. A
register whose next state has another number in the patched netlist has
changed. Its fan-in cone is copied from the patched netlist, gate by gate,
until it reaches a net that the routed netlist already has; that net is
used as it stands. The registers' inputs then move to the copied cones,
and the gates that only the old cones used are left for the layout to
sweep. The dead gates are listed here too, for the sign-off's frozen
placement, whose except list must name them.
"""

import re
import sys
from collections import defaultdict

# ==========================================================================
# Liberty
# ==========================================================================


def read_liberty(paths):
    """{cell: {"inputs": [pins], "outputs": {pin: function or None}}}"""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = _group(text, match.end() - 1)
            inputs, outputs = [], {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = _group(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) in ("output", "inout"):
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = {"inputs": inputs, "outputs": outputs}
    return cells


def _group(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


# ==========================================================================
# Netlists
# ==========================================================================

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """(ports {name: direction}, instances {name: (cell, {pin: net})}); bus ports are split into bits."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index("module"):text.index("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declaration:
            direction, high, low, names = declaration.groups()
            for name in re.findall(NAME, names):
                name = plain(name)
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        cell = re.match(r"(%s)\s+(%s)\s*\((.*)\)$" % (NAME, NAME), statement, re.S)
        if not cell or cell.group(1) in ("module", "wire", "reg", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(%s)\s*\(\s*([^()]*?)\s*\)" % NAME, cell.group(3)):
            if net.startswith("{"):
                # a bus of a macro, its most significant bit first
                items = [item for item in net.strip("{} \n").split(",")]
                for index, item in enumerate(items):
                    pins[f"{plain(pin)}[{len(items) - 1 - index}]"] = plain(item)
            elif net:
                pins[plain(pin)] = plain(net)
        instances[plain(cell.group(2))] = (plain(cell.group(1)), pins)
    return ports, instances


CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}

# the kit Liberty's max_fanout, and the buffer that splits a net over it
FANOUT = 8
FANOUT_BUFFER = "sg13g2_buf_2"


def read_places(path):
    """{instance: (x, y)} of the placed and fixed components of a DEF, in its units."""
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    for match in pattern.finditer(open(path).read()):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not places:
        raise SystemExit(f"eco_cones.py: {path} places no component")
    return places


# ==========================================================================
# Net signatures
# ==========================================================================
# Every net gets the values it takes over a set of random input words,
# with the registers', macros' and ports' outputs as inputs, matched by
# name between the two netlists. Some words are biased towards ones or
# zeros, so that wide AND and OR terms (a timer's tick, a state decode)
# also take both values. Two nets with one signature are taken as equal;
# the equivalence check of the final netlist against the patched RTL is
# the proof.

WORDS = 4096
BIASES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97)
MASK = (1 << WORDS) - 1


class Signatures:
    def __init__(self, seed=1):
        import random
        self.random = random.Random(seed)
        self.known = {}

    def source(self, key):
        if key not in self.known:
            value = 0
            share = WORDS // len(BIASES)
            for index, bias in enumerate(BIASES):
                for word in range(share):
                    if self.random.random() < bias:
                        value |= 1 << (index * share + word)
            self.known[key] = value
        return self.known[key]


def compile_function(function, pins):
    """Bitwise evaluator of a Liberty function over pins; None if it reads internal state."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    if names - set(pins):
        return None
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "-1", expression)
    return eval("lambda %s: (%s)" % (", ".join(pins) or "_=0", expression))


def number_nets(signatures, ports, instances, library, tag):
    """({net: signature}, {net: (instance, pin)}, {source instance: cell}) for one netlist."""
    value = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        view = library.get(cell)
        if view is None:
            raise SystemExit(f"eco_cones.py: {tag}: cell {cell} of {name} is in no Liberty file")
        for pin in view["outputs"]:
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            value[port] = signatures.source(("port", port))
    for net, constant in CONSTANTS.items():
        value[net] = MASK if constant else 0

    functions = {}
    sources = {}
    for name, (cell, pins) in instances.items():
        view = library[cell]
        for pin, function in view["outputs"].items():
            if pin not in pins:
                continue
            key = (cell, pin)
            if key not in functions:
                functions[key] = None if function is None else compile_function(function, view["inputs"])
            if functions[key] is None:
                value[pins[pin]] = signatures.source(("pin", name, pin))
                sources[name] = cell

    def resolve(net, stack):
        if net in value:
            return value[net]
        if net not in drivers:
            value[net] = signatures.source(("undriven", tag, net))
            return value[net]
        if net in stack:
            raise SystemExit(f"eco_cones.py: {tag}: combinational loop through {net}")
        stack.add(net)
        name, pin = drivers[net]
        cell, pins = instances[name]
        view = library[cell]
        inputs = [resolve(pins[input_pin], stack) if input_pin in pins else 0 for input_pin in view["inputs"]]
        value[net] = functions[(cell, pin)](*inputs) & MASK
        stack.discard(net)
        return value[net]

    sys.setrecursionlimit(100000)
    for net in list(drivers):
        resolve(net, set())
    return value, drivers, sources


# ==========================================================================
# Edits
# ==========================================================================

def matches(pattern, name):
    """Instance name against a pattern whose only wildcard is *."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def main(argv):
    if len(argv) < 8:
        raise SystemExit(__doc__)
    routed_path, def_path, patched_path, registers_path, edits_path, summary_path = argv[1:7]
    library = read_liberty(argv[7:])
    places = read_places(def_path)
    old_ports, old = read_netlist(routed_path)
    new_ports, new = read_netlist(patched_path)
    if {port for port, direction in old_ports.items() if direction == "input"} - set(new_ports):
        raise SystemExit("eco_cones.py: the netlists' inputs differ")
    patterns = [line.split("#")[0].strip() for line in open(registers_path)]
    patterns = [pattern for pattern in patterns if pattern]

    signatures = Signatures()
    old_value, old_drivers, old_sources = number_nets(signatures, old_ports, old, library, "routed")
    new_value, new_drivers, new_sources = number_nets(signatures, new_ports, new, library, "patched")

    # registers and other sources by name; the routed ones may be scan flops
    missing = sorted(set(new_sources) - set(old_sources))
    if missing:
        raise SystemExit(f"eco_cones.py: {len(missing)} registers of the patched netlist are not in the routed one: {missing[:5]}")

    # The changed registers are named; every other register's and macro's
    # inputs, and every output, must keep their signature.
    changed, named = [], set()
    for name in sorted(new_sources):
        new_cell, new_pins = new[name]
        old_cell, old_pins = old[name]
        hits = [pattern for pattern in patterns if matches(pattern, name)]
        named.update(hits)
        for pin in library[new_cell]["inputs"]:
            if pin not in new_pins or pin not in old_pins:
                continue
            same = new_value.get(new_pins[pin]) == old_value.get(old_pins[pin])
            if hits and pin == "D":
                changed.append((name, pin, same))
            elif not same:
                raise SystemExit(f"eco_cones.py: input {pin} of {name} changes, and the register list does not name it")
    unused = sorted(set(patterns) - named)
    if unused:
        raise SystemExit(f"eco_cones.py: register patterns that match nothing: {unused}")
    # scan outputs are stitched by the layout and tied low before it
    for port, direction in new_ports.items():
        if port.startswith("scan_out"):
            continue
        if direction == "output" and new_value.get(port) != old_value.get(port):
            raise SystemExit(f"eco_cones.py: output {port} changes, which these edits do not cover")

    # Routed nets by signature, those of the old cones first, which keeps
    # the proofs over matched nets short.
    old_cone = set()
    stack = [old[name][1][pin] for name, pin, _ in changed]
    while stack:
        net = stack.pop()
        if net in old_cone:
            continue
        old_cone.add(net)
        if net in old_drivers and old_drivers[net][0] not in old_sources:
            cell, pins = old[old_drivers[net][0]]
            stack.extend(pins[input_pin] for input_pin in library[cell]["inputs"] if input_pin in pins)
    candidates = defaultdict(list)
    for net, value in old_value.items():
        if net in CONSTANTS or net not in old_drivers and net not in old_ports:
            continue
        candidates[value].append(net)
    for value in candidates:
        candidates[value].sort(key=lambda net: (net not in old_cone,
                                                _buffered(net, old_drivers, old), net))

    # A matched net is read from the copy of it, behind buffers and pairs
    # of inverters, whose driver stands nearest the changed registers.
    centre = [sum(places[name][axis] for name, _, _ in changed) / len(changed) for axis in (0, 1)]
    copies = repeater_copies(old, old_drivers, library)

    def distance(other):
        if other not in old_drivers:
            return 0.0
        if old_drivers[other][0] not in places:
            raise SystemExit(f"eco_cones.py: the DEF does not place {old_drivers[other][0]}")
        x, y = places[old_drivers[other][0]]
        return abs(x - centre[0]) + abs(y - centre[1])

    def nearest(net):
        return min(copies.get(net, [net]), key=lambda other: (distance(other), other))

    checker = Exhaustive(library, old, old_drivers, new, new_drivers)

    # Pass 1, from the sources up: each patched net of the named registers'
    # cones is matched to a routed net that is proved equal to it, either
    # over the nets already matched below it or over its sources.
    mapped = {}
    order = []
    seen = set()

    def visit(net):
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            if current in new_drivers and new_drivers[current][0] not in new_sources:
                name, _ = new_drivers[current]
                cell, pins = new[name]
                for input_pin in library[cell]["inputs"]:
                    if input_pin in pins:
                        stack.append((pins[input_pin], False))

    for name, pin, _ in changed:
        visit(new[name][1][pin])
    for net in order:
        if net in CONSTANTS:
            mapped[net] = net
            continue
        if net not in new_drivers or new_drivers[net][0] in new_sources:
            routed = net if net in old_ports else _source_net(net, new_drivers, old, old_drivers)
            if routed is None:
                raise SystemExit(f"eco_cones.py: patched source net {net} has no routed equal")
            mapped[net] = routed
            continue
        for other in candidates.get(new_value[net], []):
            if checker.equal(net, other, mapped) or checker.equal(net, other, {}):
                mapped[net] = other
                break

    # Pass 2, from the registers down: the unmatched nets' gates are copied.
    added_cells, added_nets, connections, reconnections = [], [], [], []
    copied = {}

    def net_for(net):
        """Routed net name that carries the patched net, copying its driver if no routed net is proved equal."""
        if net in mapped:
            return mapped[net] if net in CONSTANTS else nearest(mapped[net])
        if net in copied:
            return copied[net]
        name, pin = new_drivers[net]
        cell, pins = new[name]
        created = f"eco1_n{len(added_nets)}"
        copied[net] = created
        added_nets.append(created)
        gate = f"eco1_g{len(added_cells)}"
        added_cells.append((gate, cell, name))
        for other_pin, other_net in sorted(pins.items()):
            if other_pin in library[cell]["outputs"]:
                if other_net != net:
                    raise SystemExit(f"eco_cones.py: gate {name} has two outputs in use")
                connections.append((gate, other_pin, created))
            else:
                connections.append((gate, other_pin, net_for(other_net)))
        return created

    # A named register whose next state is proved unchanged keeps its input.
    kept = []
    for name, pin, same in changed:
        net, old_net = new[name][1][pin], old[name][1][pin]
        if same and (checker.equal(net, old_net, mapped) or checker.equal(net, old_net, {})):
            kept.append(name)
            continue
        routed = net_for(net)
        if routed != old_net:
            reconnections.append((name, pin, routed, old_net))

    # gates of the routed netlist that drive nothing after the reconnection
    loads = defaultdict(set)
    for name, (cell, pins) in old.items():
        for pin, net in pins.items():
            if pin in library[cell]["inputs"]:
                loads[net].add((name, pin))
    for port, direction in old_ports.items():
        if direction == "output":
            loads[port].add(("port", port))
    added_masters = {gate: cell for gate, cell, _ in added_cells}
    for gate, pin, net in connections:
        if pin not in library[added_masters[gate]]["outputs"]:
            loads[net].add((gate, pin))
    for name, pin, _, old_net in reconnections:
        loads[old_net].discard((name, pin))
    dead = []
    queue = [old_net for _, _, _, old_net in reconnections]
    while queue:
        net = queue.pop()
        if loads[net] or net not in old_drivers:
            continue
        name, _ = old_drivers[net]
        if name in old_sources or name in dead:
            continue
        cell, pins = old[name]
        outputs = [pins[pin] for pin in library[cell]["outputs"] if pin in pins]
        if any(loads[other] for other in outputs):
            continue
        dead.append(name)
        for pin, other in pins.items():
            if pin in library[cell]["inputs"]:
                loads[other].discard((name, pin))
                queue.append(other)

    # The kit's Liberty allows a fanout of FANOUT. A routed net that the new
    # loads take over it hands them to a copy with room, nearest first, and
    # else to a new buffer of its own.
    dead_set = set(dead)
    where = {(gate, pin): index for index, (gate, pin, _) in enumerate(connections)}
    buffers = 0

    def move(load, other):
        gate, pin = load
        old_net = connections[where[load]][2]
        connections[where[load]] = (gate, pin, other)
        loads[old_net].discard(load)
        loads[other].add(load)

    for net in sorted(loads):
        if len(loads[net]) <= FANOUT:
            continue
        new_loads = sorted(load for load in loads[net] if load in where)
        if not new_loads:
            continue
        for other in sorted(copies.get(net, [net]), key=lambda other: (distance(other), other)):
            if other == net or old_drivers[other][0] in dead_set:
                continue
            while new_loads and len(loads[net]) > FANOUT and len(loads[other]) < FANOUT:
                move(new_loads.pop(), other)
        if len(loads[net]) <= FANOUT:
            continue
        if len(loads[net]) - FANOUT + 1 > len(new_loads):
            raise SystemExit(f"eco_cones.py: {net} stays over a fanout of {FANOUT} with its new loads moved")
        gate, driven = f"eco1_g{len(added_cells)}", f"eco1_n{len(added_nets)}"
        added_cells.append((gate, FANOUT_BUFFER, f"fanout of {net}"))
        added_nets.append(driven)
        connections.append((gate, "A", net))
        where[(gate, "A")] = len(connections) - 1
        loads[net].add((gate, "A"))
        connections.append((gate, "X", driven))
        for load in new_loads[:FANOUT]:
            move(load, driven)
        buffers += 1

    write_edits(edits_path, added_cells, added_nets, connections, reconnections)
    write_summary(summary_path, changed, kept, checker, added_cells, added_nets, reconnections, dead, old, buffers)


def _source_net(net, new_drivers, old, old_drivers):
    """Routed net of a register's or macro's output, found by instance and pin."""
    name, pin = new_drivers[net]
    if name not in old or pin not in old[name][1]:
        return None
    return old[name][1][pin]


class Exhaustive:
    """Proves a patched and a routed net equal over every value of their inputs.

    The inputs are registers, macros and ports, and with a cut also the
    routed nets already proved equal to patched ones: the patched side
    stops at a matched net, the routed side at that net's routed equal.
    Only functions of at most LIMIT inputs are tried."""

    LIMIT = 20

    def __init__(self, library, old, old_drivers, new, new_drivers):
        self.library = library
        self.sides = {"old": (old, old_drivers), "new": (new, new_drivers)}
        self.functions = {}
        self.proved = 0
        self.refused = 0

    def _function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            function = self.library[cell]["outputs"][pin]
            self.functions[key] = None if function is None else compile_function(function, self.library[cell]["inputs"])
        return self.functions[key]

    def _leaves(self, side, net, stops, found, seen):
        """Inputs of a net's cone, as names shared by both sides, or None when there are too many."""
        instances, drivers = self.sides[side]
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in CONSTANTS:
                continue
            if current in stops:
                found.add(stops[current])
            elif current not in drivers:
                found.add(("net", current))
            else:
                name, pin = drivers[current]
                cell, pins = instances[name]
                if self._function(cell, pin) is None:
                    found.add(("pin", name, pin))
                else:
                    stack.extend(pins[input_pin] for input_pin in self.library[cell]["inputs"] if input_pin in pins)
            if len(found) > self.LIMIT:
                return None
        return found

    def equal(self, new_net, old_net, cut):
        new_stops = {net: ("cut", routed) for net, routed in cut.items() if net != new_net and routed != old_net}
        old_stops = {routed: ("cut", routed) for routed in new_stops.values() for routed in [routed[1]]}
        leaves = self._leaves("new", new_net, new_stops, set(), set())
        if leaves is not None:
            leaves = self._leaves("old", old_net, old_stops, leaves, set())
        if leaves is None:
            self.refused += 1
            return False
        variables = sorted(leaves, key=repr)
        size = 1 << len(variables)
        self.mask = (1 << size) - 1
        pattern = {}
        for index, variable in enumerate(variables):
            block = 1 << index
            repeated = ((1 << block) - 1) << block
            period = 2 * block
            while period < size:
                repeated |= repeated << period
                period *= 2
            pattern[variable] = repeated & self.mask
        same = self._value("new", new_net, pattern, new_stops, {}) == self._value("old", old_net, pattern, old_stops, {})
        self.proved += same
        return same

    def _value(self, side, net, pattern, stops, memo):
        if net in memo:
            return memo[net]
        instances, drivers = self.sides[side]
        if net in CONSTANTS:
            return self.mask if CONSTANTS[net] else 0
        if net in stops:
            return pattern[stops[net]]
        if net not in drivers:
            return pattern[("net", net)]
        name, pin = drivers[net]
        cell, pins = instances[name]
        function = self._function(cell, pin)
        if function is None:
            return pattern[("pin", name, pin)]
        inputs = [self._value(side, pins[input_pin], pattern, stops, memo) if input_pin in pins else 0
                  for input_pin in self.library[cell]["inputs"]]
        memo[net] = function(*inputs) & self.mask
        return memo[net]


def repeater_copies(instances, drivers, library):
    """{net: nets equal to it through buffers, delay cells and an even number of inverters}"""
    def behind(net):
        """(net behind the repeater that drives this one, 1 for an inverter), or None."""
        if net not in drivers:
            return None
        cell, pins = instances[drivers[net][0]]
        if "A" not in pins:
            return None
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            return pins["A"], 0
        if re.match(r"sg13g2_inv", cell):
            return pins["A"], 1
        return None

    roots = {}

    def root(net):
        path = []
        while net not in roots:
            step = behind(net)
            if step is None or step[0] in (other for other, _ in path):
                roots[net] = (net, 0)
                break
            path.append((net, step[1]))
            net = step[0]
        base, parity = roots[net]
        for other, inverted in reversed(path):
            parity ^= inverted
            roots[other] = (base, parity)
        return roots[path[0][0]] if path else roots[net]

    groups = defaultdict(list)
    for net in drivers:
        groups[root(net)].append(net)
    return {net: groups[roots[net]] for net in drivers}


def _repeater(cell):
    return bool(re.match(r"sg13g2_(buf|dlygate|inv)", cell))


def _buffered(net, drivers, instances):
    """A net driven by a buffer, inverter or delay cell, which sorts after a logic gate's."""
    if net not in drivers:
        return False
    return _repeater(instances[drivers[net][0]][0])


def tcl_word(text):
    return "{" + text + "}"


def write_edits(path, added_cells, added_nets, connections, reconnections):
    with open(path, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the routed and the patched netlist; do not edit.\n")
        out.write("set eco_add_cells {\n")
        for gate, cell, source in added_cells:
            out.write(f"  {{{gate} {cell}}}\n")
        out.write("}\n")
        out.write("set eco_add_nets {\n")
        for net in added_nets:
            out.write(f"  {net}\n")
        out.write("}\n")
        out.write("set eco_connect {\n")
        for gate, pin, net in connections:
            out.write(f"  {{{gate} {pin} {tcl_word(net)}}}\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for name, pin, net, _ in reconnections:
            out.write(f"  {{{tcl_word(name)} {pin} {tcl_word(net)}}}\n")
        out.write("}\n")


def write_summary(path, changed, kept, checker, added_cells, added_nets, reconnections, dead, old, buffers):
    with open(path, "w") as out:
        out.write("# Generated by scripts/eco_cones.py; do not edit.\n")
        out.write(f"named_registers {len(changed)}\n")
        out.write(f"registers_proved_unchanged {len(kept)}\n")
        out.write(f"registers_reconnected {len(reconnections)}\n")
        out.write(f"nets_proved_equal {checker.proved}\n")
        out.write(f"nets_too_wide_to_prove {checker.refused}\n")
        out.write(f"cells_added {len(added_cells)}\n")
        out.write(f"fanout_buffers {buffers}\n")
        out.write(f"nets_added {len(added_nets)}\n")
        out.write(f"cells_dead {len(dead)}\n")
        for name, pin, net, old_net in reconnections:
            out.write(f"reconnect {name} {pin} {old_net} -> {net}\n")
        for gate, cell, source in added_cells:
            out.write(f"add {gate} {cell} (patched {source})\n")
        for name in sorted(dead):
            out.write(f"dead {name} {old[name][0]}\n")


if __name__ == "__main__":
    main(sys.argv)
