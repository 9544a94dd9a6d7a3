#!/usr/bin/env python3
# ============================================================================
# spares.py
# Spare cell clusters, ties, chains and reach
# ============================================================================

import argparse
import math
import re

from netlist import CheckError, Connectivity, is_flop, main_exit, read_liberty, read_netlists
from netlist import run_check, single_input

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
GATES = {'nand2': 2, 'nor2': 2, 'aoi21': 1, 'oai21': 1, 'ao22': 2, 'xor2': 2, 'inv': 2, 'buf': 1}
TIES = {'tie_high': '1', 'tie_low': '0'}
FLOPS = {'flop': 2}
RING_EXTRAS = {'ring_flop': 2, 'sync': 2}
FUNCTIONS = list(GATES) + list(TIES) + list(FLOPS) + list(RING_EXTRAS)

# Clock port of each flop function, and whether it is scanned
FLOP_CLOCKS = {'flop': ('clk', True), 'ring_flop': ('ring_clk', True), 'sync': ('clk', False)}

NAME_RE = re.compile(r'^spare_(.+?)_(' + '|'.join(sorted(FUNCTIONS, key=len, reverse=True)) + r')_(\d+)$')


# ----------------------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------------------
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text)
    start = text.find('\nCOMPONENTS')
    end = text.find('END COMPONENTS')
    if not units or start < 0 or end < 0:
        raise CheckError(f'{path}: no UNITS or COMPONENTS section')
    scale = float(units.group(1))
    components = {}
    for statement in text[start:end].split(';')[1:]:
        fields = statement.split()
        if len(fields) < 3 or fields[0] != '-':
            continue
        name = fields[1].replace('\\', '')
        place = re.search(r'\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\))?', statement)
        if not place:
            raise CheckError(f'{path}: component {name} has no placement')
        status = place.group(1)
        if status == 'UNPLACED':
            components[name] = (fields[2], status, None, None)
        else:
            components[name] = (fields[2], status, int(place.group(2)) / scale, int(place.group(3)) / scale)
    if not components:
        raise CheckError(f'{path}: no components')
    return components


def flop_family(cell):
    """The flop's kind without its drive, such as SDFH for SDFHx3_ASAP7_75t_R."""
    match = re.match(r'([A-Z]+)x\d', cell)
    return match.group(1) if match else cell


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro, width, height in re.findall(r'MACRO\s+(\S+)(?:(?!END\s+\1).)*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)',
                                               text, flags=re.S):
            sizes[macro] = (float(width), float(height))
    if not sizes:
        raise CheckError('no cell sizes in the LEF files')
    return sizes


def center(component, sizes):
    cell, _, x, y = component
    if cell not in sizes:
        raise CheckError(f'no LEF size for {cell}')
    width, height = sizes[cell]
    return x + width / 2, y + height / 2


# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------
def plain(name):
    return name.lstrip('\\')


def output_pin(cell, cells):
    outputs = [pin for pin, direction in cells[cell]['pins'].items() if direction == 'output']
    if len(outputs) != 1:
        raise CheckError(f'{cell} has {len(outputs)} outputs')
    return outputs[0]


def clock_root(connectivity, net, cells, inputs, through_gates=False):
    """Port behind a clock net through buffers and inverters, or why not."""
    for _ in range(64):
        net = connectivity.root(net)
        if net in inputs:
            return net, None
        if net not in connectivity.driver:
            return None, f'undriven net {net}'
        instance, _ = connectivity.driver[net]
        cell = connectivity.instance[instance]
        if cells.get(cell, {}).get('icg'):
            if not through_gates:
                return None, f'clock gate {plain(instance)}'
            net = connectivity.pin_net.get((instance, 'CLK'))
            if net is None:
                return None, f'open clock input of {plain(instance)}'
            continue
        through = single_input(cell, cells)
        if through is None:
            return None, f'{cell} {plain(instance)}'
        net = connectivity.pin_net.get((instance, through[0]))
        if net is None:
            return None, f'open input of {plain(instance)}'
    raise CheckError('clock trace deeper than 64 cells')


def next_links(connectivity, net, cells, end_port):
    """Scan inputs and the end port that a net reaches through buffers."""
    found = []
    frontier = [connectivity.root(net)]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == end_port:
            found.append((None, end_port))
        for instance, pin in connectivity.loads.get(current, []):
            if instance is None:
                if pin == end_port:
                    found.append((None, end_port))
                elif pin not in seen:
                    frontier.append(pin)
                continue
            cell = connectivity.instance[instance]
            if pin == 'SI' and is_flop(cell, cells):
                found.append((instance, 'SI'))
                continue
            through = single_input(cell, cells)
            if through and through[0] == pin:
                output = connectivity.pin_net.get((instance, through[1]))
                if output is not None:
                    frontier.append(output)
    return found


def walk_chain(connectivity, index, cells, flop_count):
    start = f'scan_in[{index}]'
    end = f'scan_out[{index}]'
    net = start
    order = []
    for _ in range(flop_count + 2):
        links = next_links(connectivity, net, cells, end)
        if len(links) != 1:
            where = plain(order[-1]) if order else start
            raise CheckError(f'chain {index} has {len(links)} links after {where}')
        instance, _ = links[0]
        if instance is None:
            return order
        order.append(instance)
        net = connectivity.pin_net.get((instance, output_pin(connectivity.instance[instance], cells)))
        if net is None:
            raise CheckError(f'chain {index} stops at {plain(instance)}')
    raise CheckError(f'chain {index} does not reach {end}')


def chain_list(text):
    indexes = []
    for part in text.split(','):
        if '-' in part:
            first, last = part.split('-')
            indexes += range(int(first), int(last) + 1)
        else:
            indexes.append(int(part))
    return indexes


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(options):
    cells = read_liberty(options.lib, options.cache)
    modules = read_netlists(options.netlist)
    if options.top not in modules:
        raise CheckError(f'module {options.top} not in the netlists')
    module = modules[options.top]
    connectivity = Connectivity(module, cells, modules)
    placed = read_def(options.def_file)
    sizes = read_lef_sizes(options.lef)
    inputs = {bit for port, direction in module.ports.items() if direction == 'input' for bit in module.bits(port)}
    port_bits = {bit for port in module.ports for bit in module.bits(port)}
    instances = {plain(name): name for name in connectivity.instance}
    results = []

    # Clusters and their cells by function
    clusters = {}
    for name in placed:
        match = NAME_RE.match(name)
        if match:
            clusters.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(name)
    print(f'  {"cluster":<10} ' + ' '.join(f'{function:>9}' for function in FUNCTIONS) + '  x_um    y_um')
    problems = []
    centers = {}
    ring_clusters = []
    masters = {}
    for cluster in sorted(clusters):
        members = clusters[cluster]
        expected = dict(GATES, tie_high=1, tie_low=1, **FLOPS)
        if any(function in members for function in RING_EXTRAS):
            expected.update(RING_EXTRAS)
            ring_clusters.append(cluster)
        for function in FUNCTIONS:
            count = len(members.get(function, []))
            if count != expected.get(function, 0):
                problems.append(f'{cluster} has {count} {function} (expected {expected.get(function, 0)})')
        fixed = [name for function in list(GATES) + list(TIES) for name in members.get(function, [])]
        points = [center(placed[name], sizes) for name in fixed]
        if points:
            centers[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        for function, names in members.items():
            for name in names:
                cell, status = placed[name][:2]
                masters.setdefault(function, {}).setdefault(cell, []).append(name)
                wanted = 'PLACED' if function in FLOPS or function in RING_EXTRAS else 'FIXED'
                if status != wanted:
                    problems.append(f'{name} is {status}, not {wanted}')
                if name not in instances:
                    problems.append(f'{name} is in the DEF but not in the netlist')
        x, y = centers.get(cluster, (float('nan'), float('nan')))
        print(f'  {cluster:<10} ' + ' '.join(f'{len(members.get(function, [])):>9}' for function in FUNCTIONS)
              + f'  {x:6.2f}  {y:6.2f}')
    # A spare gate whose cell differs from the others of its function was
    # resized. Spare flops are left free for the tree builder and the
    # repairs, so another drive of the same flop counts as the same spare.
    resized_flops = []
    for function, by_cell in sorted(masters.items()):
        usual = max(by_cell, key=lambda cell: len(by_cell[cell]))
        for cell, names in sorted(by_cell.items()):
            if cell == usual:
                continue
            if (function in FLOPS or function in RING_EXTRAS) and flop_family(cell) == flop_family(usual):
                resized_flops += [f'{name} {cell}' for name in names]
            else:
                problems += [f'{name} is {cell}, the other {function} spares {usual}' for name in names]
    if resized_flops:
        print('  note: spare flops sized by repair: ' + ', '.join(resized_flops))
    if len(ring_clusters) != 1:
        problems.append(f'{len(ring_clusters)} clusters hold the ring flops and the unscanned pair (expected 1)')
    spare_count = sum(len(names) for members in clusters.values() for names in members.values())
    results.append(('clusters', not problems and len(clusters) == options.clusters,
                    f'{len(clusters)} of {options.clusters} clusters, {spare_count} cells, '
                    f'ring extras in {",".join(ring_clusters) or "none"}', problems))

    # Ties and open outputs
    problems = []
    tie_nets = {}
    for cluster, members in clusters.items():
        for function, level in TIES.items():
            for name in members.get(function, []):
                instance = instances.get(name)
                if instance is None:
                    continue
                cell = connectivity.instance[instance]
                net = connectivity.pin_net.get((instance, output_pin(cell, cells)))
                if cells[cell]['functions'].get(output_pin(cell, cells)) != level:
                    problems.append(f'{name} ({cell}) is not a tie {level} cell')
                if net is not None:
                    tie_nets[connectivity.root(net)] = (cluster, level)
    tied_pins = 0
    for cluster, members in clusters.items():
        for function in list(GATES) + list(FLOPS) + list(RING_EXTRAS):
            for name in members.get(function, []):
                instance = instances.get(name)
                if instance is None:
                    continue
                cell = connectivity.instance[instance]
                pins = cells[cell]['pins']
                tied = [pin for pin, direction in pins.items() if direction == 'input'] \
                    if function in GATES else ['D']
                for pin in tied:
                    net = connectivity.pin_net.get((instance, pin))
                    tie = tie_nets.get(connectivity.root(net)) if net is not None else None
                    if tie is None or tie[0] != cluster:
                        problems.append(f'{name}/{pin} is not tied to its cluster\'s tie cell')
                    elif function not in GATES and tie[1] != '0':
                        problems.append(f'{name}/{pin} is tied high')
                    else:
                        tied_pins += 1
                if function in GATES or function == 'sync':
                    net = connectivity.pin_net.get((instance, output_pin(cell, cells)))
                    if net is not None and (connectivity.loads.get(connectivity.root(net)) or net in port_bits):
                        problems.append(f'{name} drives {net}')
    for net, (cluster, level) in tie_nets.items():
        for instance, pin in connectivity.loads.get(net, []):
            match = NAME_RE.match(plain(instance or ''))
            if not match or match.group(1) != cluster:
                problems.append(f'tie {level} of {cluster} drives {plain(instance or pin)}')
    results.append(('ties', not problems, f'{tied_pins} spare inputs tied, {len(problems)} faults of ties or '
                    f'open outputs', problems))

    # Clocks and chains
    problems = []
    clocks = {}
    for members in clusters.values():
        for function, (port, _) in FLOP_CLOCKS.items():
            for name in members.get(function, []):
                instance = instances.get(name)
                if instance is None:
                    continue
                net = connectivity.pin_net.get((instance, 'CLK'))
                root, reason = clock_root(connectivity, net, cells, inputs) if net else (None, 'open clock pin')
                clocks[name] = root
                if root != port:
                    problems.append(f'{name} is clocked from {root or reason}, not the root of {port}')
    flop_count = sum(1 for cell in connectivity.instance.values() if is_flop(cell, cells))
    on_chain = {}
    chain_lines = []
    for index in chain_list(options.chains):
        order = walk_chain(connectivity, index, cells, flop_count)
        roots = set()
        for instance in order:
            if NAME_RE.match(plain(instance)):
                continue
            net = connectivity.pin_net.get((instance, 'CLK'))
            roots.add(clock_root(connectivity, net, cells, inputs, through_gates=True)[0] if net else None)
        chain_clock = roots.pop() if len(roots) == 1 else None
        if chain_clock is None:
            problems.append(f'chain {index} mixes clocks {sorted(map(str, roots))}')
        spares = [(position, plain(instance)) for position, instance in enumerate(order, 1)
                  if NAME_RE.match(plain(instance))]
        for position, name in spares:
            on_chain.setdefault(name, []).append((index, chain_clock, position, len(order)))
        chain_lines.append(f'  chain {index:<3} {chain_clock or "mixed":<9} {len(order):5d} flops  '
                           f'{len(spares):3d} spares')
    for line in chain_lines:
        print(line)
    for name, chains in sorted(on_chain.items()):
        for index, chain_clock, position, length in chains:
            print(f'  {name:<28} chain {index:<3} link {position:5d} of {length:5d}  {chain_clock}')
    scanned = 0
    for members in clusters.values():
        for function, (port, is_scanned) in FLOP_CLOCKS.items():
            for name in members.get(function, []):
                chains = on_chain.get(name, [])
                if not is_scanned:
                    if chains:
                        problems.append(f'{name} is unscanned but sits on chain {chains[0][0]}')
                    continue
                if len(chains) != 1:
                    problems.append(f'{name} is on {len(chains)} chains')
                elif chains[0][1] != clocks.get(name):
                    problems.append(f'{name} on {clocks.get(name)} sits on chain {chains[0][0]} of {chains[0][1]}')
                else:
                    scanned += 1
    results.append(('chains', not problems,
                    f'{scanned} spare scan flops on chains of their clocks, {len(problems)} faults of clocks '
                    f'or chains', problems))

    # Reach: registers to the nearest cluster
    registers = [(name, center(component, sizes)) for name, component in placed.items()
                 if component[2] is not None and is_flop(component[0], cells) and not NAME_RE.match(name)]
    if not registers or not centers:
        raise CheckError('no registers or no clusters placed')
    worst = (0.0, '', '')
    for name, (x, y) in registers:
        distance, cluster = min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centers.items())
        if distance > worst[0]:
            worst = (distance, name, cluster)
    results.append(('reach', worst[0] <= options.max_distance,
                    f'{worst[0]:.1f} um from {worst[1]} to cluster {worst[2]} '
                    f'(max {options.max_distance:g} um, {len(registers)} registers)', []))

    failed = 0
    for item, passed, text, details in results:
        print(f"CHECK spares {'PASS' if passed else 'FAIL'} {item}: {text} {options.top}")
        for detail in details[:10]:
            print(f'  {detail}')
        if len(details) > 10:
            print(f'  and {len(details) - 10} more')
        failed += not passed
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--cache')
    parser.add_argument('--clusters', type=int, required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--max-distance', type=float, required=True)
    options = parser.parse_args()
    main_exit(run_check('spares', lambda: check(options)))


if __name__ == '__main__':
    main()
