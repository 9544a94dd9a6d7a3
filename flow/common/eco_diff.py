#!/usr/bin/env python3
# ============================================================================
# eco_diff.py
# Changed register cones between two netlists, as a Tcl edit list
# ============================================================================

import argparse
import gzip
import hashlib
import re
import sys
import threading

# ----------------------------------------------------------------------------
# Cell library from Liberty: pins, functions and cell kinds
# ----------------------------------------------------------------------------


class Library:
    def __init__(self, liberty_files):
        self.outputs = {}
        self.inputs = {}
        self.functions = {}
        self.sequential = set()
        for path in liberty_files:
            opener = gzip.open if path.endswith('.gz') else open
            with opener(path, 'rt') as source:
                self.read(source)

    def read(self, source):
        cell = None
        pin = None
        for line in source:
            line = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                pin = None
                self.outputs[cell] = []
                self.inputs[cell] = []
                self.functions[cell] = {}
                continue
            if cell is None:
                continue
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r'bus\s*\(', line):
                pin = None
                continue
            if re.match(r'(ff|latch|statetable)\s*\(', line) or 'clock_gating_integrated_cell' in line:
                self.sequential.add(cell)
                continue
            match = re.match(r'direction\s*:\s*(\w+)', line)
            if match and pin:
                if match.group(1) == 'output' and pin not in self.outputs[cell]:
                    self.outputs[cell].append(pin)
                elif match.group(1) == 'input' and pin not in self.inputs[cell]:
                    self.inputs[cell].append(pin)
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', line)
            if match and pin:
                self.functions[cell][pin] = compile_function(match.group(1))

    def is_macro(self, master):
        """A cell whose outputs have no function: a hardened block."""
        return master not in self.sequential and not self.functions.get(master)


def compile_function(text):
    """Liberty function as a Python function of pin values, bitwise over patterns."""
    parts = []
    for token in re.findall(r'[A-Za-z_]\w*|[01]|[!*+^()&|]', text):
        if token == '!':
            parts.append('mask ^')
        elif token in ('*', '&'):
            parts.append('&')
        elif token in ('+', '|'):
            parts.append('|')
        elif token in ('^', '(', ')'):
            parts.append(token)
        elif token == '0':
            parts.append('0')
        elif token == '1':
            parts.append('mask')
        else:
            parts.append(f'values["{token}"]')
    # Negation binds to the next operand only, so each one gets brackets.
    expression = ' '.join(parts)
    expression = re.sub(r'mask \^ (values\["\w+"\]|mask|0)', r'(mask ^ \1)', expression)
    if 'mask ^ (' in expression.replace('(mask ^ ', ''):
        raise SystemExit(f'eco_diff: Liberty function {text} is not read')
    return eval(f'lambda values, mask: {expression}')


def family(master):
    match = re.match(r'^(.*?)x(p?\d.*)_ASAP7_75t_(L|R|SL)$', master)
    return match.group(1) if match else master


def is_clock_gate(master):
    return family(master).startswith('ICG')


def is_tie(master):
    return family(master) in ('TIEHI', 'TIELO')


def is_buffer(master):
    return family(master) in ('BUF', 'HB1', 'HB2', 'HB3', 'HB4')


def plain_name(name):
    return name.replace('\\[', '[').replace('\\]', ']')


def stored_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def register_key(name):
    return re.sub(r'\$_[A-Za-z0-9_]+_$', '', name)


# ----------------------------------------------------------------------------
# Structural Verilog reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


def bits_of_range(name, ranges):
    if name not in ranges:
        return [(name, None)]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [(name, index) for index in range(msb, lsb + step, step)]


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip('sS')
    base = value[0].lower()
    digits = value[1:].replace('_', '')
    number = int(digits, {'b': 2, 'h': 16, 'd': 10}[base])
    return [('1\'b%d' % ((number >> bit) & 1), None) for bit in range(int(width) - 1, -1, -1)]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    count = len(tokens)

    def expression(tokens, index, module):
        # Returns the bits of one expression and the next index.
        token = tokens[index]
        if token == '{':
            bits = []
            index += 1
            while tokens[index] != '}':
                part, index = expression(tokens, index, module)
                bits.extend(part)
                if tokens[index] == ',':
                    index += 1
            return bits, index + 1
        if "'" in token:
            return constant_bits(token), index + 1
        name = token.lstrip('\\')
        index += 1
        if index < len(tokens) and tokens[index] == '[':
            first = int(tokens[index + 1])
            if tokens[index + 2] == ':':
                second = int(tokens[index + 3])
                step = -1 if first >= second else 1
                return [(name, bit) for bit in range(first, second + step, step)], index + 5
            return [(name, first)], index + 3
        return bits_of_range(name, module.ranges), index

    while position < count:
        if tokens[position] != 'module':
            position += 1
            continue
        module = Module(tokens[position + 1].lstrip('\\'))
        modules[module.name] = module
        position += 2
        while tokens[position] != ';':
            position += 1
        position += 1
        while tokens[position] != 'endmodule':
            token = tokens[position]
            if token in ('input', 'output', 'inout', 'wire'):
                position += 1
                bus = None
                if tokens[position] == '[':
                    bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ';':
                    if tokens[position] != ',':
                        name = tokens[position].lstrip('\\')
                        if bus:
                            module.ranges[name] = bus
                        if token != 'wire':
                            module.ports.append(name)
                            module.directions[name] = token
                    position += 1
                position += 1
            elif token == 'assign':
                raise SystemExit(f'eco_diff: {path}: assign statements are not read')
            else:
                master = token.lstrip('\\')
                name = tokens[position + 1].lstrip('\\')
                position += 3
                connections = {}
                while tokens[position] != ')':
                    if tokens[position] == '.':
                        pin = tokens[position + 1].lstrip('\\')
                        position += 3
                        if tokens[position] == ')':
                            bits = []
                        else:
                            bits, position = expression(tokens, position, module)
                        connections[pin] = bits
                        position += 1
                    elif tokens[position] == ',':
                        position += 1
                    else:
                        raise SystemExit(f'eco_diff: {path}: positional connections in {name} are not read')
                position += 2
                module.instances.append((master, name, connections))
        position += 1
    return modules


# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------


class Design:
    def __init__(self, modules, top, library):
        self.parent = {}
        self.cells = {}
        self.cell_module = {}
        self.ports = {}
        self.modules = modules
        self.library = library
        top_module = modules[top]
        for name in top_module.ports:
            for bit in bits_of_range(name, top_module.ranges):
                self.ports[bit_name(bit)] = (top_module.directions[name], ('', bit))
        self.walk(top_module, '')
        self.drivers = {}
        self.resolve()

    def find(self, key):
        parent = self.parent.setdefault(key, key)
        if parent == key:
            return key
        root = key
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[key] != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            # Constants stay the roots of their sets.
            if is_constant(second):
                first, second = second, first
            self.parent[second] = first

    @staticmethod
    def net(path, bit):
        return ('', bit) if bit[0].startswith("1'b") else (path, bit)

    def cell_pins(self, master, connections):
        pins = {}
        for pin, bits in connections.items():
            if len(bits) == 1:
                pins[pin] = bits[0]
                continue
            # A bus pin of a hardened block, most significant bit first
            indexes = sorted((int(match.group(1)) for name in self.library.inputs.get(master, [])
                              + self.library.outputs.get(master, [])
                              for match in [re.fullmatch(re.escape(pin) + r'\[(\d+)\]', name)] if match),
                             reverse=True)
            if len(indexes) != len(bits):
                raise SystemExit(f'eco_diff: bus {pin} of {master} has {len(indexes)} bits, connected {len(bits)}')
            for index, bit in zip(indexes, bits):
                pins[f'{pin}[{index}]'] = bit
        return pins

    def walk(self, module, path):
        for master, name, connections in module.instances:
            instance_path = f'{path}/{name}' if path else name
            if master in self.modules:
                child = self.modules[master]
                for port, bits in connections.items():
                    child_bits = bits_of_range(port, child.ranges)
                    if len(child_bits) != len(bits):
                        raise SystemExit(f'eco_diff: {instance_path}.{port}: width {len(bits)} '
                                         f'against {len(child_bits)}')
                    for child_bit, bit in zip(child_bits, bits):
                        self.union(self.net(path, bit), (instance_path, child_bit))
                self.walk(child, instance_path)
                continue
            if master not in self.library.outputs:
                if re.match(r'(TAPCELL|FILLER|DECAP)', master):
                    continue
                raise SystemExit(f'eco_diff: no Liberty cell {master} for {instance_path}')
            pins = {pin: self.net(path, bit) for pin, bit in self.cell_pins(master, connections).items()}
            self.cells[instance_path] = (master, pins)
            self.cell_module[instance_path] = module.name

    def resolve(self):
        for name, (master, pins) in self.cells.items():
            resolved = {pin: self.find(key) for pin, key in pins.items()}
            self.cells[name] = (master, resolved)
            for pin, net in resolved.items():
                if pin in self.library.outputs[master]:
                    self.drivers[net] = (name, pin)
        for port, (direction, key) in list(self.ports.items()):
            net = self.find(key)
            self.ports[port] = (direction, net)
            if direction == 'input':
                self.drivers[net] = ('', port)

    def is_root_cell(self, master):
        return master in self.library.sequential or self.library.is_macro(master)


def bit_name(bit):
    name, index = bit
    return name if index is None else f'{name}[{index}]'


def is_constant(net):
    return net[1][0].startswith("1'b")


# ----------------------------------------------------------------------------
# Cone signatures: exact structure, and values over random patterns
# ----------------------------------------------------------------------------

PATTERN_BITS = 8192
MASK = (1 << PATTERN_BITS) - 1


# Each block of patterns gives every root its own bias, so that conditions
# which need many inputs low or high at once (a wide enable) come up too.
PATTERN_BLOCKS = 16
BLOCK_BITS = PATTERN_BITS // PATTERN_BLOCKS
BLOCK_MASK = (1 << BLOCK_BITS) - 1


def root_pattern(name):
    words = hashlib.shake_256(name.encode()).digest(PATTERN_BITS // 8 * 5)
    word_bytes = BLOCK_BITS // 8
    value = 0
    for block in range(PATTERN_BLOCKS):
        parts = [int.from_bytes(words[(block * 5 + k) * word_bytes:(block * 5 + k + 1) * word_bytes], 'little')
                 for k in range(5)]
        bias = parts[4] % 5
        if bias == 0:
            bits = parts[0]
        elif bias == 1:
            bits = parts[0] & parts[1] & parts[2]
        elif bias == 2:
            bits = parts[0] | parts[1] | parts[2]
        elif bias == 3:
            bits = parts[0] & parts[1] & parts[2] & parts[3]
        else:
            bits = parts[0] | parts[1] | parts[2] | parts[3]
        value |= (bits & BLOCK_MASK) << (block * BLOCK_BITS)
    return value


class Cones:
    def __init__(self, design):
        self.design = design
        self.library = design.library
        self.structure_memo = {}
        self.value_memo = {}
        self.support_memo = {}

    def root(self, net):
        """Name of a cone root, or None for a gate output."""
        if is_constant(net):
            return f'C{net[1][0]}'
        if net not in self.design.drivers:
            return 'U'
        cell, pin = self.design.drivers[net]
        if cell == '':
            return f'P{pin}'
        master = self.design.cells[cell][0]
        if self.design.is_root_cell(master):
            return f'R{register_key(cell)}.{pin}'
        return None

    def structure(self, net):
        if net in self.structure_memo:
            return self.structure_memo[net]
        text = self.root(net)
        if text is None:
            cell, pin = self.design.drivers[net]
            master, pins = self.design.cells[cell]
            if is_buffer(master):
                text = self.structure(pins[self.library.inputs[master][0]])
            else:
                parts = [family(master), pin]
                parts.extend(self.structure(pins[name]) if name in pins else 'U'
                             for name in self.library.inputs[master])
                text = hashlib.sha1('|'.join(parts).encode()).hexdigest()
        self.structure_memo[net] = text
        return text

    def value(self, net):
        if net in self.value_memo:
            return self.value_memo[net]
        name = self.root(net)
        if name is None:
            cell, pin = self.design.drivers[net]
            master, pins = self.design.cells[cell]
            values = {input_pin: self.value(pins[input_pin]) if input_pin in pins else 0
                      for input_pin in self.library.inputs[master]}
            value = self.library.functions[master][pin](values, MASK)
        elif name in ("C1'b0", 'U'):
            value = 0
        elif name == "C1'b1":
            value = MASK
        else:
            value = root_pattern(name)
        self.value_memo[net] = value
        return value


def support_of(cones, net):
    """Names of the roots that a net's cone reads."""
    memo = cones.support_memo
    if net in memo:
        return memo[net]
    name = cones.root(net)
    if name is not None:
        found = frozenset() if name in ("C1'b0", "C1'b1", 'U') else frozenset([name])
    else:
        cell, pin = cones.design.drivers[net]
        master, pins = cones.design.cells[cell]
        found = frozenset().union(*(support_of(cones, pins[input_pin])
                                    for input_pin in cones.library.inputs[master] if input_pin in pins))
    memo[net] = found
    return found


def endpoints(design):
    """Register data, clock-gate enable and block input pins, by name."""
    library = design.library
    found = {}
    for name, (master, pins) in design.cells.items():
        if master in library.sequential:
            pin = 'ENA' if is_clock_gate(master) else 'D'
            found[register_key(name)] = (name, master, [pin], pins.get('CLK'))
        elif library.is_macro(master):
            found[name] = (name, master, sorted(library.inputs[master]), None)
    return found


def clock_source(design, net):
    """Port or clock gate behind a clock net, through buffers."""
    for depth in range(32):
        if net not in design.drivers:
            return None
        cell, pin = design.drivers[net]
        if cell == '':
            return ('port', pin)
        master, pins = design.cells[cell]
        if is_clock_gate(master):
            return ('gate', register_key(cell))
        if is_buffer(master):
            net = pins[design.library.inputs[master][0]]
            continue
        return None
    return None


# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------


def tcl_word(text):
    if re.fullmatch(r'[A-Za-z0-9_./:-]+', text):
        return text
    return '{' + text + '}'


def tcl_list(items):
    return ' '.join(tcl_word(item) if isinstance(item, str) else '{' + tcl_list(item) + '}' for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--start', required=True, help='netlist written from the start database')
    parser.add_argument('--db-cells', required=True, help='name and master of each database instance')
    parser.add_argument('--synchroniser', default='mma_sync')
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--inverter', default='INVx1_ASAP7_75t_R')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    old = Design(read_netlist(args.old), args.top, library)
    new = Design(read_netlist(args.new), args.top, library)
    start = Design(read_netlist(args.start), args.top, library)
    old_cones = Cones(old)
    new_cones = Cones(new)
    start_cones = Cones(start)

    # The database escapes brackets in instance names: names are matched
    # plain and written back as the database holds them.
    database = {}
    database_names = {}
    with open(args.db_cells) as source:
        for line in source:
            stored, master = line.split()
            name = plain_name(stored)
            database[name] = master
            database_names[name] = stored
    database_roots = {register_key(name): database_names[name] for name, master in database.items()
                      if master in library.sequential or library.is_macro(master)}

    # ------------------------------------------------------------------------
    # Changed registers and outputs
    # ------------------------------------------------------------------------

    # A cone is changed when its function over the random patterns differs,
    # or when it reads other registers or ports. Synthesis restructures logic
    # far from the patch, so structure alone would flag most of the design.
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    report = []
    added = []
    changed = []
    restructured = 0
    for key in sorted(new_ends):
        name, master, pins, clock = new_ends[key]
        if key not in old_ends:
            if library.is_macro(master):
                raise SystemExit(f'eco_diff: block {key} is new')
            added.append(key)
            report.append(f'new      {key} ({master})')
            continue
        if key not in database_roots:
            raise SystemExit(f'eco_diff: register {key} is in both netlists but not in the database')
        old_name, old_master, old_pins, old_clock = old_ends[key]
        if clock is not None and clock_source(new, clock) != clock_source(old, old_clock):
            raise SystemExit(f'eco_diff: register {key} changes its clock, which this flow does not edit')
        for pin in pins:
            new_net = new.cells[name][1].get(pin)
            old_net = old.cells[old_name][1].get(pin)
            if new_net is None or old_net is None:
                continue
            if new_cones.structure(new_net) == old_cones.structure(old_net):
                continue
            restructured += 1
            if (new_cones.value(new_net) != old_cones.value(old_net)
                    or support_of(new_cones, new_net) != support_of(old_cones, old_net)):
                changed.append((key, pin))
                report.append(f'changed  {key} ({pin})')
    removed = sorted(set(old_ends) - set(new_ends))
    for key in removed:
        report.append(f'dropped  {key} (left in place)')
    changed_outputs = []
    for port, (direction, net) in sorted(new.ports.items()):
        if direction != 'output':
            continue
        if port not in old.ports:
            raise SystemExit(f'eco_diff: output {port} is new, and ports are frozen')
        old_net = old.ports[port][1]
        if new_cones.structure(net) == old_cones.structure(old_net):
            continue
        restructured += 1
        if (new_cones.value(net) != old_cones.value(old_net)
                or support_of(new_cones, net) != support_of(old_cones, old_net)):
            changed_outputs.append(port)
            report.append(f'output   {port}')

    # ------------------------------------------------------------------------
    # Gates of the start database that can be reused
    # ------------------------------------------------------------------------

    # Reuse is judged on the database's own netlist, since repair renames
    # and rewires gates after synthesis (an inverter pair can swap names).
    # A gate output is reused where its cone has the same structure, or reads
    # the same roots with the same values over patterns that are neither
    # almost all 0 nor all 1.
    # Near-constant values (wide comparisons) say too little to be trusted.
    by_structure = {}
    by_value = {}
    for net, (cell, pin) in start.drivers.items():
        if cell == '':
            continue
        master = start.cells[cell][0]
        if start.is_root_cell(master) or is_buffer(master) or is_tie(master):
            continue
        by_structure.setdefault(start_cones.structure(net), (cell, pin))
        value = start_cones.value(net)
        ones = bin(value).count('1')
        if PATTERN_BITS // 64 < ones < PATTERN_BITS - PATTERN_BITS // 64:
            by_value.setdefault((value, support_of(start_cones, net)), (cell, pin))

    # ------------------------------------------------------------------------
    # Cone copy
    # ------------------------------------------------------------------------
    prefix = args.prefix
    net_refs = {}
    new_cells = {}
    cell_order = []
    net_count = [0]
    reused = {'structure': 0, 'value': 0, 'complement': 0}
    inverters = []
    reuse_lines = []

    def new_net():
        net_count[0] += 1
        return ['new', str(net_count[0])]

    # New registers' outputs first, so that cones that read them, their own
    # included, find a net.
    new_registers = []
    for key in added:
        name, master, pins, clock = new_ends[key]
        cell_pins = new.cells[name][1]
        for pin in library.outputs[master]:
            if pin in cell_pins:
                net_refs[cell_pins[pin]] = new_net()
        new_registers.append((key, name, master, pins))

    def build(net):
        if net in net_refs:
            return net_refs[net]
        if is_constant(net):
            raise SystemExit('eco_diff: a constant reaches a copied cone without a tie cell')
        if net not in new.drivers:
            raise SystemExit(f'eco_diff: undriven net {net} in a copied cone')
        cell, pin = new.drivers[net]
        if cell == '':
            reference = ['port', pin]
        else:
            master, pins = new.cells[cell]
            if new.is_root_cell(master):
                key = register_key(cell)
                if key not in database_roots:
                    raise SystemExit(f'eco_diff: cone leaf {cell} is not in the database')
                reference = ['reg', database_roots[key], pin]
            elif is_buffer(master):
                reference = build(pins[library.inputs[master][0]])
            elif new_cones.structure(net) in by_structure:
                old_cell, old_pin = by_structure[new_cones.structure(net)]
                reference = ['old', stored_name(old_cell), old_pin]
                reuse_lines.append(f'structure  {cell}/{pin} -> {old_cell}/{old_pin}')
                reused['structure'] += 1
            elif (new_cones.value(net), support_of(new_cones, net)) in by_value:
                old_cell, old_pin = by_value[(new_cones.value(net), support_of(new_cones, net))]
                reference = ['old', stored_name(old_cell), old_pin]
                reused['value'] += 1
                reuse_lines.append(f'value      {cell}/{pin} -> {old_cell}/{old_pin}')
            elif (MASK ^ new_cones.value(net), support_of(new_cones, net)) in by_value:
                # The database has the complement: an inverter recovers it.
                old_cell, old_pin = by_value[(MASK ^ new_cones.value(net), support_of(new_cones, net))]
                inverter = f'inverter_{len(inverters)}'
                reference = new_net()
                inverters.append([stored_name(prefix + inverter), args.inverter,
                                  [['Y', reference], ['A', ['old', stored_name(old_cell), old_pin]]]])
                reused['complement'] += 1
                reuse_lines.append(f'complement {cell}/{pin} -> {old_cell}/{old_pin}')
            else:
                if cell not in new_cells:
                    connections = {}
                    new_cells[cell] = connections
                    for output_pin in library.outputs[master]:
                        if output_pin in pins:
                            connections[output_pin] = new_net()
                            net_refs[pins[output_pin]] = connections[output_pin]
                    for input_pin in library.inputs[master]:
                        if input_pin in pins:
                            connections[input_pin] = build(pins[input_pin])
                    cell_order.append(cell)
                reference = new_cells[cell][pin]
        net_refs[net] = reference
        return reference

    moves = []
    for key, pin in changed:
        name = new_ends[key][0]
        moves.append(['pin', database_roots[key], pin, build(new.cells[name][1][pin])])
    for port in changed_outputs:
        moves.append(['port', port, build(new.ports[port][1])])

    registers = []
    for key, name, master, pins in new_registers:
        cell_pins = new.cells[name][1]
        clock = clock_source(new, cell_pins['CLK'])
        if clock is None:
            raise SystemExit(f'eco_diff: no clock port or gate found behind new register {name}')
        if clock[0] == 'gate':
            if clock[1] not in database_roots:
                raise SystemExit(f'eco_diff: the clock gate of new register {name} is new too')
            clock = ('gate', database_roots[clock[1]])
        connections = [[pin, build(cell_pins[pin])] for pin in pins if pin in cell_pins]
        connections.extend([pin, net_refs[cell_pins[pin]]] for pin in library.outputs[master] if pin in cell_pins)
        kind = 'plain' if new.cell_module[name] == args.synchroniser else 'scan'
        registers.append([stored_name(name), master, kind, list(clock), connections])

    cells = list(inverters)
    for cell in cell_order:
        master = new.cells[cell][0]
        connections = [[pin, reference] for pin, reference in new_cells[cell].items()]
        cells.append([stored_name(prefix + cell), master, connections])

    with open(args.edits, 'w') as edits:
        edits.write(f'# Generated by flow/common/eco_diff.py from {args.old} and {args.new}\n')
        for name, items in (('eco_registers', registers), ('eco_cells', cells), ('eco_moves', moves)):
            edits.write(f'set {name} {{\n')
            for item in items:
                edits.write('    {' + tcl_list(item) + '}\n')
            edits.write('}\n')

    summary = (f'{len(added)} new registers, {len(changed)} changed cones, {len(changed_outputs)} changed outputs '
               f'({restructured} cones restructured by synthesis), {len(removed)} dropped; '
               f'{len(cells)} gates to copy, old gates reused by structure {reused["structure"]}, '
               f'by value {reused["value"]}, by complement {reused["complement"]}')
    with open(args.report, 'w') as out:
        out.write('\n'.join(report) + '\n' + summary + '\n')
        out.write('\n'.join(f'reused   {line}' for line in reuse_lines) + '\n')
    for line in report:
        print(f'ECO cones: {line}')
    print(f'ECO cones: {summary}')


def run():
    # Cones are walked by recursion, so the walk gets a deep stack of its own.
    status = []

    def guarded():
        try:
            main()
            status.append(0)
        except SystemExit as stop:
            if stop.code not in (None, 0):
                print(stop.code, file=sys.stderr)
            status.append(0 if stop.code in (None, 0) else 1)

    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    thread = threading.Thread(target=guarded)
    thread.start()
    thread.join()
    sys.exit(status[0] if status else 1)


if __name__ == '__main__':
    run()
