#!/usr/bin/env python3
# ============================================================================
# eco2_spares.py
# Free spares near the registers that ECO 2 changes
# ============================================================================

import argparse
import math
import re
import sys

SPARE_RE = re.compile(r'^spare_(.+?)_(nand2|nor2|aoi21|oai21|ao22|xor2|inv|buf|tie_high|tie_low|ring_flop|flop|sync)_(\d+)$')

# Registers next to which ECO 2 adds its cells: the ring segment's control
# register, whose reserved bit 15 gets the new control flop, and the E2
# residue error flop, behind which the reporting gate goes
TARGETS = {
    'ring segment control register': re.compile(r'^u_ring\.control\[\d+\]'),
    'E2 residue error flop': re.compile(r'^err_residue\$'),
}

# The cells that ECO 2 needs, by spare function
NEEDS = [
    ('ring_flop', 1, 'control flop of bit 15 on ring_clk'),
    ('ao22', 1, 'load of the control flop by update, with the ring reset term'),
    ('sync', 2, 'two-flop synchronizer into clk'),
    ('nor2', 1, 'reporting gate behind the E2 flop'),
    ('inv', 1, 'inverse of the synchronized disable'),
]

ROUTE_LAYERS = ['M1', 'M2', 'M3', 'M4']


def read_lef(paths):
    sizes = {}
    pitches = {}
    for path in paths:
        macro = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'LAYER' and len(words) == 2 and macro is None:
                    layer = words[1]
                elif words[0] == 'PITCH' and layer and macro is None:
                    pitches.setdefault(layer, float(words[1]))
                elif words[0] == 'SIZE' and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == 'END' and len(words) == 2 and words[1] == macro:
                    macro = None
    return sizes, pitches


def read_def(path):
    units = None
    components = {}
    wires = {layer: [] for layer in ROUTE_LAYERS}
    section = None
    net_text = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                units = float(words[3])
            elif words[0] == 'COMPONENTS':
                section = 'components'
            elif words[0] == 'NETS':
                section = 'nets'
            elif words[0] == 'END' and len(words) > 1 and words[1] in ('COMPONENTS', 'NETS'):
                section = None
            elif section == 'components' and words[0] == '-':
                match = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
                if match:
                    components[words[1].replace('\\', '')] = (words[2], int(match.group(2)), int(match.group(3)))
            elif section == 'nets':
                net_text.append(line)
    if units is None:
        raise SystemExit('eco2_spares: no UNITS in ' + path)
    # Routed segments of the signal nets, each as (x0, y0, x1, y1) in um
    for part in re.split(r'\+ ROUTED|\bNEW\b', ''.join(net_text))[1:]:
        words = part.split()
        if not words or words[0] not in wires:
            continue
        points = []
        for x_text, y_text in re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', part):
            if x_text == '*' and points:
                x_text = str(points[-1][0])
            if y_text == '*' and points:
                y_text = str(points[-1][1])
            try:
                points.append((int(float(x_text)), int(float(y_text))))
            except ValueError:
                break
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            wires[words[0]].append((x0 / units, y0 / units, x1 / units, y1 / units))
    return units, components, wires


def center(component, sizes, units):
    cell, x, y = component
    width, height = sizes.get(cell, (0.0, 0.0))
    return x / units + width / 2, y / units + height / 2


def clipped_length(segment, box):
    x0, y0, x1, y1 = segment
    left, bottom, right, top = box
    if y0 == y1:
        if not bottom <= y0 <= top:
            return 0.0
        return max(0.0, min(max(x0, x1), right) - max(min(x0, x1), left))
    if x0 == x1:
        if not left <= x0 <= right:
            return 0.0
        return max(0.0, min(max(y0, y1), top) - max(min(y0, y1), bottom))
    return 0.0


def main():
    parser = argparse.ArgumentParser(description='free spares within reach of the ECO 2 registers')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--reach', type=float, default=20.0)
    parser.add_argument('-o', '--out', required=True)
    options = parser.parse_args()

    sizes, pitches = read_lef(options.lef)
    units, components, wires = read_def(options.def_file)
    spares = {name: component for name, component in components.items() if SPARE_RE.match(name)}
    if not spares:
        raise SystemExit('eco2_spares: no spare cells in ' + options.def_file)

    lines = [
        '# Generated by flow/b0/eco2_spares.py through make b0-eco2-spares, from the',
        '# routed B0 tile (' + options.def_file + '). Edit the generator, not this file.',
        '',
        'Spares of the B0 tile for ECO 2',
        '===============================',
        '',
    ]
    found = {}
    for title, pattern in TARGETS.items():
        registers = sorted(name for name in components if pattern.match(name))
        if not registers:
            raise SystemExit(f'eco2_spares: no register of the {title}')
        points = [center(components[name], sizes, units) for name in registers]
        target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        lines.append(f'{title}: {len(registers)} flops, centre ({target[0]:.2f}, {target[1]:.2f}) um')
        lines.append('')
        lines.append(f'  {"spare":<28} {"cell":<22} {"x um":>7} {"y um":>7} {"dist um":>8}   '
                     + '  '.join(f'{layer:>5}' for layer in ROUTE_LAYERS[1:]))
        near = []
        for name, component in spares.items():
            function = SPARE_RE.match(name).group(2)
            if function.startswith('tie'):
                continue
            x, y = center(component, sizes, units)
            distance = math.hypot(x - target[0], y - target[1])
            if distance <= options.reach:
                near.append((distance, name, component[0], x, y, function))
        shown = {}
        for distance, name, cell, x, y, function in sorted(near):
            found.setdefault(title, {}).setdefault(function, []).append(name)
            shown[function] = shown.get(function, 0) + 1
            if shown[function] > 2:
                continue
            box = (min(x, target[0]) - 1, min(y, target[1]) - 1, max(x, target[0]) + 1, max(y, target[1]) + 1)
            usage = []
            for layer in ROUTE_LAYERS[1:]:
                horizontal = layer in ('M2', 'M4')
                span = box[3] - box[1] if horizontal else box[2] - box[0]
                length = box[2] - box[0] if horizontal else box[3] - box[1]
                tracks = span / pitches[layer]
                used = sum(clipped_length(segment, box) for segment in wires[layer])
                usage.append(100.0 * used / (tracks * length) if tracks * length > 0 else 0.0)
            lines.append(f'  {name:<28} {cell:<22} {x:7.2f} {y:7.2f} {distance:8.2f}   '
                         + '  '.join(f'{value:4.0f}%' for value in usage))
        lines.append('')
    lines.append('Each table gives the two nearest free spares of each function within')
    lines.append(f'{options.reach:.0f} um. Each row gives the share of track length that routed wires already use in the')
    lines.append('box between the spare and the registers, on M2 to M4. A route from the spare')
    lines.append('reaches its M1 pins through V1 and runs on M2 and M3, and on M4 through V3 where')
    lines.append('those are full, so ECO 2 touches the masks of M1 to M4 and V1 to V3 only.')
    lines.append('')
    lines.append('Cells that ECO 2 needs, and the free spares within reach of either register:')
    lines.append('')
    lines.append(f'  {"function":<10} {"need":>4} {"free":>4}   use')
    missing = []
    for function, need, use in NEEDS:
        names = set()
        for by_function in found.values():
            names.update(by_function.get(function, []))
        lines.append(f'  {function:<10} {need:4d} {len(names):4d}   {use}')
        if len(names) < need:
            missing.append(function)
    lines.append('')
    lines.append('Every cell of ECO 2 has a free spare within reach.' if not missing
                 else 'Short of spares: ' + ', '.join(missing))
    with open(options.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if missing else 0


if __name__ == '__main__':
    sys.exit(main())
