#!/usr/bin/env python3
# ============================================================================
# gated_share.py
# Share of flops clocked through clock gates
# ============================================================================

import argparse

from netlist import CheckError, Connectivity, is_clock_gate, is_flop, main_exit, read_liberty
from netlist import read_netlists, run_check, single_input, verdict


def clock_pins(info):
    group = info['ff'] or info['latch']
    expression = group.get('clocked_on') or group.get('enable') or ''
    names = [name for name in expression.replace('!', ' ').replace('(', ' ').replace(')', ' ').split()]
    pins = [name for name in names if name in info['pins']]
    if len(pins) != 1:
        raise CheckError(f'clock pin of a sequential cell not found from {expression!r}')
    return pins[0]


def trace(connectivity, net, gated_ports, inputs, cells, modules):
    for _ in range(64):
        net = connectivity.root(net)
        if net in inputs:
            return 'gated' if net in gated_ports else 'root'
        if net not in connectivity.driver:
            return f'undriven net {net}'
        instance, pin = connectivity.driver[net]
        cell = connectivity.instance[instance]
        if is_clock_gate(cell, cells):
            return 'gated'
        through = single_input(cell, cells)
        if through is None:
            return f'{cell} {instance}'
        net = connectivity.pin_net.get((instance, through[0]))
        if net is None:
            return f'open input of {instance}'
    raise CheckError('clock trace deeper than 64 cells')


def count(name, gated_ports, cells, modules, memo):
    key = (name, frozenset(gated_ports))
    if key in memo:
        return memo[key]
    misses = {}
    module = modules[name]
    connectivity = Connectivity(module, cells, modules)
    if connectivity.unknown:
        raise CheckError(f'cells without a model in {name}: {sorted(connectivity.unknown)[:5]}')
    inputs = {bit for port, direction in module.ports.items() if direction == 'input' for bit in module.bits(port)}
    flops = 0
    gated = 0
    for cell, instance, connections in module.instances:
        if cell in modules:
            child = modules[cell]
            child_gated = set()
            for port, direction in child.ports.items():
                if direction != 'input' or port not in connections:
                    continue
                for bit, net in zip(child.bits(port), connections[port]):
                    if trace(connectivity, net, gated_ports, inputs, cells, modules) == 'gated':
                        child_gated.add(bit)
            child_flops, child_count, child_misses = count(cell, child_gated, cells, modules, memo)
            flops += child_flops
            gated += child_count
            for reason, (number, example) in child_misses.items():
                misses.setdefault(reason, [0, f'{instance}/{example}'])[0] += number
        elif is_flop(cell, cells):
            flops += 1
            net = connections.get(clock_pins(cells[cell]), [None])[0]
            result = 'open clock pin' if net is None else trace(connectivity, net, gated_ports, inputs, cells, modules)
            if result == 'gated':
                gated += 1
            else:
                misses.setdefault(result, [0, instance])[0] += 1
    memo[key] = (flops, gated, misses)
    return flops, gated, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--cache')
    parser.add_argument('--min', type=float, default=90.0)
    options = parser.parse_args()

    def body():
        cells = read_liberty(options.lib, options.cache)
        modules = read_netlists(options.netlist)
        if options.top not in modules:
            raise CheckError(f'module {options.top} not in the netlists')
        flops, gated, misses = count(options.top, set(), cells, modules, {})
        if flops == 0:
            raise CheckError('no flops found')
        for reason, (number, example) in sorted(misses.items(), key=lambda item: -item[1][0]):
            print(f'  ungated {number:6d}  behind {reason}  (e.g. {example})')
        share = 100.0 * gated / flops
        return verdict('gated_share', share >= options.min,
                       f'{share:.1f}% ({gated} of {flops} flops, min {options.min:g}%) {options.top}')

    main_exit(run_check('gated_share', body))


if __name__ == '__main__':
    main()
