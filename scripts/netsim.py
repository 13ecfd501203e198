# ==========================================================================
# netsim.py: flat gate netlist reader and random simulation
# ==========================================================================
"""Reads a flat structural netlist of standard cells and simulates it on
random register and port values, many vectors at once as bit masks. Every
net gets a signature that equal functions share. Registers, ports and the
outputs of macros and cells without a Liberty function are the sources.
"""

import random
import re
import zlib

# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock = None
        self.next_state = None
        self.clear = None


def _expression(function):
    text = function.strip().strip('"')
    text = re.sub(r"(\w+)'", r'!\1', text)
    text = re.sub(r'(?<=[\w)])\s+(?=[\w(!])', '*', text)
    text = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    return text.strip()


def read_liberty(path):
    """Pins and functions of each cell; flip-flops get their next state."""
    cells = {}
    cell = pin = None
    depth = 0
    pin_depth = cell_depth = ff_depth = None
    direction = None
    in_ff = False
    skip_depth = None
    for raw in open(path):
        line = raw.split('/*')[0].strip()
        if skip_depth is not None:
            depth += raw.count('{') - raw.count('}')
            if depth <= skip_depth:
                skip_depth = None
            continue
        if re.match(r'test_cell\s*\(', line):
            skip_depth = depth
            depth += raw.count('{') - raw.count('}')
            continue
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', line)
        if match:
            cell = Cell(match.group(1))
            cells[cell.name] = cell
            cell_depth = depth
        match_pin = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', line)
        if match_pin and cell is not None:
            pin = match_pin.group(1)
            pin_depth = depth
            direction = None
        if re.match(r'(ff|latch)\s*\(', line) and cell is not None:
            cell.sequential = True
            in_ff = True
            ff_depth = depth
        if cell is not None:
            match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
            if match and pin is not None:
                direction = match.group(1)
                if direction == 'input':
                    cell.inputs.append(pin)
                elif direction == 'output':
                    cell.outputs.setdefault(pin, None)
            match = re.match(r'function\s*:\s*"([^"]*)"', line)
            if match and pin is not None and direction == 'output':
                cell.outputs[pin] = match.group(1)
            if in_ff:
                match = re.match(r'next_state\s*:\s*"([^"]*)"', line)
                if match:
                    cell.next_state = match.group(1)
                match = re.match(r'clocked_on\s*:\s*"([^"]*)"', line)
                if match:
                    cell.clock = match.group(1)
                match = re.match(r'clear\s*:\s*"([^"]*)"', line)
                if match:
                    cell.clear = match.group(1)
        depth += raw.count('{') - raw.count('}')
        if pin is not None and depth <= pin_depth:
            pin = None
        if in_ff and depth <= ff_depth:
            in_ff = False
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


# --------------------------------------------------------------------------
# Verilog
# --------------------------------------------------------------------------
def _name(token):
    token = token.strip()
    if token.startswith('\\'):
        return token[1:].strip()
    return token


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.inputs, self.outputs = [], []
        self.assigns = []
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        body = text[text.index(');', text.index('module')) + 2:text.rindex('endmodule')]
        buses = {}
        for statement in self._statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            key = words[0]
            if key in ('input', 'output', 'wire', 'inout'):
                rest = words[1]
                match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest)
                names = [_name(n) for n in (match.group(3) if match else rest).split(',')]
                for name in names:
                    bits = [name]
                    if match:
                        high, low = int(match.group(1)), int(match.group(2))
                        step = 1 if high >= low else -1
                        bits = [f'{name}[{i}]' for i in range(low, high + step, step)]
                        buses[name] = bits
                    if key == 'input':
                        self.inputs += bits
                    elif key == 'output':
                        self.outputs += bits
            elif key == 'assign':
                left, right = words[1].split('=', 1)
                self.assigns.append((_name(left), _name(right)))
            else:
                match = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$', statement, re.S)
                if not match:
                    raise ValueError(f'{path}: statement not read: {statement[:80]}')
                master, name, connections = match.group(1), _name(match.group(2)), match.group(3)
                pins = {}
                for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s)|\{[^{}]*\}|[^()]*?)\s*\)', connections):
                    net = net.strip()
                    if not net:
                        continue
                    if net.startswith('{'):
                        parts = [_name(part) for part in re.findall(r'\\\S+\s|[^\s,{}]+', net)]
                        for index, part in enumerate(reversed(parts)):
                            pins[f'{pin}[{index}]'] = part
                    elif _name(net) in buses and master not in self.cells:
                        for index, part in enumerate(buses[_name(net)]):
                            pins[f'{pin}[{index}]'] = part
                    else:
                        pins[pin] = _name(net)
                self.instances[name] = Instance(name, master, pins)
        self.buses = buses

    @staticmethod
    def _statements(body):
        statement = []
        for token in re.split(r'(;)', body):
            if token == ';':
                yield ' '.join(statement).strip()
                statement = []
            else:
                statement.append(token)

    # connectivity
    def drivers(self):
        driver = {}
        for instance in self.instances.values():
            cell = self.cells.get(instance.master)
            outputs = cell.outputs if cell else {}
            for pin, net in instance.pins.items():
                if pin in outputs:
                    driver[net] = (instance.name, pin)
        return driver

    def loads(self):
        load = {}
        for instance in self.instances.values():
            cell = self.cells.get(instance.master)
            inputs = cell.inputs if cell else list(instance.pins)
            for pin, net in instance.pins.items():
                if pin in inputs:
                    load.setdefault(net, []).append((instance.name, pin))
        return load


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------
class Simulation:
    """Values of every net for WIDTH random vectors. Sources are named by
    net, so that two netlists that share register and port names can be
    given the same source values."""

    def __init__(self, netlist, width=4096, seed=1, constants=None, bias=None, aliases=None):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.constants = constants or {}
        self.bias = bias
        self.seed = seed
        self.aliases = aliases or {}
        self.values = {}
        self.source_values = {}
        self._compile()

    def _compile(self):
        netlist = self.netlist
        self.driver = netlist.drivers()
        self.order = []
        self.functions = {}
        self.sources = set(netlist.inputs)
        self.register_of = {}
        for instance in netlist.instances.values():
            cell = netlist.cells.get(instance.master)
            for pin, net in instance.pins.items():
                if cell is None or pin not in cell.outputs:
                    continue
                function = cell.outputs[pin]
                if cell.sequential or function is None:
                    self.sources.add(net)
                    if cell.sequential:
                        self.register_of[net] = (instance.name, pin)
                else:
                    code = _expression(function)
                    self.functions[net] = (instance, compile(code, instance.master, 'eval'))
        for left, right in netlist.assigns:
            self.functions[left] = (None, right)
        self.macro_pins = {}
        for instance in netlist.instances.values():
            if instance.master not in netlist.cells:
                for pin, net in instance.pins.items():
                    self.macro_pins.setdefault(net, []).append(f'{instance.name}/{pin}')

    def source(self, net):
        if net in self.source_values:
            return self.source_values[net]
        # A register's output is named by its instance and a macro's by its
        # pin, which two netlists of one design share.
        key = net
        if net in self.register_of:
            instance, pin = self.register_of[net]
            key = f'{self.aliases.get(instance, instance)}/{pin}'
        elif net not in self.netlist.inputs and net in self.macro_pins:
            key = min(self.macro_pins[net])
        if net in self.constants:
            value = self.mask if self.constants[net] else 0
        elif net in ("1'b0", "1'h0"):
            value = 0
        elif net in ("1'b1", "1'h1"):
            value = self.mask
        elif self.bias is not None and key in self.bias:
            value = self.bias[key](self)
        else:
            value = random.Random(zlib.crc32(key.encode()) + self.seed).getrandbits(self.width)
        self.source_values[net] = value
        return value

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in self.sources or current not in self.functions or current in self.constants:
                values[current] = self.source(current)
                stack.pop()
                continue
            instance, code = self.functions[current]
            if instance is None:
                inputs = [code]
            else:
                inputs = [instance.pins[pin] for pin in self.netlist.cells[instance.master].inputs
                          if pin in instance.pins]
            pending = [n for n in inputs if n not in values]
            if pending:
                if len(stack) > 100000:
                    raise RecursionError(f'combinational loop near {current}')
                stack.extend(pending)
                continue
            if instance is None:
                values[current] = values[code]
            else:
                scope = {pin: values[instance.pins[pin]] for pin in self.netlist.cells[instance.master].inputs
                         if pin in instance.pins}
                values[current] = eval(code, {}, scope) & self.mask
            stack.pop()
        return values[net]

    def next_state(self, instance_name):
        """Next state of a flip-flop in functional mode."""
        instance = self.netlist.instances[instance_name]
        cell = self.netlist.cells[instance.master]
        scope = {pin: self.value(net) for pin, net in instance.pins.items() if pin in cell.inputs}
        return eval(compile(_expression(cell.next_state), cell.name, 'eval'), {}, scope) & self.mask
