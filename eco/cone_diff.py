#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import re
import sys
import time
from collections import Counter


class NetlistError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    try:
        with opener(path, 'rt', encoding='utf-8', errors='strict') as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise NetlistError(f'{path}: cannot read: {error}')


def line_of(text, position):
    return text.count('\n', 0, position) + 1


# liberty

# strings and bare words are matched whole only to skip them quickly
LIBERTY_TOKEN = re.compile(r'''
    "[^"]*"
  | (?P<group>[A-Za-z_][\w.]*)\s*\((?P<argument>[^()]*)\)\s*\{
  | (?P<attribute>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;{}"]*?)\s*;
  | (?P<close>\})
  | [A-Za-z_]\w*
''', re.X)

STATE_GROUPS = {'ff', 'latch', 'ff_bank', 'latch_bank', 'statetable'}


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.bus_types = {}
        self.types = {}
        self.clocks = set()
        self.state = False
        self.gate = False
        self.memory = False
        self.pins = {}
        self.functions = {}

    @property
    def kind(self):
        if self.gate:
            return 'gate'
        if self.memory:
            return 'macro'
        if self.state:
            return 'flop'
        return 'comb'


def bus_bits(name, start, stop):
    step = -1 if start > stop else 1
    return [f'{name}[{index}]' for index in range(start, stop + step, step)]


def parse_liberty(path, text, cells):
    text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group().count('\n'), text, flags=re.S)
    stack = []
    library_types = {}
    found = []
    for match in LIBERTY_TOKEN.finditer(text):
        group = match.group('group')
        if group is not None:
            argument = match.group('argument').strip().strip('"').strip()
            record = None
            parent = stack[-1] if stack else None
            if group == 'cell':
                record = Cell(argument)
                found.append(record)
            elif parent and parent[0] == 'cell':
                cell = parent[1]
                if group in ('pin', 'bus'):
                    for pin in argument.split(','):
                        cell.directions.setdefault(pin.strip(), None)
                    record = (cell, [pin.strip() for pin in argument.split(',')], group)
                elif group in STATE_GROUPS:
                    cell.state = True
                elif group == 'memory':
                    cell.memory = True
                elif group == 'type':
                    record = {'name': argument}
                    cell.types[argument] = record
            elif group == 'type' and (parent is None or parent[0] == 'library'):
                record = {'name': argument}
                library_types[argument] = record
            elif parent and parent[0] == 'bus' and group == 'pin':
                record = parent[1]
                group = 'bus_pin'
            stack.append((group, record))
            continue
        if match.group('close') is not None:
            if not stack:
                raise NetlistError(f'{path}:{line_of(text, match.start())}: unbalanced brace')
            stack.pop()
            continue
        name = match.group('attribute')
        if name is None or not stack:
            continue
        value = match.group('value').strip().strip('"').strip()
        group, record = stack[-1]
        if group in ('pin', 'bus', 'bus_pin'):
            cell, pins, _ = record
            for pin in pins:
                if name == 'direction':
                    if cell.directions.get(pin) is None:
                        cell.directions[pin] = value
                elif name == 'bus_type':
                    cell.bus_types[pin] = value
                elif name in ('clock', 'clock_gate_clock_pin') and value == 'true' and group != 'bus_pin':
                    cell.clocks.add(pin)
                elif name == 'function' and group == 'pin':
                    cell.functions[pin] = value
        elif group == 'cell' and name == 'clock_gating_integrated_cell':
            record.gate = True
        elif group == 'type' and name in ('bit_from', 'bit_to', 'bit_width'):
            try:
                record[name] = int(value)
            except ValueError:
                raise NetlistError(f'{path}:{line_of(text, match.start())}: bad {name} {value!r}')
    if stack:
        raise NetlistError(f'{path}: unterminated group {stack[-1][0]}')

    for cell in found:
        for pin, direction in cell.directions.items():
            if direction is None:
                raise NetlistError(f'{path}: cell {cell.name} pin {pin} has no direction')
            if direction == 'internal':
                continue
            if pin in cell.bus_types:
                type_name = cell.bus_types[pin]
                bus_type = cell.types.get(type_name) or library_types.get(type_name)
                if bus_type is None or 'bit_from' not in bus_type or 'bit_to' not in bus_type:
                    raise NetlistError(f'{path}: cell {cell.name} bus {pin} has unknown type {type_name}')
                cell.pins[pin] = (direction, bus_bits(pin, bus_type['bit_from'], bus_type['bit_to']))
            else:
                cell.pins[pin] = (direction, [pin])
        if cell.kind != 'comb' and not cell.clocks:
            raise NetlistError(f'{path}: sequential cell {cell.name} has no clock pin')
        known = cells.get(cell.name)
        if known is not None and known.pins != cell.pins:
            raise NetlistError(f'{path}: cell {cell.name} differs from an earlier definition')
        cells[cell.name] = cell
    del text


def read_liberty(paths):
    cells = {}
    for path in paths:
        parse_liberty(path, read_text(path), cells)
    if not cells:
        raise NetlistError('no cells found in the Liberty files')
    return cells


# verilog

VERILOG_TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<bad>.)
''', re.S | re.X)

DECLARATIONS = {'input', 'output', 'inout', 'wire'}
BASES = {'b': 2, 'o': 8, 'd': 10, 'h': 16}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ranges = {}
        self.directions = {}
        self.port_order = []
        self.instances = []
        self.aliases = []


class VerilogParser:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ('space', 'attribute', 'comment'):
                continue
            if kind == 'bad':
                self.fail(f'unexpected character {match.group()!r}', match.start())
            value = match.group()
            if kind == 'escaped':
                value = value[1:]
                kind = 'name'
            self.tokens.append((kind, value, match.start()))
        self.tokens.append(('end', '', len(text)))
        self.index = 0
        self.netlist = Netlist(path)

    def fail(self, message, position=None):
        if position is None:
            position = self.tokens[self.index][2]
        raise NetlistError(f'{self.path}:{line_of(self.text, position)}: {message}')

    def peek(self):
        return self.tokens[self.index]

    def take(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, value):
        kind, text, position = self.take()
        if text != value or kind not in ('symbol', 'name'):
            self.fail(f'expected {value!r}, found {text or "end of file"!r}', position)

    def take_name(self):
        kind, text, position = self.take()
        if kind != 'name':
            self.fail(f'expected a name, found {text or "end of file"!r}', position)
        return text

    def take_number(self):
        kind, text, position = self.take()
        if kind != 'number':
            self.fail(f'expected a number, found {text or "end of file"!r}', position)
        return int(text)

    def parse(self):
        netlist = self.netlist
        if self.take_name() != 'module':
            self.fail('expected module', self.tokens[0][2])
        netlist.module = self.take_name()
        if self.peek()[1] == '(':
            self.take()
            while self.peek()[1] != ')':
                netlist.port_order.append(self.take_name())
                if self.peek()[1] == ',':
                    self.take()
            self.take()
        self.expect(';')

        while True:
            kind, text, position = self.peek()
            if kind == 'end':
                self.fail('missing endmodule', position)
            if kind != 'name':
                self.fail(f'unexpected {text!r}', position)
            if text == 'endmodule':
                self.take()
                break
            if text in DECLARATIONS:
                self.declaration()
            elif text == 'assign':
                self.assignment()
            elif text in ('module', 'reg', 'parameter', 'localparam', 'supply0', 'supply1', 'tri', 'always', 'initial'):
                self.fail(f'unsupported statement {text!r}', position)
            else:
                self.instance()

        if self.peek()[0] != 'end':
            self.fail('more than one module; a flat netlist is expected')
        for name in netlist.port_order:
            if name not in netlist.directions:
                self.fail(f'port {name} has no direction')
        return netlist

    def declaration(self):
        netlist = self.netlist
        keyword = self.take()[1]
        if keyword != 'wire' and self.peek()[1] == 'wire':
            self.take()
        if self.peek()[1] == 'signed':
            self.take()
        bounds = None
        if self.peek()[1] == '[':
            self.take()
            high = self.take_number()
            self.expect(':')
            low = self.take_number()
            self.expect(']')
            bounds = (high, low)
        while True:
            position = self.peek()[2]
            name = self.take_name()
            known = netlist.ranges.get(name, bounds)
            if known != bounds:
                self.fail(f'{name} declared with two different ranges', position)
            netlist.ranges[name] = bounds
            if keyword != 'wire':
                if name in netlist.directions:
                    self.fail(f'port {name} declared twice', position)
                if name not in netlist.port_order:
                    self.fail(f'{keyword} {name} is not in the port list', position)
                netlist.directions[name] = keyword
            if self.peek()[1] != ',':
                break
            self.take()
        self.expect(';')

    def assignment(self):
        self.take()
        while True:
            position = self.peek()[2]
            left = self.expression()
            self.expect('=')
            right = self.expression()
            if len(left) != len(right):
                self.fail(f'assign widths differ ({len(left)} and {len(right)})', position)
            for target, source in zip(left, right):
                if target.startswith("1'b"):
                    self.fail('assign to a constant', position)
                self.netlist.aliases.append((target, source))
            if self.peek()[1] != ',':
                break
            self.take()
        self.expect(';')

    def instance(self):
        master = self.take_name()
        if self.peek()[1] == '#':
            self.fail(f'parameters on instance of {master} are not supported')
        name = self.take_name()
        if self.peek()[1] == '[':
            self.fail(f'instance array {name} is not supported')
        self.expect('(')
        connections = {}
        while self.peek()[1] != ')':
            if self.peek()[0] == 'end':
                self.fail(f'unexpected end of file in instance {name}')
            if self.peek()[1] != '.':
                self.fail(f'instance {name} uses an ordered connection; named pins are expected')
            self.take()
            pin = self.take_name()
            if pin in connections:
                self.fail(f'instance {name} connects pin {pin} twice')
            self.expect('(')
            connections[pin] = [] if self.peek()[1] == ')' else self.expression()
            self.expect(')')
            if self.peek()[1] == ',':
                self.take()
            elif self.peek()[1] != ')':
                self.fail(f'expected , or ) in instance {name}')
        self.take()
        self.expect(';')
        self.netlist.instances.append((name, master, connections))

    def expression(self):
        kind, text, position = self.peek()
        if text == '{':
            self.take()
            count = 1
            replicated = self.peek()[0] == 'number' and self.tokens[self.index + 1][1] == '{'
            if replicated:
                count = self.take_number()
                self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] != ',':
                    break
                self.take()
            self.expect('}')
            if replicated:
                self.expect('}')
            return bits * count
        if kind == 'constant':
            self.take()
            return self.constant(text, position)
        if kind == 'name':
            self.take()
            return self.reference(text, position)
        self.fail(f'unexpected {text or "end of file"!r} in an expression', position)

    def constant(self, text, position):
        size, _, rest = text.replace(' ', '').replace('_', '').partition("'")
        if not size:
            self.fail(f'unsized constant {text!r}', position)
        rest = rest.lstrip('sS')
        base = BASES[rest[0].lower()]
        digits = rest[1:].lower()
        width = int(size)
        if base == 10:
            if not digits.isdigit():
                self.fail(f'bad constant {text!r}', position)
            value = bin(int(digits))[2:]
        else:
            step = {2: 1, 8: 3, 16: 4}[base]
            value = ''
            for digit in digits:
                if digit in 'xz?':
                    value += ('z' if digit == '?' else digit) * step
                else:
                    value += format(int(digit, base), f'0{step}b')
        fill = value[0] if value and value[0] in 'xz' else '0'
        value = value.rjust(width, fill)[-width:]
        return [f"1'b{bit}" for bit in value]

    def reference(self, name, position):
        netlist = self.netlist
        if name not in netlist.ranges:
            self.fail(f'{name} is not declared', position)
        bounds = netlist.ranges[name]
        if self.peek()[1] != '[':
            if bounds is None:
                return [name]
            return bus_bits(name, bounds[0], bounds[1])
        self.take()
        high = self.take_number()
        low = high
        if self.peek()[1] == ':':
            self.take()
            low = self.take_number()
        self.expect(']')
        if bounds is None:
            self.fail(f'{name} is a scalar but is indexed', position)
        for index in (high, low):
            if not min(bounds) <= index <= max(bounds):
                self.fail(f'{name}[{index}] is outside [{bounds[0]}:{bounds[1]}]', position)
        return bus_bits(name, high, low)


def read_verilog(path):
    text = read_text(path)
    return VerilogParser(path, text).parse()


# connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.parent = {}
        self.cells = []
        self.drivers = {}
        self.hashes = {}
        self.signatures = {}
        self.undriven = set()
        self.elements = {}
        self.input_bits = []
        self.output_bits = []

        names = set()
        for name, bounds in netlist.ranges.items():
            bits = [name] if bounds is None else bus_bits(name, bounds[0], bounds[1])
            for bit in bits:
                if bit in names:
                    raise NetlistError(f'{netlist.path}: net name {bit} is ambiguous')
                names.add(bit)

        for target, source in netlist.aliases:
            self.union(target, source)

        for name in netlist.port_order:
            bounds = netlist.ranges[name]
            bits = [name] if bounds is None else bus_bits(name, bounds[0], bounds[1])
            direction = netlist.directions[name]
            if direction == 'inout':
                raise NetlistError(f'{netlist.path}: inout port {name} is not supported')
            for bit in bits:
                if direction == 'input':
                    self.input_bits.append(bit)
                    self.drive(bit, ('port', bit))
                else:
                    self.output_bits.append(bit)

        unknown = sorted({master for _, master, _ in netlist.instances if master not in cells})
        if unknown:
            shown = ', '.join(unknown[:10]) + (f' and {len(unknown) - 10} more' if len(unknown) > 10 else '')
            raise NetlistError(f'{netlist.path}: {len(unknown)} cell types missing from the Liberty files: {shown}')

        instance_names = set()
        for name, master, connections in netlist.instances:
            if name in instance_names:
                raise NetlistError(f'{netlist.path}: instance {name} appears twice')
            instance_names.add(name)
            cell = cells[master]
            inputs = []
            outputs = []
            for pin, bits in connections.items():
                if pin not in cell.pins:
                    raise NetlistError(f'{netlist.path}: instance {name} ({master}) has no pin {pin}')
                direction, pin_bits = cell.pins[pin]
                if not bits:
                    continue
                if len(bits) != len(pin_bits):
                    raise NetlistError(f'{netlist.path}: instance {name} pin {pin} is {len(pin_bits)} bits wide '
                                       f'but is connected to {len(bits)}')
                for pin_bit, net in zip(pin_bits, bits):
                    if direction == 'input':
                        inputs.append((pin_bit, net))
                    elif direction == 'output':
                        outputs.append((pin_bit, net))
                    else:
                        raise NetlistError(f'{netlist.path}: instance {name} pin {pin} has direction {direction}')
            index = len(self.cells)
            record = {'name': name, 'master': master, 'inputs': sorted(inputs), 'outputs': sorted(outputs)}
            self.cells.append(record)
            for pin_bit, net in outputs:
                if net.startswith("1'b"):
                    raise NetlistError(f'{netlist.path}: instance {name} drives a constant on {pin_bit}')
                if cell.kind == 'comb':
                    self.drive(net, ('cell', index, pin_bit))
            if cell.kind != 'comb':
                base = base_name(name)
                if base in self.elements:
                    raise NetlistError(f'{netlist.path}: instances {self.cells[self.elements[base]]["name"]} '
                                       f'and {name} share the base name {base}')
                self.elements[base] = index
                for pin_bit, net in outputs:
                    self.drive(net, ('seq', base, pin_bit))

    def find(self, net):
        parent = self.parent
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if second.startswith("1'b") and not first.startswith("1'b"):
            first, second = second, first
        if first.startswith("1'b") and second.startswith("1'b"):
            raise NetlistError(f'{self.netlist.path}: constants {first} and {second} are tied together')
        self.parent[second] = first

    def drive(self, net, driver):
        root = self.find(net)
        if root.startswith("1'b"):
            raise NetlistError(f'{self.netlist.path}: net {net} is tied to {root} and also driven')
        known = self.drivers.get(root)
        if known is not None:
            raise NetlistError(f'{self.netlist.path}: net {net} has two drivers: {describe(self, known)} '
                               f'and {describe(self, driver)}')
        self.drivers[root] = driver

    def driver(self, net):
        root = self.find(net)
        if root.startswith("1'b"):
            return ('const', root[3:])
        return self.drivers.get(root)

    def boundary(self, net):
        driver = self.driver(net)
        if driver is None:
            return {'kind': 'undriven'}
        if driver[0] == 'seq':
            return {'kind': 'seq', 'base': driver[1], 'pin': driver[2]}
        if driver[0] == 'port':
            return {'kind': 'port', 'name': driver[1]}
        if driver[0] == 'const':
            value = driver[1]
            return {'kind': 'const', 'value': int(value) if value in '01' else value}
        return None

    def walk(self, start, memo, leaf, combine):
        start = self.find(start)
        if start in memo:
            return memo[start]
        stack = [start]
        expanded = set()
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            driver = self.driver(net)
            if driver is None:
                self.undriven.add(net)
                memo[net] = leaf('U', net)
            elif driver[0] == 'seq':
                memo[net] = leaf(f'Q:{driver[1]}:{driver[2]}', net)
            elif driver[0] == 'port':
                memo[net] = leaf(f'P:{driver[1]}', net)
            elif driver[0] == 'const':
                memo[net] = leaf(f'C:{driver[1]}', net)
            else:
                cell = self.cells[driver[1]]
                inputs = [(pin, self.find(source)) for pin, source in cell['inputs']]
                pending = [source for _, source in inputs if source not in memo]
                if pending:
                    if net in expanded:
                        raise NetlistError(f'{self.netlist.path}: combinational loop through {cell["name"]}')
                    expanded.add(net)
                    stack.extend(pending)
                    continue
                memo[net] = combine(cell, driver[2], [(pin, memo[source]) for pin, source in inputs])
                expanded.discard(net)
            stack.pop()
        return memo[start]

    def cone_hash(self, start):
        return self.walk(start, self.hashes, structure_leaf, structure_combine)

    def signature(self, start, simulation):
        return self.walk(start, self.signatures, simulation.leaf, simulation.combine)

    def cone_cells(self, nets, found):
        stack = [self.find(net) for net in nets]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver(net)
            if driver is None or driver[0] != 'cell':
                continue
            found.add(driver[1])
            for _, source in self.cells[driver[1]]['inputs']:
                stack.append(self.find(source))
        return found

    def element_pins(self, base):
        cell = self.cells[self.elements[base]]
        return {pin: net for pin, net in cell['inputs']}


def structure_leaf(label, net):
    return label


def structure_combine(cell, pin, inputs):
    text = '|'.join([cell['master'], pin] + [f'{name}={value}' for name, value in inputs])
    return hashlib.blake2b(text.encode(), digest_size=16).hexdigest()


# simulation

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'*&+|^()]))")


class FunctionParser:
    def __init__(self, text, pins):
        self.text = text
        self.pins = pins
        self.tokens = []
        position = 0
        text = text.rstrip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if match is None:
                raise NetlistError(f'cannot read function {self.text!r}')
            self.tokens.append(match.group(1) or match.group(2) or match.group(3))
            position = match.end()
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def parse(self):
        code = self.disjunction()
        if self.peek() is not None:
            raise NetlistError(f'cannot read function {self.text!r}')
        return code

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ('+', '|'):
            self.index += 1
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def conjunction(self):
        terms = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ('+', '|', ')', '^', "'"):
            if self.peek() in ('*', '&'):
                self.index += 1
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == '^':
            self.index += 1
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def unary(self):
        token = self.peek()
        if token is None:
            raise NetlistError(f'cannot read function {self.text!r}')
        self.index += 1
        if token == '!':
            code = f'(mask ^ {self.unary()})'
        elif token == '(':
            code = self.disjunction()
            if self.peek() != ')':
                raise NetlistError(f'cannot read function {self.text!r}')
            self.index += 1
        elif token == '0':
            code = '0'
        elif token == '1':
            code = 'mask'
        elif token in self.pins:
            code = f'values.get({token!r}, open_value)'
        else:
            raise NetlistError(f'function {self.text!r} names an unknown pin {token}')
        while self.peek() == "'":
            self.index += 1
            code = f'(mask ^ {code})'
        return code


class Simulation:
    def __init__(self, cells, vectors):
        self.cells = cells
        self.vectors = vectors
        self.mask = (1 << vectors) - 1
        self.words = {}
        self.functions = {}
        self.open_value = self.word('open')

    def uniform(self, label, width):
        data = b''
        counter = 0
        while len(data) * 8 < width:
            data += hashlib.blake2b(f'{label}#{counter}'.encode(), digest_size=64).digest()
            counter += 1
        return int.from_bytes(data, 'little') & ((1 << width) - 1)

    # A rare condition, such as seven response valids all low at once, is missed by even bits, so the vectors come
    # in blocks where a one has the chance 1/2, 1/8, 7/8, 1/32 and 31/32.
    def word(self, label):
        value = self.words.get(label)
        if value is None:
            width = -(-self.vectors // 5)
            value = 0
            for block, (terms, invert) in enumerate(((1, False), (3, False), (3, True), (5, False), (5, True))):
                bits = (1 << width) - 1
                for term in range(terms):
                    bits &= self.uniform(f'{label}/{block}/{term}', width)
                if invert:
                    bits ^= (1 << width) - 1
                value |= bits << (block * width)
            value &= self.mask
            self.words[label] = value
        return value

    def leaf(self, label, net):
        if label == 'C:0':
            return 0
        if label == 'C:1':
            return self.mask
        return self.word(label)

    def function(self, master, pin):
        key = (master, pin)
        function = self.functions.get(key)
        if function is None:
            cell = self.cells[master]
            if pin not in cell.functions:
                raise NetlistError(f'cell {master} has no function for output {pin}')
            code = FunctionParser(cell.functions[pin], cell.pins).parse()
            function = eval(f'lambda values, mask, open_value: {code}', {})
            self.functions[key] = function
        return function

    def combine(self, cell, pin, inputs):
        return self.function(cell['master'], pin)(dict(inputs), self.mask, self.open_value)


def base_name(name):
    cut = name.find('$_')
    return name if cut < 0 else name[:cut]


def describe(design, driver):
    if driver[0] == 'cell':
        return f'{design.cells[driver[1]]["name"]}/{driver[2]}'
    if driver[0] == 'seq':
        return f'{driver[1]}/{driver[2]}'
    return f'{driver[0]} {driver[1]}'


# comparison

def compare(old, new, simulation):
    fresh = set(new.elements) - set(old.elements)
    reads_fresh = {}

    # a register that reads a new one has changed, however rarely the difference shows in simulation
    def fresh_leaf(label, net):
        return label.startswith('Q:') and label.split(':')[1] in fresh

    def fresh_combine(cell, pin, inputs):
        return any(value for _, value in inputs)

    changed = {}
    restructured = {}
    added = {}
    removed = sorted(set(old.elements) - set(new.elements))
    sinks = {}

    for base in sorted(new.elements):
        cell = new.cells[new.elements[base]]
        new_pins = new.element_pins(base)
        if base not in old.elements:
            added[base] = {
                'instance': cell['name'],
                'master': cell['master'],
                'connections': dict(sorted(cell['inputs'] + cell['outputs'])),
            }
            continue
        old_pins = old.element_pins(base)
        pins = []
        equivalent = []
        for pin in sorted(set(old_pins) | set(new_pins)):
            if pin not in old_pins or pin not in new_pins:
                pins.append(pin)
            elif old.cone_hash(old_pins[pin]) == new.cone_hash(new_pins[pin]):
                continue
            elif new.walk(new_pins[pin], reads_fresh, fresh_leaf, fresh_combine):
                pins.append(pin)
            elif simulation and old.signature(old_pins[pin], simulation) == new.signature(new_pins[pin], simulation):
                equivalent.append(pin)
            else:
                pins.append(pin)
        if equivalent:
            restructured[base] = equivalent
        if pins:
            changed[base] = {
                'instance': cell['name'],
                'old_instance': old.cells[old.elements[base]]['name'],
                'pins': pins,
            }
            sinks[base] = {pin: new_pins[pin] for pin in pins if pin in new_pins}

    if old.input_bits != new.input_bits or old.output_bits != new.output_bits:
        raise NetlistError('the two netlists have different ports')
    changed_ports = []
    restructured_ports = []
    for bit in new.output_bits:
        if old.cone_hash(bit) == new.cone_hash(bit):
            continue
        if simulation and old.signature(bit, simulation) == new.signature(bit, simulation):
            restructured_ports.append(bit)
        else:
            changed_ports.append(bit)
    for bit in changed_ports:
        if bit in sinks:
            raise NetlistError(f'port {bit} has the same name as a register')
        sinks[bit] = bit

    # new cone
    reads = []
    for base, entry in changed.items():
        pins = new.element_pins(base)
        reads.extend(pins[pin] for pin in entry['pins'] if pin in pins)
    for base in added:
        reads.extend(new.element_pins(base).values())
    reads.extend(changed_ports)
    cone = sorted(new.cone_cells(reads, set()))

    cells = []
    boundary = {}
    for net in reads:
        kind = new.boundary(net)
        if kind is not None:
            boundary[net] = kind
    for index in cone:
        cell = new.cells[index]
        cells.append({
            'name': cell['name'],
            'master': cell['master'],
            'connections': dict(sorted(cell['inputs'] + cell['outputs'])),
        })
        for _, net in cell['inputs']:
            kind = new.boundary(net)
            if kind is not None:
                boundary[net] = kind
    cells.sort(key=lambda entry: entry['name'])

    # old cone
    old_reads = []
    for base, entry in changed.items():
        pins = old.element_pins(base)
        old_reads.extend(pins[pin] for pin in entry['pins'] if pin in pins)
    for base in removed:
        old_reads.extend(old.element_pins(base).values())
    old_reads.extend(changed_ports)
    old_cone = old.cone_cells(old_reads, set())

    old_hashes = set(old.hashes.values())
    matching = 0
    for index in cone:
        outputs = [new.hashes.get(new.find(net)) for _, net in new.cells[index]['outputs']]
        outputs = [value for value in outputs if value is not None]
        if outputs and all(value in old_hashes for value in outputs):
            matching += 1

    masters = Counter(entry['master'] for entry in cells)
    summary = {
        'elements_old': len(old.elements),
        'elements_new': len(new.elements),
        'cells_old': len(old.cells),
        'cells_new': len(new.cells),
        'changed': len(changed),
        'new': len(added),
        'removed': len(removed),
        'changed_ports': len(changed_ports),
        'restructured': len(restructured),
        'restructured_ports': len(restructured_ports),
        'simulation_vectors': simulation.vectors if simulation else 0,
        'cone_cells': len(cells),
        'cone_cells_by_master': dict(sorted(masters.items())),
        'cone_cells_with_old_equivalent': matching,
        'old_cone_cells': len(old_cone),
        'undriven_nets_old': sorted(old.undriven),
        'undriven_nets_new': sorted(new.undriven),
    }
    return {
        'changed': changed,
        'new': added,
        'removed': removed,
        'changed_ports': changed_ports,
        'restructured': restructured,
        'restructured_ports': restructured_ports,
        'cells': cells,
        'boundary': dict(sorted(boundary.items())),
        'sinks': dict(sorted(sinks.items())),
        'summary': summary,
    }


def report_text(result, options):
    summary = result['summary']
    blocks = Counter(base.split('.')[0] for base in result['restructured'])
    lines = [
        f'old netlist: {options.old}',
        f'new netlist: {options.new}',
        '',
        f'sequential elements: {summary["elements_old"]} old, {summary["elements_new"]} new',
        f'cells: {summary["cells_old"]} old, {summary["cells_new"]} new',
        f'changed elements: {summary["changed"]}',
        f'new elements: {summary["new"]}',
        f'removed elements: {summary["removed"]}',
        f'changed output ports: {summary["changed_ports"]}',
        f'restructured elements: {summary["restructured"]}, output ports: {summary["restructured_ports"]} '
        f'({summary["simulation_vectors"]} simulation vectors)',
        f'cone cells: {summary["cone_cells"]} ({summary["cone_cells_with_old_equivalent"]} with an equivalent in the old netlist)',
        f'old cone cells: {summary["old_cone_cells"]}',
        f'boundary nets: {len(result["boundary"])}',
    ]
    sections = [
        ('changed', [f'{base} ({", ".join(entry["pins"])})' for base, entry in result['changed'].items()]),
        ('new', [f'{base} ({entry["master"]})' for base, entry in result['new'].items()]),
        ('removed', result['removed']),
        ('changed ports', result['changed_ports']),
        ('restructured by block', [f'{count:6d} {block}' for block, count in sorted(blocks.items())]),
        ('restructured ports', result['restructured_ports']),
        ('cone cells by master', [f'{count:6d} {master}' for master, count in summary['cone_cells_by_master'].items()]),
        ('undriven nets in the old netlist', summary['undriven_nets_old']),
        ('undriven nets in the new netlist', summary['undriven_nets_new']),
    ]
    for title, entries in sections:
        if entries:
            lines += ['', title] + [f'  {entry}' for entry in entries]
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description='Compare the register input cones of two gate netlists.')
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report')
    parser.add_argument('--simulate', type=int, default=0, metavar='VECTORS',
                        help='compare structurally different cones on this many random vectors')
    options = parser.parse_args()
    if options.simulate < 0:
        parser.error('--simulate needs a positive number of vectors')

    start = time.monotonic()
    try:
        cells = read_liberty(options.liberty)
        old = Design(read_verilog(options.old), cells)
        new = Design(read_verilog(options.new), cells)
        simulation = Simulation(cells, options.simulate) if options.simulate else None
        result = compare(old, new, simulation)
        try:
            with open(options.out, 'w') as handle:
                json.dump(result, handle, indent=1, sort_keys=True)
                handle.write('\n')
            if options.report:
                with open(options.report, 'w') as handle:
                    handle.write(report_text(result, options))
        except OSError as error:
            raise NetlistError(f'cannot write: {error}')
    except NetlistError as error:
        print(f'cone_diff: error: {error}', file=sys.stderr)
        return 1

    summary = result['summary']
    for label in ('old', 'new'):
        if summary[f'undriven_nets_{label}']:
            print(f'cone_diff: warning: {len(summary[f"undriven_nets_{label}"])} undriven nets in the {label} netlist',
                  file=sys.stderr)
    print(f'cone_diff: {summary["changed"]} changed, {summary["new"]} new, {summary["removed"]} removed, '
          f'{summary["changed_ports"]} changed ports, {summary["cone_cells"]} cone cells '
          f'({time.monotonic() - start:.1f} s)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
