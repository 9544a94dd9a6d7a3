#!/usr/bin/env python3
# ============================================================================
# strip_height.py
# Report of the strip height bounds for revision B0
# ============================================================================

import argparse
import math
import re
import sys
import textwrap
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
STRIP_UTILIZATION = 0.62
CHANNEL_LIMIT_UM = 10.0

# Spare clusters of the strip: one about every 30 um, each of two scan flops
# on clk, two each of NAND2, NOR2, AOI21, AO22, XOR2 and INV, one middle
# buffer and the two ties. The cluster beside the ring segment also holds
# two scan flops on ring_clk and an unscanned pair for a synchronizer.
SPARE_CLUSTERS = 12
SPARE_CLUSTER = [
    ("SDFHx1_ASAP7_75t_R", 2),
    ("NAND2x1_ASAP7_75t_R", 2),
    ("NOR2x1_ASAP7_75t_R", 2),
    ("AOI21x1_ASAP7_75t_R", 2),
    ("AO22x1_ASAP7_75t_R", 2),
    ("XOR2x1_ASAP7_75t_L", 2),
    ("INVx1_ASAP7_75t_R", 2),
    ("BUFx4_ASAP7_75t_R", 1),
    ("TIEHIx1_ASAP7_75t_R", 1),
    ("TIELOx1_ASAP7_75t_R", 1),
]
SPARE_RING_EXTRA = [
    ("SDFHx1_ASAP7_75t_R", 2),
    ("DFFHQNx1_ASAP7_75t_R", 2),
]

PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP)")
TAP_CELLS = re.compile(r"^TAPCELL")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_route(path):
    route = {"columns": defaultdict(dict), "layers": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key in ("strip_bottom", "die_top", "die_width", "row_height", "route_adjustment"):
            route[key] = float(fields[1])
        elif key == "gcell_rows":
            route["gcell_rows"] = (int(fields[1]), float(fields[2]), float(fields[3]))
        elif key in ("signal_layers", "clock_layers"):
            route[key] = (fields[1], fields[2:])
        elif key == "layer":
            route["layers"][fields[1]] = {"pitch": float(fields[3]), "tracks": int(fields[5])}
        elif key == "column":
            layer, index = fields[1], int(fields[2])
            free = [float(value) for value in fields[6].split(",")] if len(fields) > 6 else []
            route["columns"][index][layer] = {
                "x": float(fields[3]),
                "demand": int(fields[4]),
                "clock": int(fields[5]),
                "free": free,
            }
        else:
            raise Unreadable(f"{path}: unknown line '{line[:40]}'")
    for key in ("strip_bottom", "die_top", "die_width", "row_height", "route_adjustment",
                "gcell_rows", "signal_layers", "clock_layers"):
        if key not in route:
            raise Unreadable(f"{path}: no {key}")
    if not route["columns"]:
        raise Unreadable(f"{path}: no column figures")
    for index, layers in route["columns"].items():
        if set(layers) != set(route["signal_layers"][1]):
            raise Unreadable(f"{path}: column {index} lacks a layer")
    return route


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Cells of the strip, the tile grid and the horizontal signal wires of the
# routed top
def read_def(path, strip_bottom, horizontal):
    design = {"cells": [], "tiles": [], "wires": defaultdict(list)}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    segment = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+"
                         r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
    units = None
    section = None
    with handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            start = re.match(r"^(COMPONENTS|NETS|SPECIALNETS)\s+\d+", line)
            if start:
                section = start.group(1)
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    entry = (name, master, int(x) / units, int(y) / units, orient)
                    if master == "mma_tile":
                        design["tiles"].append(entry)
                    elif entry[3] >= strip_bottom - 1e-6:
                        design["cells"].append(entry)
            elif section == "NETS":
                match = segment.search(line)
                if match and match.group(5) == "*" and match.group(1) in horizontal:
                    y = int(match.group(3)) / units
                    if y >= strip_bottom:
                        x1, x2 = int(match.group(2)), int(match.group(4))
                        design["wires"][match.group(1)].append((min(x1, x2) / units, max(x1, x2) / units))
    if units is None:
        raise Unreadable(f"{path}: no UNITS")
    if len(design["tiles"]) != 16:
        raise Unreadable(f"{path}: {len(design['tiles'])} tiles, wanted 16")
    if not design["cells"] or not design["wires"]:
        raise Unreadable(f"{path}: no strip cells or no routed wires")
    return design


# The north row of VDD bumps, from the bump file's feed points. Each bump
# is one line, with its feed points spread evenly under the pad.
def read_bumps(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    block = re.search(r"^sources\.VDD\s*=\s*\[(.*?)^\]", text, re.M | re.S)
    if not block:
        raise Unreadable(f"{path}: no VDD sources")
    bumps = []
    for line in block.group(1).splitlines():
        points = [(float(x), float(y)) for x, y in re.findall(r'\[\s*"\w+"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]', line)]
        if points:
            bumps.append(points)
    if not bumps:
        raise Unreadable(f"{path}: no VDD bump")
    north = max(sum(y for _, y in points) / len(points) for points in bumps)
    row = [points for points in bumps if abs(sum(y for _, y in points) / len(points) - north) < 1e-3]
    offsets = sorted({y for points in row for _, y in points})
    if len(offsets) < 2:
        raise Unreadable(f"{path}: the north VDD bumps have fewer than two feed points")
    step = offsets[1] - offsets[0]
    pad = step * len(offsets)
    return {"count": len(bumps), "north": north, "row": len(row), "pad": pad,
            "lowest_point": offsets[0], "highest_point": offsets[-1]}


# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------
def free_within(free, rows, row_height):
    limit = rows * row_height - 1e-6
    return sum(1 for offset in free if offset < limit)


class Unfit(Exception):
    pass


# Fewest rows whose free tracks, less the router's adjustment, hold the demand
def rows_for(demand, free, keep, row_height, most):
    for rows in range(1, most + 1):
        if demand <= keep * free_within(free, rows, row_height):
            return rows
    raise Unfit(f"a demand of {demand} tracks does not fit in {most} rows")


def main():
    parser = argparse.ArgumentParser(description="Strip height bounds of revision B0")
    parser.add_argument("--route", required=True, help="figures of the strip's global routes")
    parser.add_argument("--def", dest="def_file", required=True, help="routed top of release 1.2")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--bumps", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        route = read_route(arguments.route)
        sizes = read_lef_sizes(arguments.lef)
        horizontal = route["signal_layers"][1]
        clock_horizontal = route["clock_layers"][1]
        design = read_def(arguments.def_file, route["strip_bottom"], horizontal)
        bumps = read_bumps(arguments.bumps)
    except Unreadable as error:
        print(f"strip_height.py: {error}", file=sys.stderr)
        return 2

    row_height = route["row_height"]
    strip_bottom = route["strip_bottom"]
    die_width = route["die_width"]
    old_height = route["die_top"] - strip_bottom
    old_rows = round(old_height / row_height)
    keep = 1.0 - route["route_adjustment"]
    columns = route["columns"]
    lines = []

    def out(text=""):
        lines.append(text)

    out("# Generated by flow/b0/strip_height.py through make b0-strip-height, from the")
    out("# global routes of release 1.2's top (flow/b0/strip_height.tcl on a copy of")
    out("# its clock-tree database), its routed DEF and signoff/mma_top_bumps.toml.")
    out("# Edit the generators, not this file.")
    out()
    out("Strip height of revision B0")
    out("===========================")
    out()
    out("1. Release 1.2 strip")
    out()
    out(f"  south edge        {strip_bottom:9.3f} um")
    out(f"  height            {old_height:9.3f} um ({old_rows} rows of {row_height:.3f} um)")
    out(f"  width             {die_width:9.3f} um")
    rows, low, high = route["gcell_rows"]
    out(f"  gcell rows        {rows:9d} ({low:.3f} to {high:.3f} um), {len(columns)} columns")
    out(f"  capacity kept     {keep:9.2f} (global route adjustment {route['route_adjustment']:.2f})")

    # Horizontal track demand
    most = 2 * old_rows
    out()
    out("2. Horizontal track demand across the strip")
    out()
    out("Demand is the number of global route guides that cross a gcell column's east")
    out("boundary on a horizontal layer, summed over the strip's gcell rows. Free tracks")
    out("are the layer's tracks in the strip that no rail, strap or via pad of the supply")
    out("grid blocks in that column, and the columns' fewest are listed.")
    out("Wires are the routed horizontal wires of release 1.2 that cross the peak")
    out("column's boundary above the strip's south edge, and use is the peak column's")
    out("share of its kept free tracks in release 1.2.")
    out()
    out(f"  {'layer':<6} {'pitch':>6} {'tracks':>7} {'free':>6} {'free/um':>8} {'peak':>6} {'at x':>8} "
        f"{'mean':>7} {'wires':>6} {'use':>6} {'rows':>5}")
    route_rows = 0
    route_binding = None
    for layer in horizontal:
        peak_index = max(columns, key=lambda index: (columns[index][layer]["demand"], -index))
        peak = columns[peak_index][layer]
        boundary = peak["x"]
        wires = sum(1 for x1, x2 in design["wires"][layer] if x1 < boundary < x2)
        mean = sum(columns[index][layer]["demand"] for index in columns) / len(columns)
        free = min(len(columns[index][layer]["free"]) for index in columns)
        needed = 0
        for index in columns:
            entry = columns[index][layer]
            rows_needed = rows_for(entry["demand"], entry["free"], keep, row_height, most)
            if rows_needed > needed:
                needed = rows_needed
        if needed > route_rows:
            route_rows = needed
            route_binding = layer
        use = 100.0 * peak["demand"] / (keep * len(peak["free"]))
        out(f"  {layer:<6} {route['layers'][layer]['pitch']:6.3f} {route['layers'][layer]['tracks']:7d} "
            f"{free:6d} {free / old_height:8.2f} {peak['demand']:6d} {boundary:8.2f} {mean:7.1f} "
            f"{wires:6d} {use:5.1f}% {needed:5d}")

    # Every horizontal layer together, and the clock layers alone
    totals = {index: sum(columns[index][layer]["demand"] for layer in horizontal) for index in columns}
    clock_totals = {index: sum(columns[index][layer]["clock"] for layer in clock_horizontal) for index in columns}
    pooled_rows = 0
    clock_rows = 0
    for index in columns:
        free = [offset for layer in horizontal for offset in columns[index][layer]["free"]]
        clock_free = [offset for layer in clock_horizontal for offset in columns[index][layer]["free"]]
        pooled_rows = max(pooled_rows, rows_for(totals[index], free, keep, row_height, most))
        clock_rows = max(clock_rows, rows_for(clock_totals[index], clock_free, keep, row_height, most))
    peak_index = max(totals, key=lambda index: (totals[index], -index))
    clock_index = max(clock_totals, key=lambda index: (clock_totals[index], -index))
    peak_wires = sum(1 for layer in horizontal for x1, x2 in design["wires"][layer]
                     if x1 < columns[peak_index][layer]["x"] < x2)
    out()
    out("Rows is the least number of rows in which every column's demand fits in the kept")
    out("share of its free tracks. Each layer is taken alone, so that it keeps the demand")
    out("that it carried in release 1.2, and so are the layers taken together and the")
    out(f"clock nets on {'+'.join(clock_horizontal)}. The bound is the largest of these.")
    out()
    out(f"  all layers, peak demand    {totals[peak_index]:5d} at x {columns[peak_index][horizontal[0]]['x']:.2f} um "
        f"({peak_wires} detailed wires), {pooled_rows} rows")
    out(f"  clock nets, peak demand    {clock_totals[clock_index]:5d} at x {columns[clock_index][clock_horizontal[0]]['x']:.2f} um, "
        f"{clock_rows} rows")
    route_rows = max(route_rows, pooled_rows, clock_rows)
    route_height = route_rows * row_height
    out(f"  bound                      {route_rows:5d} rows, {route_height:.3f} um ({route_binding})")

    # Cell area with the spares
    unknown = sorted({master for _, master, *_ in design["cells"] if master not in sizes})
    if unknown:
        print(f"strip_height.py: no LEF size for {unknown[:5]}", file=sys.stderr)
        return 2
    cell_area = 0.0
    cell_count = 0
    tap_area = 0.0
    for _, master, *_ in design["cells"]:
        width, height = sizes[master]
        if TAP_CELLS.match(master):
            tap_area += width * height
        elif not PHYSICAL_CELLS.match(master):
            cell_area += width * height
            cell_count += 1
    spare_missing = [master for master, _ in SPARE_CLUSTER + SPARE_RING_EXTRA if master not in sizes]
    if spare_missing:
        print(f"strip_height.py: no LEF size for spare {spare_missing}", file=sys.stderr)
        return 2
    cluster_area = sum(sizes[master][0] * sizes[master][1] * count for master, count in SPARE_CLUSTER)
    cluster_cells = sum(count for _, count in SPARE_CLUSTER)
    extra_area = sum(sizes[master][0] * sizes[master][1] * count for master, count in SPARE_RING_EXTRA)
    extra_cells = sum(count for _, count in SPARE_RING_EXTRA)
    spare_area = SPARE_CLUSTERS * cluster_area + extra_area
    spare_cells = SPARE_CLUSTERS * cluster_cells + extra_cells
    total_area = cell_area + spare_area
    cell_height = total_area / (STRIP_UTILIZATION * die_width)
    cell_rows = math.ceil(cell_height / row_height - 1e-9)
    out()
    out("3. Cell area with the spares")
    out()
    out("The strip's cells are the placed cells of release 1.2's routed top above the")
    out("strip's south edge, without taps and fill. Each spare cluster holds the cells")
    out("below, and the cluster beside the ring segment adds its ring_clk flops and")
    out("synchronizer pair.")
    out()
    for master, count in SPARE_CLUSTER:
        width, height = sizes[master]
        out(f"  {master:<24} {count:3d} x {width * height:6.4f} um2")
    out(f"  {'cluster':<24} {cluster_cells:3d}     {cluster_area:6.3f} um2")
    out(f"  {'ring segment extra':<24} {extra_cells:3d}     {extra_area:6.3f} um2")
    out()
    out(f"  strip cells        {cell_count:6d} {cell_area:9.1f} um2 "
        f"({100.0 * cell_area / (die_width * old_height):.1f}% of the release 1.2 strip)")
    out(f"  taps               {'':6} {tap_area:9.1f} um2 (not counted)")
    out(f"  spares             {spare_cells:6d} {spare_area:9.1f} um2 ({SPARE_CLUSTERS} clusters)")
    out(f"  total              {cell_count + spare_cells:6d} {total_area:9.1f} um2")
    out(f"  height at {100 * STRIP_UTILIZATION:.0f}%       {cell_height:9.3f} um")
    out(f"  bound              {cell_rows:6d} rows, {cell_rows * row_height:.3f} um")

    # Supply bumps
    bump_die = bumps["north"] + bumps["pad"] / 2
    bump_rows = math.ceil((bump_die - strip_bottom) / row_height - 1e-9)
    out()
    out("4. Supply bumps")
    out()
    paragraph = (f"The north row of VDD bumps ({bumps['row']} of {bumps['count']}) is centred at "
                 f"y {bumps['north']:.3f} um with {bumps['pad']:.1f} um pads, so its pads reach "
                 f"y {bump_die:.3f} um and its feed points lie at {bumps['lowest_point']:.3f} to "
                 f"{bumps['highest_point']:.3f} um. The die must cover those pads unless a bump "
                 "array placed for a lower die and its IR drop run come first.")
    for line in textwrap.wrap(paragraph, 80):
        out(line)
    out()
    out(f"  die height at least {bump_die:9.3f} um")
    out(f"  strip at least      {bump_die - strip_bottom:9.3f} um")
    out(f"  bound               {bump_rows:9d} rows, {bump_rows * row_height:.3f} um")

    # Chosen height
    chosen_rows = max(route_rows, cell_rows, bump_rows)
    chosen_height = chosen_rows * row_height
    die_height = strip_bottom + chosen_height
    bounds = [("horizontal track demand", route_rows), ("cell area with spares at 62%", cell_rows),
              ("north row of VDD bumps", bump_rows)]
    binding = [name for name, rows in bounds if rows == chosen_rows]
    tile_top = max(y for _, _, _, y, _ in design["tiles"]) + sizes.get("mma_tile", (0, 0))[1]
    out()
    out("5. Strip height")
    out()
    out("The strip takes the largest bound in whole rows.")
    out()
    out(f"  {'bound':<30} {'rows':>5} {'height':>9}")
    for name, rows in bounds:
        out(f"  {name:<30} {rows:5d} {rows * row_height:9.3f}")
    out()
    out(f"  strip height       {chosen_height:9.3f} um ({chosen_rows} rows), set by the {' and '.join(binding)}")
    out(f"  die                {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.2f} um2)")
    out(f"  release 1.2 die    {die_width:.3f} x {route['die_top']:.3f} um "
        f"({die_width * route['die_top']:.2f} um2)")
    out(f"  saving             {old_height - chosen_height:9.3f} um of height "
        f"({100.0 * (old_height - chosen_height) / route['die_top']:.2f}% of the die)")
    out()
    out(f"The demand is that of release 1.2's placement, with its cells at "
        f"{100.0 * cell_area / (die_width * old_height):.0f}%. At the chosen")
    out("height the worst column of each layer takes this share of its kept free tracks.")
    out()
    for layer in horizontal:
        worst = max(columns, key=lambda index: (columns[index][layer]["demand"]
                    / max(1, keep * free_within(columns[index][layer]["free"], chosen_rows, row_height)), -index))
        entry = columns[worst][layer]
        free = free_within(entry["free"], chosen_rows, row_height)
        out(f"  {layer:<6} {entry['demand']:4d} of {free:4d} free tracks at x {entry['x']:7.2f} um, "
            f"{100.0 * entry['demand'] / (keep * free):5.1f}% of the kept share")
    out()
    if "mma_tile" in sizes:
        channel = strip_bottom - tile_top
        verdict = "within" if 0 < channel <= CHANNEL_LIMIT_UM else "over"
        out(f"  channel under the strip {channel:.3f} um, {verdict} the {CHANNEL_LIMIT_UM:.0f} um limit")

    with open(arguments.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"strip_height.py: strip {chosen_height:.3f} um ({chosen_rows} rows), die {die_width:.3f} x {die_height:.3f} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unfit as error:
        print(f"strip_height.py: {error}", file=sys.stderr)
        sys.exit(1)
