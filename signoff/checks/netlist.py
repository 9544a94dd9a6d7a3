# ============================================================================
# netlist.py
# Gate netlist and Liberty readers for the checks
# ============================================================================

import gzip
import json
import os
import re
import sys


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------

GROUP_RE = re.compile(r'\b(cell|pin|ff|latch|bus|bundle)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTR_RE = re.compile(r'\b(direction|function|clocked_on|next_state|clear|preset|data_in|enable|'
                     r'clock_gating_integrated_cell|state_function)\s*:\s*("[^"]*"|[^;\s]+)\s*;')


def _block_end(text, start):
    depth = 0
    position = start
    while True:
        open_at = text.find('{', position)
        close_at = text.find('}', position)
        if close_at < 0:
            raise CheckError('unbalanced braces in a Liberty file')
        if 0 <= open_at < close_at:
            depth += 1
            position = open_at + 1
        else:
            depth -= 1
            position = close_at + 1
            if depth == 0:
                return position


def _own_attributes(text):
    # Attributes of this group only, with nested groups cut out
    flat = []
    depth = 0
    last = 0
    for match in re.finditer(r'[{}]', text):
        if depth == 0:
            flat.append(text[last:match.start()])
        if match.group() == '{':
            depth += 1
        else:
            depth -= 1
        last = match.end()
    if depth == 0:
        flat.append(text[last:])
    return {key: value.strip('"') for key, value in ATTR_RE.findall(''.join(flat))}


def _read_cells(text, cells):
    position = 0
    while True:
        match = re.compile(r'\bcell\s*\(\s*"?([^")]*?)"?\s*\)\s*\{').search(text, position)
        if not match:
            return
        end = _block_end(text, match.end() - 1)
        body = text[match.end():end - 1]
        cell = {'pins': {}, 'functions': {}, 'ff': None, 'latch': None, 'icg': False}
        cell['icg'] = 'clock_gating_integrated_cell' in _own_attributes(body)
        inner = 0
        while True:
            group = GROUP_RE.search(body, inner)
            if not group:
                break
            group_end = _block_end(body, group.end() - 1)
            kind, name = group.group(1), group.group(2)
            attributes = _own_attributes(body[group.end():group_end - 1])
            if kind == 'pin':
                direction = attributes.get('direction', 'internal')
                if direction in ('input', 'output', 'inout'):
                    cell['pins'][name] = direction
                function = attributes.get('function') or attributes.get('state_function')
                if direction == 'output' and function:
                    cell['functions'][name] = function
            elif kind in ('ff', 'latch'):
                variables = [part.strip() for part in name.split(',')]
                attributes['variables'] = variables
                cell[kind] = attributes
            elif kind in ('bus', 'bundle'):
                raise CheckError(f'bus pins are not read (cell {match.group(1)})')
            inner = group_end
        cells[match.group(1)] = cell
        position = end


def read_liberty(paths, cache=None):
    key = sorted(os.path.abspath(path) for path in paths)
    if cache and os.path.exists(cache):
        with open(cache) as handle:
            stored = json.load(handle)
        if stored.get('files') == key:
            return stored['cells']
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f'Liberty file missing: {path}')
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            _read_cells(handle.read(), cells)
    if not cells:
        raise CheckError('no cells in the Liberty files')
    if cache:
        os.makedirs(os.path.dirname(cache) or '.', exist_ok=True)
        with open(cache, 'w') as handle:
            json.dump({'files': key, 'cells': cells}, handle)
    return cells


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        return [name]


def _constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip('sS')
    base, digits = value[0].lower(), value[1:].replace('_', '')
    if base == 'b':
        bits = digits
    elif base == 'h':
        bits = ''.join(format(int(digit, 16), '04b') if digit not in 'xXzZ' else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), 'b')
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, '0')[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, text, path):
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'(?m)(?<!\\)//.*$', ' ', text)
        self.tokens = TOKEN_RE.findall(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f'{self.path}: expected {expected!r}, found {token!r} at token {self.position}')
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token if not token.startswith('\\') else token

    def skip_statement(self):
        while self.take() != ';':
            pass

    def expression(self, module):
        token = self.peek()
        if token == '{':
            self.take('{')
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == '}':
                    return bits
        if token == ')':
            return []
        token = self.take()
        if "'" in token:
            return _constant_bits(token)
        if token.isdigit():
            return _constant_bits(f"32'd{token}")
        if self.peek() == '[':
            self.take('[')
            high = int(self.take())
            if self.peek() == ':':
                self.take(':')
                low = int(self.take())
                self.take(']')
                step = -1 if high >= low else 1
                return [f'{token}[{index}]' for index in range(high, low + step, step)]
            self.take(']')
            return [f'{token}[{high}]']
        return module.bits(token)

    def module(self):
        module = Module(self.take())
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                token = self.take()
                if token != ',':
                    module.port_order.append(token)
            self.take(')')
        self.take(';')
        while True:
            token = self.take()
            if token == 'endmodule':
                return module
            if token in ('input', 'output', 'inout', 'wire', 'reg', 'supply0', 'supply1', 'tri'):
                declared_range = None
                if self.peek() == '[':
                    self.take('[')
                    high = int(self.take())
                    self.take(':')
                    low = int(self.take())
                    self.take(']')
                    declared_range = (high, low)
                while True:
                    name = self.take()
                    if declared_range:
                        module.ranges[name] = declared_range
                    if token in ('input', 'output', 'inout'):
                        module.ports[name] = token
                    if self.take() == ';':
                        break
            elif token == 'assign':
                left = self.expression(module)
                self.take('=')
                right = self.expression(module)
                self.take(';')
                if len(left) != len(right):
                    raise CheckError(f'{self.path}: assign of unequal widths in {module.name}')
                module.assigns += list(zip(left, right))
            elif token in ('parameter', 'localparam', 'timescale'):
                self.skip_statement()
            else:
                cell = token
                if self.peek() == '#':
                    raise CheckError(f'{self.path}: parameterised instance of {cell}')
                instance = self.take()
                self.take('(')
                connections = {}
                while self.peek() != ')':
                    if self.peek() == ',':
                        self.take(',')
                        continue
                    self.take('.')
                    pin = self.take()
                    self.take('(')
                    connections[pin] = self.expression(module)
                    self.take(')')
                self.take(')')
                self.take(';')
                module.instances.append((cell, instance, connections))

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == 'module':
                module = self.module()
                found[module.name] = module
        return found


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f'netlist missing: {path}')
        with open(path) as handle:
            modules.update(Parser(handle.read(), path).modules())
    if not modules:
        raise CheckError('no module in the netlists')
    return modules


# ----------------------------------------------------------------------------
# Connectivity of one module
# ----------------------------------------------------------------------------

class Connectivity:
    """Drivers and loads of every net bit of one module, by cell pin."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.driver = {}
        self.loads = {}
        self.instance = {}
        self.pin_net = {}
        self.unknown = set()
        for cell, name, connections in module.instances:
            self.instance[name] = cell
            directions = pin_directions(cell, cells, modules)
            if directions is None:
                self.unknown.add(cell)
                continue
            for pin, nets in connections.items():
                pins = expand_pin(cell, pin, len(nets), cells, modules)
                for pin_bit, net in zip(pins, nets):
                    direction = directions.get(pin_bit)
                    if direction is None:
                        raise CheckError(f'{cell} has no pin {pin_bit}')
                    self.pin_net[(name, pin_bit)] = net
                    if direction == 'output':
                        if net in self.driver:
                            raise CheckError(f'net {net} has two drivers')
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        # An assign joins two names of one net; the right side drives the left.
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
            self.loads.setdefault(right, []).append((None, left))

    def root(self, net):
        seen = 0
        while net in self.alias and net not in self.driver:
            net = self.alias[net]
            seen += 1
            if seen > 64:
                raise CheckError(f'assign loop at {net}')
        return net


def pin_directions(cell, cells, modules):
    if cell in cells:
        return cells[cell]['pins']
    if cell in modules:
        module = modules[cell]
        directions = {}
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                directions[bit] = direction
        return directions
    return None


def expand_pin(cell, pin, width, cells, modules):
    if cell in modules:
        bits = modules[cell].bits(pin)
        if len(bits) != width:
            raise CheckError(f'pin {cell}.{pin} has {len(bits)} bits, connected to {width}')
        return bits
    if width != 1:
        raise CheckError(f'pin {cell}.{pin} of a library cell connected to {width} bits')
    return [pin]


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

def is_flop(cell, cells):
    return cell in cells and (cells[cell]['ff'] is not None or cells[cell]['latch'] is not None)


def is_clock_gate(cell, cells):
    return cell in cells and cells[cell]['icg']


def single_input(cell, cells):
    """Input and inversion of a one-input, one-output cell, or None."""
    if cell not in cells:
        return None
    info = cells[cell]
    if info['ff'] or info['latch'] or info['icg']:
        return None
    inputs = [pin for pin, direction in info['pins'].items() if direction == 'input']
    outputs = [pin for pin, direction in info['pins'].items() if direction == 'output']
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = info['functions'].get(outputs[0], '').replace(' ', '')
    name = inputs[0]
    if function in (name, f'({name})'):
        return name, outputs[0], False
    if function in (f'!{name}', f'(!{name})', f'!({name})', f"{name}'"):
        return name, outputs[0], True
    return None


def verdict(name, passed, text):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {text}")
    return 0 if passed else 1


def run_check(name, body):
    try:
        return body()
    except CheckError as error:
        print(f'CHECK {name} FAIL cannot run: {error}')
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'CHECK {name} FAIL cannot run: {type(error).__name__}: {error}')
        return 1


def main_exit(code):
    sys.stdout.flush()
    sys.exit(code)
