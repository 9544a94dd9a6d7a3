#!/usr/bin/env python3
# ============================================================================
# clock_tree.py
# Verdict on clock arrival, skew and slew
# ============================================================================

import argparse
import os
import re

from netlist import CheckError, main_exit, run_check, verdict

CLOCK_RE = re.compile(r'CLOCK (\S+) (\S+) period (\S+) strip (\d+) block (\d+) min (\S+) mean (\S+) max (\S+) '
                      r'strip_mean (\S+) block_mean (\S+)$')
SLEW_RE = re.compile(r'SLEW (\S+) (\S+) pins (\d+) registers (\S+) worst (\S+) cell (\S+) at (.+)$')
PART_RE = re.compile(r'PART (\S+) (\S+) (\S+) registers (\d+) min (\S+) mean (\S+) max (\S+)$')
PIN_RE = re.compile(r'PIN (\S+) (\S+) (\S+) (\S+) (.+)$')
END_RE = re.compile(r'END (\S+) units_s (\S+)$')

# Limits in ps. Every clock pin keeps its slew within a tenth of the clock's
# period, and never over the kit's 320 ps, and register clock pins within
# the 60 ps that sign-off holds them to at the typical corner. Every
# register, in the strip or in a tile, arrives within 5% of the period (at
# least 30 ps) of the clock's mean arrival, which is the bar that a port
# register keeps to the mean from which the port budgets count, and the
# means of the strip and of the tiles agree as closely.
SLEW_SHARE = 0.10
KIT_MAX_SLEW = 320.0
REGISTER_SLEW = 60.0
SPREAD_SHARE = 0.05
SPREAD_LEAST = 30.0


def read_report(path):
    if not os.path.exists(path):
        raise CheckError(f'no report {path}')
    clocks = {}
    parts = {}
    slews = {}
    pins = {}
    units = None
    with open(path) as handle:
        lines = [line.rstrip('\n') for line in handle if line.strip()]
    for line in lines:
        if line.startswith(('UNTIMED', 'NOREGISTERS')):
            raise CheckError(f'{line} in {path}')
        match = CLOCK_RE.match(line)
        if match:
            label, clock, period, strip, block, low, mean, high, strip_mean, block_mean = match.groups()
            if strip_mean == 'none' or block_mean == 'none':
                raise CheckError(f'{clock} reaches no register of the {"strip" if strip_mean == "none" else "blocks"} '
                                 f'in {path}')
            clocks[clock] = {'label': label, 'period': float(period), 'registers': int(strip) + int(block),
                             'min': float(low), 'mean': float(mean), 'max': float(high),
                             'strip_mean': float(strip_mean), 'block_mean': float(block_mean)}
            continue
        match = PART_RE.match(line)
        if match:
            label, clock, part, count, low, mean, high = match.groups()
            parts.setdefault(clock, {})[part] = {'min': float(low), 'mean': float(mean), 'max': float(high)}
            continue
        match = SLEW_RE.match(line)
        if match:
            label, clock, count, registers, worst, cell, pin = match.groups()
            slews[clock] = {'pins': int(count), 'registers': float(registers), 'worst': float(worst),
                            'cell': cell, 'pin': pin}
            continue
        match = PIN_RE.match(line)
        if match:
            pins.setdefault(match.group(2), []).append(float(match.group(3)))
            continue
        match = END_RE.match(line)
        if match:
            units = float(match.group(2))
            continue
        raise CheckError(f'unparsed line in {path}: {line[:80]}')
    if units is None:
        raise CheckError(f'report {path} has no end line')
    if not clocks:
        raise CheckError(f'no clock in {path}')
    if set(clocks) != set(slews) or set(clocks) != set(parts):
        raise CheckError(f'clocks with arrival {sorted(clocks)}, with partitions {sorted(parts)} '
                         f'and with slew {sorted(slews)} in {path}')

    # Figures in ps from here on
    scale = units / 1e-12
    for figures in clocks.values():
        for key in ('period', 'min', 'mean', 'max', 'strip_mean', 'block_mean'):
            figures[key] *= scale
    for clock, by_part in parts.items():
        for figures in by_part.values():
            for key in ('min', 'mean', 'max'):
                figures[key] *= scale
        clocks[clock]['earliest'] = min(by_part, key=lambda part: by_part[part]['min'])
        clocks[clock]['latest'] = max(by_part, key=lambda part: by_part[part]['max'])
    for clock, figures in slews.items():
        figures['worst'] *= scale
        figures['registers'] *= scale
        figures['listed'] = [slew * scale for slew in pins.get(clock, [])]
    return clocks, slews


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', nargs='+', required=True)
    options = parser.parse_args()

    def body():
        failures = []
        worst = {}
        print(f'  {"run":10s} {"clock":9s} {"registers":>9s} {"min":>7s} {"mean":>7s} {"max":>7s} '
              f'{"skew":>6s} {"spread":>6s} {"limit":>6s} {"offset":>7s} {"CLK":>6s} {"slew":>6s} {"limit":>6s}  (ps)')
        for path in options.report:
            clocks, slews = read_report(path)
            for clock in sorted(clocks):
                figures = clocks[clock]
                label = figures['label']
                skew = figures['max'] - figures['min']
                spread = max(figures['mean'] - figures['min'], figures['max'] - figures['mean'])
                offset = figures['block_mean'] - figures['strip_mean']
                spread_limit = max(SPREAD_SHARE * figures['period'], SPREAD_LEAST)
                slew = slews[clock]
                slew_limit = min(SLEW_SHARE * figures['period'], KIT_MAX_SLEW)
                print(f'  {label:10s} {clock:9s} {figures["registers"]:9d} {figures["min"]:7.1f} {figures["mean"]:7.1f} '
                      f'{figures["max"]:7.1f} {skew:6.1f} {spread:6.1f} {spread_limit:6.1f} {offset:+7.1f} '
                      f'{slew["registers"]:6.1f} {slew["worst"]:6.1f} {slew_limit:6.1f}  worst slew at {slew["pin"]} '
                      f'({slew["cell"]})')

                if spread > spread_limit:
                    failures.append(f'a register {spread:.1f} ps from the mean arrival, over {spread_limit:.1f} '
                                    f'({label} {clock}), earliest in {figures["earliest"]}, latest in '
                                    f'{figures["latest"]}')
                if abs(offset) > spread_limit:
                    failures.append(f'strip-block offset {offset:+.1f} ps over {spread_limit:.1f} ({label} {clock})')
                if slew['registers'] > REGISTER_SLEW:
                    failures.append(f'register clock pin slew {slew["registers"]:.1f} ps over {REGISTER_SLEW:g} '
                                    f'({label} {clock})')
                if slew['worst'] > slew_limit:
                    over = sum(value > slew_limit for value in slew['listed'])
                    count = f'{over}' if over < len(slew['listed']) else f'at least {over}'
                    failures.append(f'{count} of {slew["pins"]} clock pins over {slew_limit:g} ps slew, '
                                    f'worst {slew["worst"]:.1f} at {slew["pin"]} ({label} {clock})')

                for key, value, limit in (('spread', spread, spread_limit), ('offset', abs(offset), spread_limit),
                                          ('slew', slew['worst'], slew_limit),
                                          ('register slew', slew['registers'], REGISTER_SLEW)):
                    if key not in worst or value / limit > worst[key][0] / worst[key][1]:
                        worst[key] = (value, limit, label, clock)
                if 'skew' not in worst or skew > worst['skew'][0]:
                    worst['skew'] = (skew, None, label, clock)

        for failure in failures:
            print(f'  over: {failure}')
        text = ', '.join(f'{key} {value:.1f} ps' + (f' (max {limit:.1f}, {label} {clock})' if limit else
                                                   f' ({label} {clock})')
                         for key, (value, limit, label, clock) in worst.items())
        return verdict('clock_tree', not failures, f'{text} over {len(options.report)} runs')

    main_exit(run_check('clock_tree', body))


if __name__ == '__main__':
    main()
