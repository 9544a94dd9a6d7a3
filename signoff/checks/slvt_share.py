#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# Share of SLVT cells in a netlist
# ============================================================================

import argparse

from netlist import CheckError, main_exit, read_liberty, read_netlists, run_check, verdict


def count(name, cells, modules, memo):
    if name in memo:
        return memo[name]
    total = 0
    slvt = 0
    for cell, instance, connections in modules[name].instances:
        if cell in modules:
            child_total, child_slvt = count(cell, cells, modules, memo)
            total += child_total
            slvt += child_slvt
        elif cell in cells:
            if not cells[cell]['pins']:
                continue
            total += 1
            slvt += cell.endswith('_SL')
        else:
            raise CheckError(f'cell {cell} ({instance}) is neither a library cell nor a module')
    memo[name] = (total, slvt)
    return total, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--cache')
    parser.add_argument('--max', type=float, default=28.0)
    options = parser.parse_args()

    def body():
        cells = read_liberty(options.lib, options.cache)
        modules = read_netlists(options.netlist)
        if options.top not in modules:
            raise CheckError(f'module {options.top} not in the netlists')
        total, slvt = count(options.top, cells, modules, {})
        if total == 0:
            raise CheckError('no cells found')
        share = 100.0 * slvt / total
        return verdict('slvt_share', share <= options.max,
                       f'{share:.1f}% ({slvt} of {total} cells, max {options.max:g}%) {options.top}')

    main_exit(run_check('slvt_share', body))


if __name__ == '__main__':
    main()
