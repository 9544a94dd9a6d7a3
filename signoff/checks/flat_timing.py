#!/usr/bin/env python3
# ============================================================================
# flat_timing.py
# Verdict on the flat timing runs
# ============================================================================

import argparse
import os
import re

from netlist import CheckError, main_exit, run_check, verdict

RESULT_RE = re.compile(r'RESULT (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+) units_s (\S+)$')
NAMED_RE = re.compile(r'NAMED (\S+) start (\S+) end (\S+) slack (-?[0-9.]+)$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', nargs='+', required=True)
    parser.add_argument('--note', default='')
    options = parser.parse_args()

    def body():
        worst_setup = None
        worst_hold = None
        negative_total = 0.0
        print(f'  {"run":16s} {"setup WNS":>10s} {"setup TNS":>11s} {"hold WNS":>10s} {"hold TNS":>11s}  (ps)')
        for path in options.report:
            if not os.path.exists(path):
                raise CheckError(f'no report {path}')
            with open(path) as handle:
                lines = [line.strip() for line in handle if line.strip()]
            if not lines or not RESULT_RE.match(lines[0]):
                raise CheckError(f'unparsed report {path}')
            named = [NAMED_RE.match(line) for line in lines[1:]]
            if not all(named):
                raise CheckError(f'unparsed report {path}')
            label, *numbers, units = RESULT_RE.match(lines[0]).groups()
            scale = float(units) / 1e-12
            setup_wns, setup_tns, hold_wns, hold_tns = (float(number) * scale for number in numbers)
            print(f'  {label:16s} {setup_wns:10.1f} {setup_tns:11.1f} {hold_wns:10.1f} {hold_tns:11.1f}')
            for match in named:
                pattern, start, end, slack = match.groups()
                print(f'    through {pattern}: setup {float(slack):.1f} ps, {start} to {end}')
            worst_setup = setup_wns if worst_setup is None else min(worst_setup, setup_wns)
            worst_hold = hold_wns if worst_hold is None else min(worst_hold, hold_wns)
            negative_total += min(setup_tns, 0.0) + min(hold_tns, 0.0)
        passed = worst_setup >= 0 and worst_hold >= 0 and negative_total == 0
        text = (f'worst setup slack {worst_setup:.1f} ps, worst hold slack {worst_hold:.1f} ps '
                f'over {len(options.report)} runs')
        if options.note:
            text += f' ({options.note})'
        return verdict('flat_timing', passed, text)

    main_exit(run_check('flat_timing', body))


if __name__ == '__main__':
    main()
