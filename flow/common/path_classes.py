#!/usr/bin/env python3
# ============================================================================
# path_classes.py
# Worst setup slack of each path class of a level
# ============================================================================
"""Reads the endpoint lists of flow/common/path_classes.tcl and prints, for
each class of the level, the endpoints within the margin, those that fail,
and the worst slack with its path."""

import argparse
import re
import sys

# Classes by start and end pattern, the first match wins
TILE_CLASSES = [
    ('enable pin to input gate', r'^ctl_enable$', r'u_gate_t0'),
    ('other input ports', r'^[a-z_]+(\[\d+\])?$', r''),
    ('output ports', r'', r'^[a-z_]+(\[\d+\])?$'),
    ('T1 to T2 multiplier', r'u_cell/operand_[ab]', r'u_cell/product'),
    ('operand recheck', r'', r'u_cell/recheck_t2'),
    ('E0 accumulate from clear_t2', r'u_cell/clear_t2', r'u_cell/acc\['),
    ('E0 accumulate loop', r'', r'u_cell/acc\['),
    ('E0 residue prediction', r'', r'u_cell/residue_acc'),
    ('E1 residue compare', r'', r'u_cell/error'),
    ('checkpoint syndrome and flags', r'u_ckpt/read_word', r'u_ckpt/correct'),
    ('checkpoint write', r'', r'u_cell/ckpt\['),
    ('checkpoint other', r'u_ckpt/', r''),
    ('ring and crossings', r'u_ring', r''),
    ('other', r'', r''),
]

TOP_CLASSES = [
    ('tile enable decode', r'', r'u_distribution/tile_enable'),
    ('strip to tile pins', r'', r'^u_tile_\d_\d/'),
    ('tile pins to readout and collector', r'^u_tile_\d_\d/', r'^u_(readout|collector)/'),
    ('tile pins to strip', r'^u_tile_\d_\d/', r''),
    ('correction to rd_data/rd_ecc', r'^u_readout/correct_', r'^u_readout/(rd_data|rd_ecc)\['),
    ('core reset to output gates', r'^u_reset\.u_core_reset_sync', r'^(rd|err)_[a-z]+(\[\d+\])?$'),
    ('retry_active to issue data gate', r'^u_sequencer\.retry_active', r'^u_issue/u_data_gate'),
    ('fatal_q to byte gate enables', r'^u_collector/fatal_q', r'^u_distribution/g_(row|col)_byte'),
    ('readout ports', r'^rd_ready$', r''),
    ('readout ports', r'', r'^(rd_data|rd_ecc|rd_valid|rd_last)(\[\d+\])?$'),
    ('error ports', r'', r'^err_[a-z]+(\[\d+\])?$'),
    ('other ports', r'^[a-z_]+(\[\d+\])?$', r''),
    ('other ports', r'', r'^[a-z_]+(\[\d+\])?$'),
    ('replay entry gates', r'', r'u_entry_gate'),
    ('readout gates and skid', r'', r'u_readout/'),
    ('issue and parity', r'', r'u_issue/'),
    ('replay buffer', r'', r'u_replay_buffer/'),
    ('ring and crossings', r'u_ring', r''),
    ('other', r'', r''),
]


def classify(classes, start, end):
    for name, start_pattern, end_pattern in classes:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return 'other'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', choices=['tile', 'top'], required=True)
    parser.add_argument('--margin', type=float, default=50.0)
    parser.add_argument('paths')
    options = parser.parse_args()
    classes = TILE_CLASSES if options.level == 'tile' else TOP_CLASSES

    table = {}
    with open(options.paths) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                print(f'path_classes: unparsed line: {line.strip()}', file=sys.stderr)
                return 1
            slack = float(fields[0])
            start = re.sub(r'/(QN?|CLK)$', '', fields[1])
            end = re.sub(r'/(D|SI|ENA)$', '', fields[2])
            name = classify(classes, start, end)
            entry = table.setdefault(name, {'near': 0, 'failing': 0, 'worst': None})
            if slack < options.margin:
                entry['near'] += 1
            if slack < 0:
                entry['failing'] += 1
            if entry['worst'] is None or slack < entry['worst'][0]:
                entry['worst'] = (slack, start, end)

    print(f'{"class":34s} {"worst ps":>9s} {"failing":>8s} {"<" + str(int(options.margin)) + " ps":>8s}  worst path')
    for name, entry in sorted(table.items(), key=lambda item: item[1]['worst'][0]):
        slack, start, end = entry['worst']
        print(f'{name:34s} {slack:9.1f} {entry["failing"]:8d} {entry["near"]:8d}  {start} -> {end}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
