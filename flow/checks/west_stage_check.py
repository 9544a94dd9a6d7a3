#!/usr/bin/env python3
# ============================================================================
# west_stage_check.py
# The west port stage's region on a placed or routed top
# ============================================================================
"""Checks the region of the strip's west port stage (plan section 12.5) on
a top DEF: it stands at the die's west edge over the strip's full height,
beside the strip's fence, in whole sites and at the width of the revision's
setting; every member of the stage that the floorplan's query listed stands
inside it, and the cells in it fill no more than the top's placement
density. Prints the region's width and utilization. Exit 0 on pass, 1 on a
failed check, 2 on an input that can't be read."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import SITES, Unreadable, read_def, read_lef, read_setting, cell_box  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
FILL = re.compile(r"^(FILLER|DECAP)")

failures = []


def report(verdict, name, detail):
    print(f"{verdict} {name}: {detail}")
    if verdict == "FAIL":
        failures.append(name)


def read_regions(path):
    """Region boxes of a DEF, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^REGIONS\s+\d+\s*;(.*?)^END REGIONS", text, re.M | re.S)
    regions = {}
    if section:
        for match in re.finditer(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section.group(1)):
            regions[match.group(1)] = tuple(int(v) / units for v in match.groups()[1:])
    return regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="top DEF, placed or routed")
    parser.add_argument("--members", required=True, help="member list that the floorplan's query wrote")
    parser.add_argument("--settings", action="append", required=True,
                        help="top settings in the order that the flow sources them")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF")
    options = parser.parse_args()

    try:
        macros = {}
        for path in options.lef:
            read_lef(path, macros)
        design = read_def(options.def_path)
        regions = read_regions(options.def_path)
        members = [line.split() for line in open(options.members) if line.strip()]
        if any(len(fields) != 2 for fields in members):
            raise Unreadable(f"{options.members}: a line is not a name and a kind")
        width_setting = float(read_setting(options.settings, "west_stage_width"))
        density = float(read_setting(options.settings, "place_density"))
    except (OSError, Unreadable, ValueError, AttributeError) as error:
        print(f"FAIL inputs: {error}")
        return 2
    if not members:
        print(f"FAIL inputs: {options.members} lists no member")
        return 2
    sites = list(SITES.values())
    if not sites:
        print("FAIL inputs: no SITE in the LEF files")
        return 2
    site_width = min(width for width, _ in sites)

    # Place: west edge, full strip height, beside the strip's fence
    die = design["die"]
    if "west_stage" not in regions or "strip" not in regions:
        report("FAIL", "region", f"regions found: {sorted(regions)}; need west_stage and strip")
        return 1
    x0, y0, x1, y1 = regions["west_stage"]
    sx0, sy0, sx1, sy1 = regions["strip"]
    faults = []
    if abs(x0 - die[0]) > 1e-3:
        faults.append(f"west edge at x {x0:.3f}, die's at {die[0]:.3f}")
    if abs(y1 - die[3]) > 1e-3 or abs(y0 - sy0) > 1e-3:
        faults.append(f"spans y {y0:.3f} to {y1:.3f}, the strip {sy0:.3f} to {die[3]:.3f}")
    if abs(x1 - sx0) > 1e-3:
        faults.append(f"east edge at x {x1:.3f}, strip's fence from {sx0:.3f}")
    width = x1 - x0
    sites_across = width / site_width
    if abs(sites_across - round(sites_across)) > 1e-3:
        faults.append(f"width {width:.3f} um is not whole sites of {site_width:.3f} um")
    wanted = math.ceil(width_setting / site_width - 1e-6) * site_width
    if abs(width - wanted) > 1e-3:
        faults.append(f"width {width:.3f} um, setting {width_setting:.3f} um gives {wanted:.3f} um")
    detail = f"{width:.3f} x {y1 - y0:.3f} um at the west edge, {round(sites_across)} sites"
    report("FAIL" if faults else "PASS", "region", detail + ("; " + "; ".join(faults) if faults else ""))

    # Members inside the region
    box = (x0, y0, x1, y1)
    outside = []
    missing_sequential = []
    missing_other = 0
    sequential = 0
    for name, kind in members:
        component = design["components"].get(name)
        if component is None:
            # Repair may remove a buffer or rebuild logic, never a register.
            if kind in ("registers", "gates"):
                missing_sequential.append(name)
            else:
                missing_other += 1
            continue
        if SEQUENTIAL.match(component["master"]):
            sequential += 1
        cell = cell_box(component, macros)
        if cell is None:
            outside.append(f"{name} (unplaced or unknown master {component['master']})")
            continue
        if cell[0] < x0 - 1e-3 or cell[2] > x1 + 1e-3 or cell[1] < y0 - 1e-3 or cell[3] > y1 + 1e-3:
            outside.append(f"{name} at ({cell[0]:.3f}, {cell[1]:.3f})")
    faults = outside + [f"{name} missing" for name in missing_sequential]
    detail = (f"{len(members)} listed, {sequential} registers and gates found, "
              f"{len(outside)} outside, {missing_other} buffers or logic cells gone by repair")
    report("FAIL" if faults else "PASS", "members",
           detail + ("; " + "; ".join(faults[:8]) + (f"; and {len(faults) - 8} more" if len(faults) > 8 else "")
                     if faults else ""))

    # Utilization: every cell whose centre lies in the region, taps and
    # spares included, fill and decap cells not
    used = 0.0
    count = 0
    for component in design["components"].values():
        if FILL.match(component["master"]):
            continue
        cell = cell_box(component, macros)
        if cell is None:
            continue
        centre_x = (cell[0] + cell[2]) / 2
        centre_y = (cell[1] + cell[3]) / 2
        if x0 <= centre_x < x1 and y0 <= centre_y < y1:
            used += (cell[2] - cell[0]) * (cell[3] - cell[1])
            count += 1
    area = width * (y1 - y0)
    utilization = used / area if area > 0 else float("inf")
    detail = (f"{100 * utilization:.1f}% ({used:.2f} of {area:.2f} um2, {count} cells), "
              f"limit {100 * density:.0f}% (placement density)")
    report("FAIL" if utilization > density else "PASS", "utilization", detail)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
