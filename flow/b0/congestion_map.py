#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Routed track use map of the strip's west end
# ============================================================================
"""Counts, in each bin of a window, the tracks that the routed signal wires
of a DEF take on each layer, divides by the tracks that the bin holds, and
draws the horizontal and the vertical layers as two maps with an outline of
the west port stage's region. Prints the peak use of each layer and the
bins over 90% and over 100%."""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_layers(path):
    text = open(path).read()
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", match.group(2))
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", match.group(2), re.M)
        if match.group(1) in LAYERS and direction and pitch:
            layers[match.group(1)] = (direction.group(1), float(pitch.group(1)))
    missing = [layer for layer in LAYERS if layer not in layers]
    if missing:
        raise ValueError(f"{path}: no direction or pitch for {missing}")
    return layers


def read_wires(path, window, dbu, size):
    """Track coordinates used per (layer, column, row) of bins of size um."""
    x0, y0, x1, y1 = (value * dbu for value in window)
    step = size * dbu
    text = open(path).read()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    use = defaultdict(set)
    for statement in section.group(1).split(";"):
        for wire in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            tokens = wire.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens or tokens[0] not in LAYERS:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "RECT" or tokens[index] == "VIRTUAL":
                    break
                if tokens[index] == "(":
                    x_text, y_text = tokens[index + 1], tokens[index + 2]
                    x = points[-1][0] if x_text == "*" else int(x_text)
                    y = points[-1][1] if y_text == "*" else int(y_text)
                    points.append((x, y))
                    index = tokens.index(")", index) + 1
                else:
                    index += 1
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                if ya == yb:
                    low, high = sorted((xa, xb))
                    if ya < y0 or ya >= y1 or high <= x0 or low >= x1:
                        continue
                    row = int((ya - y0) // step)
                    for column in range(int((max(low, x0) - x0) // step), int((min(high, x1) - x0 - 1) // step) + 1):
                        use[(layer, column, row)].add(ya)
                elif xa == xb:
                    low, high = sorted((ya, yb))
                    if xa < x0 or xa >= x1 or high <= y0 or low >= y1:
                        continue
                    column = int((xa - x0) // step)
                    for row in range(int((max(low, y0) - y0) // step), int((min(high, y1) - y0 - 1) // step) + 1):
                        use[(layer, column, row)].add(xa)
    if not use:
        raise ValueError(f"{path}: no routed signal wire in the window")
    return use


def colour(ratio):
    """Blue at 0, green at 0.5, yellow at 0.9, red at 1 and over."""
    stops = [(0.0, (40, 40, 120)), (0.5, (40, 170, 60)), (0.9, (240, 220, 40)), (1.0, (220, 30, 30))]
    if ratio >= 1.0:
        return stops[-1][1]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in pixels[row] for v in rgb) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--region", help="region of the DEF to outline")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=4, help="pixels per bin")
    parser.add_argument("--png", required=True)
    options = parser.parse_args()

    try:
        layers = read_layers(options.lef)
        counts = read_wires(options.def_path, options.window, options.dbu, options.bin)
        cell = options.bin
        outline = None
        if options.region:
            text = open(options.def_path).read()
            match = re.search(r"^\s*-\s+" + re.escape(options.region)
                              + r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
            if not match:
                raise ValueError(f"{options.def_path}: no region {options.region}")
            outline = [int(value) / options.dbu for value in match.groups()]
    except (OSError, ValueError) as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        return 2

    x0, y0, x1, y1 = options.window
    columns = int((x1 - x0) / cell + 0.999)
    rows = int((y1 - y0) / cell + 0.999)
    tracks = {layer: cell / pitch for layer, (direction, pitch) in layers.items()}

    # Share of the tracks used, by layer and summed over each direction
    print(f"congestion_map: bins of {cell:.3f} um, window {x0:g} to {x1:g} x {y0:g} to {y1:g} um")
    print(f"{'layer':6s} {'tracks':>6s} {'peak':>6s} {'>90%':>6s} {'>100%':>6s}")
    for layer in LAYERS:
        ratios = [len(counts.get((layer, c, r), ())) / tracks[layer] for c in range(columns) for r in range(rows)]
        print(f"{layer:6s} {tracks[layer]:6.1f} {max(ratios):6.2f} {sum(v > 0.9 for v in ratios):6d} "
              f"{sum(v > 1.0 for v in ratios):6d}")

    panels = []
    for direction in ("HORIZONTAL", "VERTICAL"):
        names = [layer for layer in LAYERS if layers[layer][0] == direction]
        capacity = sum(tracks[layer] for layer in names)
        panel = [[len(set().union(*(counts.get((layer, c, r), set()) for layer in names))) / capacity
                  for c in range(columns)] for r in range(rows)]
        panels.append(panel)

    scale = options.scale
    gap = 3 * scale
    width = columns * scale
    height = 2 * rows * scale + gap
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for index, panel in enumerate(panels):
        top = index * (rows * scale + gap)
        for r in range(rows):
            for c in range(columns):
                rgb = colour(panel[r][c])
                for dy in range(scale):
                    y = top + (rows - 1 - r) * scale + dy
                    for dx in range(scale):
                        pixels[y][c * scale + dx] = rgb
        if outline:
            ox0, oy0, ox1, oy1 = outline
            left = int((ox0 - x0) / cell * scale)
            right = min(width - 1, int((ox1 - x0) / cell * scale))
            low = top + rows * scale - 1 - int((oy0 - y0) / cell * scale)
            high = top + rows * scale - 1 - min(rows * scale - 1, int((oy1 - y0) / cell * scale))
            for x in range(max(0, left), right + 1):
                for y in (max(top, high), min(top + rows * scale - 1, low)):
                    pixels[y][x] = (255, 255, 255)
            for y in range(max(top, high), min(top + rows * scale - 1, low) + 1):
                for x in (max(0, left), right):
                    pixels[y][x] = (255, 255, 255)
    write_png(options.png, pixels, width, height)
    print(f"congestion_map: wrote {options.png} (horizontal layers above, vertical below)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
