"""Gate-level netlists and Liberty, read for the netlist checks."""

import re
import sys


class CheckError(Exception):
    """A check that cannot read its input or finds a fault."""


# Liberty

LIBERTY_TOKEN = re.compile(r'''
    (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<continuation>\\\r?\n)
  | (?P<open>(?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>[^()]*)\)\s*\{)
  | (?P<complex>[A-Za-z_][\w.]*\s*\((?:[^()"]|"[^"]*")*\)\s*;?)
  | (?P<simple>(?P<key>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?:;|(?=\r?\n)))
  | (?P<close>\})
  | (?P<space>\s+)
''', re.S | re.X)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.clock_gate = False
        self.sequential = False

    def direction(self, pin):
        base = pin.split('[')[0]
        return self.pins.get(pin, self.pins.get(base))

    def outputs(self):
        return [pin for pin, kind in self.pins.items() if kind == 'output']

    def inputs(self):
        return [pin for pin, kind in self.pins.items() if kind == 'input']

    def kind(self):
        """buffer, inverter, clock_gate, sequential or logic."""
        if self.clock_gate:
            return 'clock_gate'
        if self.sequential:
            return 'sequential'
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) == 1 and len(outputs) == 1:
            function = self.functions.get(outputs[0], '').replace(' ', '')
            while function.startswith('(') and function.endswith(')'):
                function = function[1:-1]
            name = inputs[0]
            if function == name:
                return 'buffer'
            if function in ('!' + name, f'!({name})', name + "'", f'({name})' + "'"):
                return 'inverter'
        return 'logic'


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f'cannot read Liberty {path}: {error}')
        stack = []
        cell = None
        position = 0
        for match in LIBERTY_TOKEN.finditer(text):
            if match.start() != position:
                raise CheckError(f'{path}: unparsed text at offset {position}: '
                                 f'{text[position:position + 40]!r}')
            position = match.end()
            if match.group('open'):
                group = match.group('group')
                argument = match.group('args').strip().strip('"')
                stack.append((group, argument))
                names = [entry[0] for entry in stack]
                if group == 'cell' and len(stack) == 2:
                    cell = Cell(argument)
                    cells[argument] = cell
                elif group in ('ff', 'latch', 'ff_bank', 'latch_bank', 'statetable') and cell \
                        and 'test_cell' not in names:
                    cell.sequential = True
            elif match.group('close'):
                if not stack:
                    raise CheckError(f'{path}: unbalanced brace at offset {match.start()}')
                group, _ = stack.pop()
                if group == 'cell':
                    cell = None
            elif match.group('simple') and cell:
                key = match.group('key')
                value = match.group('value').strip().strip('"')
                names = [entry[0] for entry in stack]
                if 'test_cell' in names:
                    continue
                if key == 'clock_gating_integrated_cell' and len(stack) == 2:
                    cell.clock_gate = True
                if stack[-1][0] in ('pin', 'bus') and len(stack) == 3:
                    pin = stack[-1][1]
                    if key == 'direction':
                        cell.pins[pin] = value
                    elif key == 'function':
                        cell.functions[pin] = value
                    elif key == 'clock' and value == 'true':
                        cell.clock_pins.add(pin)
        if position != len(text):
            raise CheckError(f'{path}: unparsed text at offset {position}')
        if stack:
            raise CheckError(f'{path}: {len(stack)} groups left open')
    if not cells:
        raise CheckError('no cells read from Liberty')
    return cells


# Verilog netlists as written by the layout tools

VERILOG_TOKEN = re.compile(r'''
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<identifier>[A-Za-z_][\w$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<punct>[()\[\]{},;.:=#])
  | (?P<space>\s+)
''', re.S | re.X)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f'{path}: unparsed text at offset {position}: {text[position:position + 40]!r}')
        position = match.end()
        kind = match.lastgroup
        if kind in ('space', 'comment', 'attribute'):
            continue
        value = match.group()
        if kind == 'escaped':
            kind, value = 'identifier', value[1:]
        tokens.append((kind, value))
    if position != len(text):
        raise CheckError(f'{path}: unparsed text at offset {position}')
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError(f'{self.path}: unexpected end of file')
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise CheckError(f'{self.path}: expected {expected!r}, found {value!r} at token {self.index}')
        self.index += 1
        return value

    def range(self):
        self.take('[')
        msb = int(self.take())
        self.take(':')
        lsb = int(self.take())
        self.take(']')
        return msb, lsb

    def expression(self, module):
        """List of bit names or constants, most significant first."""
        if self.peek() == '{':
            self.take('{')
            bits = self.expression(module)
            while self.peek() == ',':
                self.take(',')
                bits += self.expression(module)
            self.take('}')
            return bits
        kind = self.tokens[self.index][0]
        value = self.take()
        if kind == 'constant':
            width, _, digits = value.partition("'")
            base = digits[0].lower()
            digits = digits[1:].replace('_', '')
            width = int(width) if width else 32
            if base == 'b':
                bits = digits.rjust(width, '0')
            elif base == 'h':
                bits = ''.join(format(int(d, 16), '04b') if d not in 'xXzZ' else d * 4 for d in digits)
                bits = bits.rjust(width, '0')[-width:]
            elif base == 'd':
                bits = format(int(digits), 'b').rjust(width, '0')
            else:
                raise CheckError(f'{self.path}: constant {value} not read')
            return ["1'b" + bit.lower() for bit in bits]
        if kind != 'identifier':
            raise CheckError(f'{self.path}: unexpected {value!r} in a connection')
        if self.peek() == '[':
            self.take('[')
            high = int(self.take())
            if self.peek() == ':':
                self.take(':')
                low = int(self.take())
                self.take(']')
                step = -1 if high >= low else 1
                return [f'{value}[{index}]' for index in range(high, low + step, step)]
            self.take(']')
            return [f'{value}[{high}]']
        return module.bits(value)

    def module(self):
        self.take('module')
        module = Module(self.take())
        if self.peek() == '#':
            raise CheckError(f'{self.path}: parameters of module {module.name} not read')
        self.take('(')
        while self.peek() != ')':
            module.ports.append(self.take())
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        while self.peek() != 'endmodule':
            word = self.peek()
            if word in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'):
                self.take()
                bus = self.range() if self.peek() == '[' else None
                while True:
                    name = self.take()
                    if bus:
                        module.ranges[name] = bus
                    if word in ('input', 'output', 'inout'):
                        module.directions[name] = word
                    if self.peek() == ',':
                        self.take(',')
                        continue
                    break
                self.take(';')
            elif word == 'assign':
                self.take()
                left = self.expression(module)
                self.take('=')
                right = self.expression(module)
                self.take(';')
                if len(left) != len(right):
                    raise CheckError(f'{self.path}: assign of unequal widths in {module.name}')
                module.assigns += list(zip(left, right))
            else:
                master = self.take()
                if self.peek() == '#':
                    raise CheckError(f'{self.path}: parameters of instance of {master} not read')
                name = self.take()
                connections = {}
                self.take('(')
                while self.peek() != ')':
                    self.take('.')
                    pin = self.take()
                    self.take('(')
                    connections[pin] = self.expression(module) if self.peek() != ')' else []
                    self.take(')')
                    if self.peek() == ',':
                        self.take(',')
                self.take(')')
                self.take(';')
                module.instances.append((master, name, connections))
        self.take('endmodule')
        return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f'cannot read netlist {path}: {error}')
        parser = Parser(tokenize(text, path), path)
        while parser.peek() is not None:
            if parser.peek() == '`':
                raise CheckError(f'{path}: compiler directives not read')
            module = parser.module()
            modules[module.name] = module
    return modules


class Design:
    """A netlist flattened below one top module, with leaf cells only.

    Leaf names and nets carry the instance path with '/' as the divider. A
    port of a lower module takes the name of the net joined to it above."""

    def __init__(self, modules, top, cells):
        if top not in modules:
            raise CheckError(f'top module {top} not found in the netlists')
        self.modules = modules
        self.cells = cells
        self.top = modules[top]
        self.leaves = {}
        self.hierarchy = {}
        self.flatten(self.top, '', {})
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in self.leaves.items():
            cell = cells.get(master)
            if cell is None:
                raise CheckError(f'cell {master} of {name} is in no Liberty file read')
            for pin, net in pins.items():
                direction = cell.direction(pin)
                if direction is None:
                    raise CheckError(f'pin {pin} of {master} ({name}) is in no Liberty file read')
                if direction == 'output':
                    if net in self.drivers:
                        raise CheckError(f'net {net} has two drivers')
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        # A port that the netlist joins to an inner net by an assign is
        # driven or loaded on that net
        port_nets = dict(self.top.assigns)
        for port in self.top.ports:
            for bit in self.top.bits(port):
                net = port_nets.get(bit, bit)
                if self.top.directions[port] == 'input':
                    self.drivers[net] = ('', bit)
                else:
                    self.loads.setdefault(net, []).append(('', bit))

    def flatten(self, module, prefix, outer):
        aliases = dict(outer)
        for left, right in module.assigns:
            aliases[left] = aliases.get(right, prefix + right if not right.startswith("1'b") else right)

        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return aliases.get(bit, prefix + bit)

        for master, name, connections in module.instances:
            path = prefix + name
            if master in self.modules:
                lower = self.modules[master]
                mapping = {}
                for port, bits in connections.items():
                    if port not in lower.directions:
                        raise CheckError(f'{path}: {master} has no port {port}')
                    port_bits = lower.bits(port)
                    if bits and len(bits) != len(port_bits):
                        raise CheckError(f'{path}.{port}: {len(bits)} bits joined to {len(port_bits)}')
                    for port_bit, bit in zip(port_bits, bits):
                        mapping[port_bit] = net(bit)
                self.hierarchy[path] = master
                self.flatten(lower, path + '/', mapping)
                continue
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f'{pin}[{index}]'] = net(bit)
            self.leaves[path] = (master, pins)

    def cell(self, name):
        return self.cells[self.leaves[name][0]]


def fail(message):
    print(f'FAIL: {message}')
    sys.exit(1)
