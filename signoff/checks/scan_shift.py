#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain tracing and shift simulation
# ============================================================================

import argparse
import json
import os
import random
import re

from cell_models import evaluate, write_models
from netlist import CheckError, Connectivity, main_exit, read_liberty, read_netlists, run_check
from netlist import single_input, verdict

# Scan flops are recognised by these pin names, as in the kit.
SCAN_IN = 'SI'
SCAN_ENABLE = 'SE'

# Pattern: a walking one, a walking zero and random bits
PATTERN_RANDOM = 160


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def scan_output(cell, info):
    """Output pin of a scan flop and whether it inverts the scanned bit."""
    group = info['ff']
    state, complement = (group['variables'] + [None])[:2]
    for pin, function in info['functions'].items():
        values = {}
        results = []
        for bit in (0, 1):
            values = {name: 0 for name in info['pins']}
            values[SCAN_ENABLE] = 1
            values[SCAN_IN] = bit
            stored = evaluate(group['next_state'], values)
            values[state] = stored
            if complement:
                values[complement] = 1 - stored
            try:
                results.append(evaluate(function, values))
            except KeyError:
                results = None
                break
        if results == [0, 1]:
            return pin, False
        if results == [1, 0]:
            return pin, True
    raise CheckError(f'no output of {cell} follows its scan input')


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.memo = {}

    def chains(self, name):
        if name in self.memo:
            return self.memo[name]
        module = self.modules[name]
        connectivity = Connectivity(module, self.cells, self.modules)
        if connectivity.unknown:
            raise CheckError(f'cells without a model in {name}: {sorted(connectivity.unknown)[:5]}')
        outputs = {bit for port, direction in module.ports.items() if direction == 'output'
                   for bit in module.bits(port)}
        scan_flops = {instance for cell, instance, _ in module.instances
                      if cell in self.cells and self.cells[cell]['ff'] and SCAN_IN in self.cells[cell]['pins']}
        result = {}
        used = set()
        for index, start in enumerate(module.bits('scan_in')):
            result[start] = self.follow(name, connectivity, start, outputs, used)
        missing = scan_flops - used
        if missing:
            raise CheckError(f'{len(missing)} scan flops of {name} are on no chain (e.g. {sorted(missing)[0]})')
        self.memo[name] = result
        return result

    def endpoints(self, connectivity, net, outputs, inverted, depth=0):
        """Scan inputs, module scan inputs and output ports reached through buffers."""
        found = []
        net = connectivity.root(net)
        names = [net] + [left for left, right in connectivity.module.assigns if right == net]
        for name in names:
            if name in outputs and name.startswith('scan_out'):
                found.append(('port', name, inverted))
            for instance, pin in connectivity.loads.get(name, []):
                if instance is None:
                    continue
                cell = connectivity.instance[instance]
                if cell in self.modules and pin.startswith('scan_in'):
                    found.append(('module', (instance, pin), inverted))
                elif cell in self.cells and self.cells[cell]['ff'] and pin == SCAN_IN:
                    found.append(('flop', instance, inverted))
                elif depth < 32:
                    through = single_input(cell, self.cells)
                    if through:
                        next_net = connectivity.pin_net.get((instance, through[1]))
                        if next_net is not None:
                            found += self.endpoints(connectivity, next_net, outputs, inverted ^ through[2], depth + 1)
        return found

    def follow(self, name, connectivity, start, outputs, used):
        flops = []
        inverted = False
        net = start
        while True:
            found = self.endpoints(connectivity, net, outputs, inverted)
            if len(found) != 1:
                where = flops[-1] if flops else start
                raise CheckError(f'{name}: chain from {start} reaches {len(found)} scan inputs after {where}')
            kind, target, inverted = found[0]
            if kind == 'port':
                return {'out': target, 'length': len(flops), 'inverted': inverted, 'flops': flops}
            if kind == 'module':
                instance, pin = target
                child = self.chains(connectivity.instance[instance])[pin]
                flops.append(f'{instance} ({child["length"]} flops)')
                flops += [''] * (child['length'] - 1)
                inverted ^= child['inverted']
                net = connectivity.pin_net[(instance, child['out'])]
                continue
            if target in used:
                raise CheckError(f'{name}: scan flop {target} reached twice')
            used.add(target)
            flops.append(target)
            cell = connectivity.instance[target]
            pin, inverts = scan_output(cell, self.cells[cell])
            inverted ^= inverts
            net = connectivity.pin_net.get((target, pin))
            if net is None:
                raise CheckError(f'{name}: scan flop {target} has no output net')


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def used_cells(name, modules, cells, found):
    for cell, _, _ in modules[name].instances:
        if cell in modules:
            used_cells(cell, modules, cells, found)
        elif cell in cells:
            found.add(cell)
    return found


def write_bench(options, module, chains, directory):
    width = len(module.bits('scan_in'))
    longest = max(chain['length'] for chain in chains.values())
    generator = random.Random(options.seed)
    patterns = []
    for _ in range(width):
        pattern = [0] * 8 + [1] + [0] * 8 + [1] * 8 + [0] + [1] * 8
        pattern += [generator.randint(0, 1) for _ in range(PATTERN_RANDOM)]
        patterns.append(pattern)
    cycles = longest + len(patterns[0])

    # Expected scan outputs after each edge; '-' where a chain is still filling
    stimulus = []
    expected = []
    for edge in range(cycles):
        stimulus.append(''.join(str(patterns[bit][edge]) if edge < len(patterns[bit]) else '0'
                                for bit in reversed(range(width))))
        row = []
        for bit in reversed(range(width)):
            chain = chains[f'scan_in[{bit}]']
            out_bit = int(re.search(r'\[(\d+)\]', chain['out']).group(1))
            if out_bit != bit:
                raise CheckError(f'scan_in[{bit}] ends at {chain["out"]}')
            source = edge - chain['length'] + 1
            if chain['length'] == 0:
                raise CheckError(f'chain {bit} holds no flop')
            if 0 <= source < len(patterns[bit]):
                row.append(str(patterns[bit][source] ^ chain['inverted']))
            else:
                row.append('-')
        expected.append(''.join(row))
    with open(os.path.join(directory, 'stimulus.mem'), 'w') as handle:
        handle.write('\n'.join(stimulus) + '\n')
    with open(os.path.join(directory, 'expected.mem'), 'w') as handle:
        handle.write('\n'.join(row.replace('-', 'x') for row in expected) + '\n')

    lines = ['// Generated by signoff/checks/scan_shift.py', '`timescale 1ns/1ps', 'module scan_shift_tb;']
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        high, low = module.ranges.get(port, (0, 0))
        declared = f'[{high}:{low}] ' if port in module.ranges else ''
        kind = 'reg' if direction == 'input' else 'wire'
        lines.append(f'  {kind} {declared}{port};')
        connections.append(f'.{port}({port})')
    lines.append(f'  reg [{width - 1}:0] stimulus [0:{cycles - 1}];')
    lines.append(f'  reg [{width - 1}:0] expected [0:{cycles - 1}];')
    lines.append(f'  integer misses [0:{width - 1}];')
    lines.append(f'  integer checked [0:{width - 1}];')
    lines.append('  integer edge_index;')
    lines.append('  integer bit_index;')
    lines.append(f'  {options.top} dut ({", ".join(connections)});')
    lines.append('')
    lines.append('  initial begin')
    lines.append('    $readmemb("stimulus.mem", stimulus);')
    lines.append('    $readmemb("expected.mem", expected);')
    for port in module.port_order:
        if module.ports[port] != 'input' or port == 'scan_in':
            continue
        value = '1' if port == 'scan_en' or port in options.high else '0'
        lines.append(f"    {port} = {value if port not in options.clock else '0'};")
    lines.append(f'    for (bit_index = 0; bit_index < {width}; bit_index = bit_index + 1) begin')
    lines.append('      misses[bit_index] = 0;')
    lines.append('      checked[bit_index] = 0;')
    lines.append('    end')
    lines.append(f'    for (edge_index = 0; edge_index < {cycles}; edge_index = edge_index + 1) begin')
    lines.append('      scan_in = stimulus[edge_index];')
    half = options.period / 2
    lines.append(f'      #{half};')
    lines.append('      ' + ' '.join(f'{clock} = 1;' for clock in options.clock))
    lines.append(f'      #{half * 0.8};')
    lines.append(f'      for (bit_index = 0; bit_index < {width}; bit_index = bit_index + 1) begin')
    lines.append("        if (expected[edge_index][bit_index] !== 1'bx) begin")
    lines.append('          checked[bit_index] = checked[bit_index] + 1;')
    lines.append('          if (scan_out[bit_index] !== expected[edge_index][bit_index]) begin')
    lines.append('            if (misses[bit_index] < 3)')
    lines.append('              $display("MISS chain %0d edge %0d scan_out %b expected %b", bit_index, edge_index,')
    lines.append('                       scan_out[bit_index], expected[edge_index][bit_index]);')
    lines.append('            misses[bit_index] = misses[bit_index] + 1;')
    lines.append('          end')
    lines.append('        end')
    lines.append('      end')
    lines.append(f'      #{half * 0.2};')
    lines.append('      ' + ' '.join(f'{clock} = 0;' for clock in options.clock))
    lines.append('    end')
    lines.append(f'    for (bit_index = 0; bit_index < {width}; bit_index = bit_index + 1)')
    lines.append('      $display("CHAIN %0d checked %0d misses %0d", bit_index, checked[bit_index], misses[bit_index]);')
    lines.append('    $display("SHIFT DONE");')
    lines.append('    $finish;')
    lines.append('  end')
    lines.append('endmodule')
    with open(os.path.join(directory, 'scan_shift_tb.v'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return cycles


def prepare(options):
    cells = read_liberty(options.lib, options.cache)
    modules = read_netlists(options.netlist)
    if options.top not in modules:
        raise CheckError(f'module {options.top} not in the netlists')
    module = modules[options.top]
    for clock in options.clock:
        if module.ports.get(clock) != 'input':
            raise CheckError(f'no clock input {clock}')
    chains = Tracer(modules, cells).chains(options.top)
    directory = os.path.abspath(options.out)
    os.makedirs(directory, exist_ok=True)
    write_models(used_cells(options.top, modules, cells, set()), cells, os.path.join(directory, 'cells.v'))
    cycles = write_bench(options, module, chains, directory)
    with open(os.path.join(directory, 'files.f'), 'w') as handle:
        for path in [os.path.join(directory, 'cells.v')] + options.netlist + [os.path.join(directory, 'scan_shift_tb.v')]:
            handle.write(os.path.abspath(path) + '\n')
    summary = {bit: {key: value for key, value in chain.items() if key != 'flops'} for bit, chain in chains.items()}
    with open(os.path.join(directory, 'chains.json'), 'w') as handle:
        json.dump({'top': options.top, 'cycles': cycles, 'chains': summary}, handle, indent=1)
    with open(os.path.join(directory, 'chains.rpt'), 'w') as handle:
        for bit, chain in chains.items():
            handle.write(f'{bit} -> {chain["out"]}\n')
            handle.write(''.join(f'  {flop}\n' for flop in chain['flops'] if flop))
    for bit, chain in summary.items():
        print(f'  {bit:14s} {chain["length"]:6d} flops  {"inverting" if chain["inverted"] else "same polarity"}'
              f'  to {chain["out"]}')
    print(f'  simulation of {cycles} shift cycles written to {directory}')
    return 0


def judge(options):
    directory = options.out
    with open(os.path.join(directory, 'chains.json')) as handle:
        chains = json.load(handle)
    log_path = os.path.join(directory, 'sim.log')
    if not os.path.exists(log_path):
        raise CheckError(f'no simulation log {log_path}')
    with open(log_path) as handle:
        log = handle.read()
    if 'SHIFT DONE' not in log:
        raise CheckError(f'simulation did not finish (exit {options.status}), see {log_path}')
    results = {int(bit): (int(checked), int(misses))
               for bit, checked, misses in re.findall(r'CHAIN (\d+) checked (\d+) misses (\d+)', log)}
    failed = []
    ordered = sorted(chains['chains'].items(), key=lambda item: int(re.search(r'\[(\d+)\]', item[0]).group(1)))
    for name, chain in ordered:
        bit = int(re.search(r'\[(\d+)\]', name).group(1))
        if bit not in results:
            raise CheckError(f'no result for chain {bit}')
        checked, misses = results[bit]
        print(f'  chain {bit:2d}  {chain["length"]:6d} flops  {checked:4d} bits checked  {misses:4d} wrong')
        if misses or checked == 0:
            failed.append(bit)
    for line in re.findall(r'MISS .*', log)[:10]:
        print(f'  {line}')
    lengths = sorted(chain['length'] for chain in chains['chains'].values())
    text = f'{len(results)} chains of {lengths[0]} to {lengths[-1]} flops, {chains["top"]}'
    if failed:
        text = f'chains {failed} wrong; ' + text
    return verdict('scan_shift', not failed and options.status == 0, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('step', choices=['prepare', 'judge'])
    parser.add_argument('--top')
    parser.add_argument('--netlist', nargs='+', default=[])
    parser.add_argument('--lib', nargs='+', default=[])
    parser.add_argument('--cache')
    parser.add_argument('--clock', action='append', default=[])
    parser.add_argument('--high', action='append', default=[])
    parser.add_argument('--period', type=float, default=10.0)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--status', type=int, default=0)
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    step = prepare if options.step == 'prepare' else judge
    main_exit(run_check('scan_shift', lambda: step(options)))


if __name__ == '__main__':
    main()
