#!/usr/bin/env python3
# ============================================================================
# power_report.py
# Power report of the workloads, and the retry run
# ============================================================================

import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import textwrap
import time

from gated_share import clock_pins
from netlist import CheckError, Connectivity, is_clock_gate, is_flop, main_exit, read_liberty
from netlist import read_netlists, run_check, single_input, verdict

WORKLOADS = ('workload', 'idle', 'partial')
WORKLOAD_NAMES = {'workload': 'full load', 'idle': 'idle', 'partial': 'partial load'}
TITLE = 'Tournus-MMA power report'
GROUPS = ('clock tree', 'clock gates', 'registers', 'logic')
CHECK_RE = re.compile(r'^CHECK (\w+) (PASS|FAIL) (.*)$', re.M)


# ----------------------------------------------------------------------------
# Retry bench on the netlists
# ----------------------------------------------------------------------------

def judge_retry(options):
    result = {'passed': False, 'text': '', 'cycles': None, 'netlists': options.netlist}
    log_path = os.path.join(options.out, 'sim.log')
    try:
        if not os.path.exists(log_path):
            raise CheckError(f'no bench log {log_path}')
        with open(log_path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        failure = next((line for line in lines if line.startswith('BENCH FAIL')), None)
        cycles = next((int(line.split()[2]) for line in lines if line.startswith('FIGURE cycles ')), None)
        result['cycles'] = cycles
        if failure:
            result['text'] = failure
        elif options.status != 0:
            result['text'] = f'bench run failed (exit {options.status}), see {log_path}'
        elif not lines or lines[-1] != 'BENCH PASS':
            result['text'] = f'no closing BENCH PASS in {log_path}'
        elif cycles is None:
            result['text'] = f'no cycle count in {log_path}'
        else:
            result['passed'] = True
            where = ' '.join(options.netlist) or 'the netlists'
            result['text'] = f'test=retry passes in {cycles} cycles on {where}'
    except CheckError as error:
        result['text'] = f'cannot run: {error}'
        raise
    finally:
        result['text'] = result['text'] or 'cannot run'
        with open(os.path.join(options.out, 'result.json'), 'w') as handle:
            json.dump(result, handle)
    return verdict('retry_gate', result['passed'], result['text'])


# ----------------------------------------------------------------------------
# Cell groups from the netlists
# ----------------------------------------------------------------------------

def gate_clock_pin(info):
    output = next(pin for pin, direction in info['pins'].items() if direction == 'output')
    function = info['functions'].get(output, '')
    pins = [pin for pin, direction in info['pins'].items()
            if direction == 'input' and re.search(rf'\b{pin}\b', function)]
    if len(pins) != 1:
        raise CheckError(f'clock pin of a clock gate not found from {function!r}')
    return pins[0]


def clock_network(name, cells, modules, memo):
    """Buffers and inverters on the clock paths of one module, and the inputs that feed them."""
    if name in memo:
        return memo[name]
    module = modules[name]
    connectivity = Connectivity(module, cells, modules)
    if connectivity.unknown:
        raise CheckError(f'cells without a model in {name}: {sorted(connectivity.unknown)[:5]}')
    inputs = {bit for port, direction in module.ports.items() if direction == 'input' for bit in module.bits(port)}

    # Clock pins of flops, clock gates and blocks
    pending = []
    for cell, instance, _ in module.instances:
        if cell in modules:
            _, child_inputs = clock_network(cell, cells, modules, memo)
            pending += [connectivity.pin_net.get((instance, bit)) for bit in child_inputs]
        elif is_clock_gate(cell, cells):
            pending.append(connectivity.pin_net.get((instance, gate_clock_pin(cells[cell]))))
        elif is_flop(cell, cells):
            pending.append(connectivity.pin_net.get((instance, clock_pins(cells[cell]))))

    # Back to the ports through buffers, inverters and clock gates
    tree = set()
    clock_inputs = set()
    seen = set()
    while pending:
        net = pending.pop()
        if net is None:
            continue
        net = connectivity.root(net)
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            clock_inputs.add(net)
            continue
        if net not in connectivity.driver:
            continue
        instance, _ = connectivity.driver[net]
        cell = connectivity.instance[instance]
        if is_clock_gate(cell, cells):
            pending.append(connectivity.pin_net.get((instance, gate_clock_pin(cells[cell]))))
            continue
        through = single_input(cell, cells)
        if through is not None:
            tree.add(instance)
            pending.append(connectivity.pin_net.get((instance, through[0])))
    memo[name] = (tree, clock_inputs)
    return tree, clock_inputs


def local_name(name):
    return name[1:] if name.startswith('\\') else name


def cell_groups(name, cells, modules):
    """Group of every leaf instance of a module, and the blocks among its instances."""
    tree, _ = clock_network(name, cells, modules, {})
    groups = {}
    blocks = {}
    for cell, instance, _ in modules[name].instances:
        if cell in modules:
            blocks[local_name(instance)] = cell
        elif is_clock_gate(cell, cells):
            groups[local_name(instance)] = 'clock gates'
        elif is_flop(cell, cells):
            groups[local_name(instance)] = 'registers'
        elif instance in tree:
            groups[local_name(instance)] = 'clock tree'
        else:
            groups[local_name(instance)] = 'logic'
    return groups, blocks


# ----------------------------------------------------------------------------
# Power runs
# ----------------------------------------------------------------------------

def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def read_groups_report(path):
    if not os.path.exists(path):
        raise CheckError(f'no power report {path}')
    with open(path) as handle:
        text = handle.read()
    figures = {}
    for group in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total'):
        match = re.search(rf'^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)', text, re.M)
        if not match:
            raise CheckError(f'no {group} line in {path}')
        figures[group] = float(match.group(4))
    return figures


def read_annotation(path):
    with open(path) as handle:
        text = handle.read()
    annotated = re.search(r'^vcd\s+(\d+)\s*$', text, re.M)
    missing = re.search(r'^unannotated\s+(\d+)\s*$', text, re.M)
    if not annotated or not missing:
        raise CheckError(f'no activity annotation in {path}')
    return int(annotated.group(1)), int(missing.group(1))


def power_run(directory, top_groups, blocks, block_groups, netlists):
    path = os.path.join(directory, 'instances.json')
    if not os.path.exists(path):
        raise CheckError(f'no power report {path}')
    for netlist in netlists:
        if os.path.getmtime(path) < os.path.getmtime(netlist):
            raise CheckError(f'{path} is older than {netlist}: run the power checks again')
    with open(path) as handle:
        instances = json.load(handle)
    run = {'groups': {group: 0.0 for group in GROUPS}, 'tiles': 0.0, 'top': 0.0, 'tile': {}}
    for entry in instances:
        name = unescape(entry['name'])
        head, _, rest = name.partition('/')
        if head in blocks:
            group = block_groups[blocks[head]].get(rest)
            run['tiles'] += entry['total']
            run['tile'][head] = run['tile'].get(head, 0.0) + entry['total']
        else:
            group = top_groups.get(name)
            run['top'] += entry['total']
        if group is None:
            raise CheckError(f'instance {entry["name"]} of {path} is not in the netlists')
        run['groups'][group] += entry['total']
    run['report'] = read_groups_report(os.path.join(directory, 'groups.rpt'))
    total = run['report']['Total']
    if total <= 0 or abs(run['tiles'] + run['top'] - total) > 0.01 * total:
        raise CheckError(f'instance powers in {directory} do not add up to its total')
    run['annotated'], run['unannotated'] = read_annotation(os.path.join(directory, 'power.log'))
    with open(os.path.join(directory, 'window.json')) as handle:
        run['window'] = json.load(handle)
    with open(os.path.join(directory, 'steps.txt')) as handle:
        run['steps'] = [int(step) for step in handle.read().split()]
    return run


# ----------------------------------------------------------------------------
# Other inputs of the report
# ----------------------------------------------------------------------------

def check_line(path, name):
    if not os.path.exists(path):
        raise CheckError(f'no {name} output {path}')
    with open(path) as handle:
        found = [match for match in CHECK_RE.findall(handle.read()) if match[0] == name]
    if len(found) != 1 or found[0][2].startswith('cannot run'):
        raise CheckError(f'no verdict of {name} in {path}')
    match = re.match(r'([\d.]+)% \((\d+) of (\d+) (\w+), (?:min|max) ([\d.]+)%\)', found[0][2])
    if not match:
        raise CheckError(f'unparsed {name} verdict in {path}')
    return {'passed': found[0][1] == 'PASS', 'share': float(match.group(1)), 'count': int(match.group(2)),
            'of': int(match.group(3)), 'limit': float(match.group(5))}


def clock_periods(sdc):
    # The kit's Liberty time unit is 1 ps, so the SDC's periods are in ps.
    with open(sdc) as handle:
        text = handle.read()
    clocks = {name: float(period) / 1000.0
              for name, period in re.findall(r'create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)', text)}
    if 'clk' not in clocks:
        raise CheckError(f'no create_clock of clk in {sdc}')
    return clocks


def corner_of(libraries):
    corners = {match.group(1) for path in libraries
               for match in [re.search(r'_(TT|SS|FF)_nldm', os.path.basename(path))] if match}
    if len(corners) != 1:
        raise CheckError(f'power libraries of {len(corners)} corners')
    opener = gzip.open if libraries[0].endswith('.gz') else open
    with opener(libraries[0], 'rt') as handle:
        header = handle.read(20000)
    voltage = re.search(r'nom_voltage\s*:\s*([\d.]+)', header)
    temperature = re.search(r'nom_temperature\s*:\s*(-?[\d.]+)', header)
    if not voltage or not temperature:
        raise CheckError(f'no nominal voltage or temperature in {libraries[0]}')
    flavours = sorted({match.group(1) for path in libraries
                       for match in [re.search(r'_(S?LVT|RVT)_', os.path.basename(path))] if match})
    return corners.pop(), float(voltage.group(1)), float(temperature.group(1)), flavours


def source_state(output):
    head = subprocess.run(['git', 'rev-parse', '--short', 'HEAD'], capture_output=True, text=True)
    if head.returncode != 0:
        raise CheckError('git rev-parse failed')
    status = subprocess.run(['git', 'status', '--porcelain'], capture_output=True, text=True)
    if status.returncode != 0:
        raise CheckError('git status failed')
    changed = [line[3:] for line in status.stdout.splitlines() if line[3:] != output]
    return head.stdout.strip(), changed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def signoff_retry(path):
    """The gate-level retry runs of one sign-off report, and whether its inputs are still current."""
    if not path or not os.path.exists(path):
        return None
    with open(path) as handle:
        report = json.load(handle)
    gatesim = report.get('checks', {}).get('gatesim')
    items = [item for item in (gatesim or {}).get('items', []) if item['name'].endswith('/test=retry')]
    changed = [name for name, digest in report.get('inputs', {}).items()
               if not os.path.exists(name) or sha256(name) != digest]
    stamp = time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime(os.path.getmtime(path)))
    power = report.get('checks', {}).get('power', {}).get('figures', {}).get('power_mw', {}).get('value')
    return {'path': path, 'name': report.get('name'), 'verdict': report.get('verdict'), 'stamp': stamp,
            'items': items, 'changed': changed, 'inputs': len(report.get('inputs', {})),
            'power_mw': power}


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(f'{str(cell):{width}s}' for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(f'{str(cell):{width}s}' for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, '']


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False, break_long_words=False) + ['']


def heading(text, underline):
    return [text, underline * len(text), '']


def status_word(passed):
    return 'met' if passed else 'NOT MET'


def mw(watts):
    return f'{1e3 * watts:.2f}'


def write_document(options, facts):
    runs = facts['runs']
    full = runs['workload']['report']['Total']
    clocks = facts['clocks']
    period = clocks['clk']
    corner, voltage, temperature, flavours = facts['corner']
    head, changed = facts['source']
    if changed:
        tree_state = f'with uncommitted changes in {len(changed)} file{"s" if len(changed) > 1 else ""}'
    else:
        tree_state = 'with a clean tree'

    out = ['.. ' + '=' * 75,
           '.. ' + os.path.basename(options.out),
           '.. Standard-cell power of the three workloads',
           '.. ' + '=' * 75,
           '.. Generated by signoff/checks/power_report.py (make power-report) from the',
           '.. outputs of make checks-power, check-top-retry_gate and the share checks.',
           '.. Edit the generator and run it again, never this file.',
           '',
           '=' * len(TITLE), TITLE, '=' * len(TITLE), '']

    # Conditions
    out += heading('1 Conditions', '=')
    out += paragraph('The unit was measured on the routed netlists of the top and of the tile, with the tile '
                     'netlist in all 16 tile positions. Each workload ran in the testbench on these netlists, '
                     'with the flops of the top and the tiles started from random values, and the activity of '
                     'a window of that run was read into the power analysis with the extracted parasitics of '
                     'both levels. The simulation has no cell delays, so glitches are not counted. The '
                     'figures are standard-cell power. The conditions are given in the following table.')
    clock_text = ', '.join(f'``{name}`` at {value:g} ns' for name, value in clocks.items())
    out += table(['Item', 'Value'], [
        ['Corner', f'{corner}, {voltage:.2f} V, {temperature:g} C ({", ".join(flavours)} NLDM libraries)'],
        ['Clocks', clock_text],
        ['Constraints', 'the func mode'],
        ['Netlists', ', '.join(facts['netlists'])],
        ['Parasitics', f'{", ".join(facts["spefs"])}, one RC corner'],
        ['Tile parasitics', 'read once for each ``u_tile_*`` instance'],
        ['Commit', f'{head}, {tree_state}'],
    ])

    # Windows
    window = runs['workload']['window']
    out += heading('2 Workload windows', '=')
    out += paragraph('Each run prints the window of its steady state, and the activity dump covers the middle '
                     f'{round((window["dump_end"] - window["dump_start"]) / period)} cycles of that window. The '
                     'steps are those of the dump, in ps. The windows are given in the following table.')
    rows = []
    for workload in WORKLOADS:
        run = runs[workload]
        window = run['window']
        cycles = round((window['dump_end'] - window['dump_start']) / period)
        rows.append([f'+test={workload}', f'{window["start"]:.3f} to {window["end"]:.3f}',
                     f'{window["dump_start"]:.3f} to {window["dump_end"]:.3f}',
                     f'{run["steps"][0]} to {run["steps"][1]}', cycles, run['annotated'], run['unannotated']])
    out += table(['Run', 'Run window (ns)', 'Dump (ns)', 'Steps', 'Cycles', 'Pins annotated', 'Not annotated'],
                 rows)
    missing = sum(runs[workload]['unannotated'] for workload in WORKLOADS)
    if missing:
        out += paragraph(f'{missing} pins over the three runs took no activity from their dumps, and the '
                         'analysis gave them its default activity.')

    # Power
    out += heading('3 Power by workload', '=')
    out += paragraph('The total is the power of every standard cell of the unit. The tiles are the 16 '
                     '``u_tile_*`` instances together, and the top is the top level\'s own logic. The totals '
                     'and the split are given in the following table.')
    rows = []
    for workload in WORKLOADS:
        run = runs[workload]
        tiles = sorted(run['tile'].values())
        rows.append([WORKLOAD_NAMES[workload], mw(run['report']['Total']), mw(run['tiles']), mw(run['top']),
                     f'{mw(tiles[0])} to {mw(tiles[-1])}', f'{100.0 * run["report"]["Total"] / full:.1f}%'])
    out += table(['Workload', 'Total (mW)', '16 tiles (mW)', 'Top (mW)', 'One tile (mW)', 'Of full load'], rows)

    out += ['Every cell falls in one group, by its kind and its place in the netlist:',
            '',
            '- clock gates are the integrated clock-gating cells,',
            '- registers are the flops and latches,',
            '- the clock tree is the buffers and inverters that lie between a clock port',
            '  and the clock pins of registers, clock gates and tiles,',
            '- logic is every other cell.',
            '']
    out += paragraph('The split by group is given in the following table, in mW and as a share of the '
                     'workload\'s total.')
    rows = []
    for workload in WORKLOADS:
        run = runs[workload]
        total = run['report']['Total']
        rows.append([WORKLOAD_NAMES[workload]] +
                    [f'{mw(run["groups"][group])} ({100.0 * run["groups"][group] / total:.1f}%)' for group in GROUPS])
    out += table(['Workload', 'Clock tree', 'Clock gates', 'Registers', 'Logic'], rows)

    groups = runs['workload']['groups']
    report = runs['workload']['report']
    out += paragraph('The power analysis gives its own groups. At full load its Clock group, which holds the '
                     f'clock tree and the clock gates together, gives {mw(report["Clock"])} mW against '
                     f'{mw(groups["clock tree"] + groups["clock gates"])} mW here, and its Sequential group '
                     f'gives {mw(report["Sequential"])} mW against {mw(groups["registers"])} mW.')
    top_signoff = facts['signoff'][0]
    if top_signoff and top_signoff['power_mw'] is not None:
        out += paragraph(f'The power check of the sign-off run of {top_signoff["name"]} '
                         f'({top_signoff["stamp"]}) gives {top_signoff["power_mw"]:.1f} mW at the same corner. '
                         'It averages the whole full-load run, start-up and drain included, where the figures '
                         'above cover the steady window alone.')

    # Targets
    out += heading('4 Targets', '=')
    out += paragraph('The power targets of the specification are given in the following table. The ratios '
                     'take the totals of section 3. The shares count the flops and cells of the top and of '
                     'all 16 tiles, on the same netlists.')
    idle = 100.0 * runs['idle']['report']['Total'] / full
    partial = 100.0 * runs['partial']['report']['Total'] / full
    gated = facts['gated']
    slvt = facts['slvt']
    out += table(['Target', 'Limit', 'Measured', 'Status'], [
        ['idle power of full load', f'at most {options.idle_max:g}%', f'{idle:.1f}%',
         status_word(idle <= options.idle_max)],
        ['partial-load power of full load', f'at most {options.partial_max:g}%', f'{partial:.1f}%',
         status_word(partial <= options.partial_max)],
        ['flops behind clock gates', f'at least {gated["limit"]:g}%',
         f'{gated["share"]:.1f}% ({gated["count"]} of {gated["of"]})', status_word(gated['passed'])],
        ['SLVT cells', f'at most {slvt["limit"]:g}%',
         f'{slvt["share"]:.1f}% ({slvt["count"]} of {slvt["of"]})', status_word(slvt['passed'])],
    ])

    # Retry
    retry = facts['retry']
    out += heading('5 Retry on the routed netlists', '=')
    out += paragraph('The run ``+test=retry`` injects a residue error through the ring, and the testbench checks '
                     'the retry and a bit-exact drain against its model. Two close errors and a fatal second '
                     'error on one operation follow. The check ``check-top-retry_gate`` runs it on the same '
                     'netlists as the workloads, the routed top with the routed tile in all 16 positions, from '
                     'a random start state, and passes only on the testbench\'s own closing pass line. The '
                     'sign-off command repeats every testbench run on the final netlist of each level, with '
                     'the other level as RTL. The gate-level retry runs are given in the following table.')
    result = 'passed' if retry['passed'] else 'FAILED'
    if retry['cycles']:
        result += f', {retry["cycles"]} cycles'
    rows = [['check-top-retry_gate', 'routed top and 16 routed tiles', 'one random start', result]]
    notes = []
    for level, signoff in zip(('top', 'tile'), facts['signoff']):
        if signoff is None:
            notes.append(f'No sign-off report of the {level} was found, so its gate-level run is not cited.')
            continue
        finals = [item for item in signoff['items'] if item['name'].startswith('final/')]
        if not finals:
            notes.append(f'The sign-off run of {signoff["name"]} in {signoff["path"]} ({signoff["stamp"]}) '
                         'holds no gate-level retry run on the final netlist.')
            continue
        scope = 'routed top, tiles as RTL' if level == 'top' else '16 routed tiles, top as RTL'
        for item in finals:
            rows.append([f'sign-off of {signoff["name"]}, gatesim {item["name"]}', scope,
                         'three random starts and all ones',
                         'passed' if item['status'] == 'pass' else item['status'].upper()])
        if signoff['changed']:
            notes.append(f'The sign-off run of {signoff["name"]} in {signoff["path"]} ({signoff["stamp"]}, '
                         f'verdict {signoff["verdict"]}) read {len(signoff["changed"])} of its {signoff["inputs"]} '
                         f'inputs in another version than the current one ({", ".join(signoff["changed"][:3])}).')
        else:
            notes.append(f'The sign-off run of {signoff["name"]} in {signoff["path"]} ({signoff["stamp"]}, '
                         f'verdict {signoff["verdict"]}) read the current versions of all {signoff["inputs"]} of its '
                         'inputs.')
    out += table(['Run', 'Netlists', 'Start', 'Result'], rows)
    if notes:
        out += paragraph(' '.join(notes))

    text = '\n'.join(out).rstrip() + '\n'
    with open(options.out, 'w') as handle:
        handle.write(text)


def write(options):
    cells = read_liberty(options.lib, options.cache)
    modules = read_netlists(options.netlist)
    if options.top not in modules:
        raise CheckError(f'module {options.top} not in the netlists')
    top_groups, blocks = cell_groups(options.top, cells, modules)
    if not blocks:
        raise CheckError(f'no tile instance in {options.top}')
    block_groups = {name: cell_groups(name, cells, modules)[0] for name in set(blocks.values())}

    runs = {workload: power_run(os.path.join(options.power, workload), top_groups, blocks, block_groups,
                                options.netlist) for workload in WORKLOADS}

    retry_path = os.path.join(options.retry, 'result.json')
    if not os.path.exists(retry_path):
        raise CheckError(f'no retry result {retry_path}: run make check-top-retry_gate')
    with open(retry_path) as handle:
        retry = json.load(handle)
    if sorted(retry['netlists']) != sorted(options.netlist):
        raise CheckError('the retry run used other netlists than the power runs')
    for netlist in options.netlist:
        if os.path.getmtime(retry_path) < os.path.getmtime(netlist):
            raise CheckError(f'{retry_path} is older than {netlist}: run make check-top-retry_gate again')

    facts = {'runs': runs, 'retry': retry, 'netlists': options.netlist, 'spefs': options.spef,
             'clocks': clock_periods(options.sdc), 'corner': corner_of(options.power_lib),
             'gated': check_line(options.gated, 'gated_share'), 'slvt': check_line(options.slvt, 'slvt_share'),
             'source': source_state(options.out),
             'signoff': [signoff_retry(options.signoff_top), signoff_retry(options.signoff_tile)]}
    write_document(options, facts)
    full = runs['workload']['report']['Total']
    print(f'  wrote {options.out}: full load {mw(full)} mW, idle '
          f'{100.0 * runs["idle"]["report"]["Total"] / full:.1f}%, partial '
          f'{100.0 * runs["partial"]["report"]["Total"] / full:.1f}%, retry '
          f'{"passed" if retry["passed"] else "failed"}')
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('step', choices=['retry', 'write'])
    parser.add_argument('--out', required=True)
    parser.add_argument('--status', type=int, default=0)
    parser.add_argument('--top', default='mma_top')
    parser.add_argument('--netlist', nargs='+', default=[])
    parser.add_argument('--lib', nargs='*', default=[])
    parser.add_argument('--cache')
    parser.add_argument('--power-lib', nargs='*', default=[])
    parser.add_argument('--spef', nargs='*', default=[])
    parser.add_argument('--sdc')
    parser.add_argument('--power')
    parser.add_argument('--retry')
    parser.add_argument('--gated')
    parser.add_argument('--slvt')
    parser.add_argument('--signoff-top')
    parser.add_argument('--signoff-tile')
    parser.add_argument('--idle-max', type=float, default=15.0)
    parser.add_argument('--partial-max', type=float, default=35.0)
    options = parser.parse_args()
    if options.step == 'retry':
        main_exit(run_check('retry_gate', lambda: judge_retry(options)))
    main_exit(run_check('power_report', lambda: write(options)))


if __name__ == '__main__':
    main()
