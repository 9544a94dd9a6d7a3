#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py
# Floorplan and scan targets of the tile and the top
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
GRID_ROWS = 4
GRID_COLS = 4
TILE_MASTER = "mma_tile"
TILE_CHAINS = 5
TOP_CHAINS = 25
CHANNEL_LIMIT_UM = 10.0

# The routed tile is held to 62% within this many points. A placed tile is
# only reported, because the clock tree and repair still add cells.
UTILIZATION_TARGET = 62.0
UTILIZATION_TOLERANCE = 3.0

# The north row of VDD bumps has its 16 um pads centred at y 375 um, so the
# die must reach 383 um to keep them. The strip is then at least 75 rows.
MIN_DIE_HEIGHT_UM = 383.0
MIN_STRIP_HEIGHT_UM = 20.25

TILE_TOP_LAYER = 6
TOP_TOP_LAYER = 7
TILE_SUPPLY_LAYER = 6
TOP_SUPPLY_LAYERS = (8, 9)

# Pin sides, first matching pattern wins
TILE_SIDES = [
    (r"clk|rst_n|ctl_\w+|row_mask\[\d+\]|col_mask\[\d+\]|row_data\[\d+\]|row_res\[\d+\]", "west"),
    (r"col_data\[\d+\]|col_res\[\d+\]", "north"),
    (r"rd_valid|rd_word\[\d+\]|err_\w+", "east"),
    (r"ring_\w+|scan_\w+(\[\d+\])?", "south"),
]
TOP_SIDES = [
    (r"op_\w+(\[\d+\])?|opnd_\w+\[\d+\]|clk|rst_n", "north"),
    (r"rd_\w+(\[\d+\])?|err_\w+(\[\d+\])?", "west"),
    (r"ring_\w+|scan_\w+(\[\d+\])?", "south"),
]

# Link and operand pins lie over the middle of the north edge, readout and
# error pins in the north fifth of the west edge.
MIDDLE_SHARE = 0.6
NORTH_END_SHARE = 0.2

# Cells that may stand in a channel: repeaters, clock buffers, hold delays
# and physical cells
CHANNEL_CELLS = re.compile(r"^(BUF|INV|CKINV|HB|TAPCELL|FILLER|DECAP)")
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP)")
SCAN_FLOPS = re.compile(r"^SDF")
REPEATERS = re.compile(r"^(BUF|INV|CKINV|HB)")

failures = []
SITES = {}


def report(verdict, name, detail):
    print(f"{verdict} {name}: {detail}")
    if verdict == "FAIL":
        failures.append(name)


def judge(name, faults, detail):
    if faults:
        report("FAIL", name, f"{detail}; " + "; ".join(faults[:8])
               + (f"; and {len(faults) - 8} more" if len(faults) > 8 else ""))
    else:
        report("PASS", name, detail)


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path, macros):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for match in re.finditer(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
        if size:
            SITES[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if not size:
            raise Unreadable(f"{path}: macro {name} has no SIZE")
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            rects = [(layer, tuple(float(v) for v in box))
                     for layer, box in re.findall(
                         r"LAYER\s+(\S+)\s*;\s*((?:RECT\s+[-\d.\s]+;\s*)+)", pin.group(2))
                     for box in [re.findall(r"[-\d.]+", box)[:4]]]
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "INOUT",
                "rects": rects,
            }
        macros[name] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "pins": pins,
        }


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1",
                             text, re.M | re.S):
        sections[match.group(1)] = [statement.split()
                                    for statement in match.group(2).split(";")
                                    if statement.strip()]
    return sections


def unescape(name):
    return name.replace("\\", "")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    text = re.sub(r"^\s*#.*$", "", text, flags=re.M)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {
        "path": path,
        "die": tuple(int(v) / scale for v in die.groups()),
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "wire_layers": defaultdict(int),
        "supply_layers": set(),
        "blockages": [],
        "routed": False,
    }
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design["rows"].append((x / scale, y / scale, count_x * step_x / scale))

    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise Unreadable(f"{path}: no {name} section")

    for tokens in sections["COMPONENTS"]:
        if tokens[0] != "-":
            continue
        placed = next((k for k, token in enumerate(tokens) if token in ("PLACED", "FIXED", "FIRM")), None)
        location = None
        if placed is not None:
            location = (int(tokens[placed + 2]) / scale, int(tokens[placed + 3]) / scale, tokens[placed + 5])
        design["components"][unescape(tokens[1])] = {"master": tokens[2], "location": location}

    for tokens in sections["PINS"]:
        if tokens[0] != "-":
            continue
        name = unescape(tokens[1])
        net = tokens[tokens.index("NET") + 1] if "NET" in tokens else name
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        layers = [tokens[k + 1] for k, token in enumerate(tokens) if token == "LAYER"]
        points = [(int(tokens[k + 2]) / scale, int(tokens[k + 3]) / scale)
                  for k, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]
        design["pins"][name] = {"net": unescape(net), "use": use, "layers": layers, "points": points}

    for tokens in sections["NETS"]:
        if tokens[0] != "-":
            continue
        name = unescape(tokens[1])
        connections = []
        k = 2
        while k < len(tokens) and tokens[k] == "(":
            connections.append((unescape(tokens[k + 1]), unescape(tokens[k + 2])))
            k += 4
        design["nets"][name] = connections
        for k, token in enumerate(tokens):
            if token in ("ROUTED", "FIXED", "COVER", "NEW") and k + 1 < len(tokens):
                design["wire_layers"][tokens[k + 1]] += 1
                design["routed"] = True

    for tokens in sections.get("SPECIALNETS", []):
        for k, token in enumerate(tokens):
            if token in ("ROUTED", "FIXED", "COVER", "NEW") and k + 1 < len(tokens):
                design["supply_layers"].add(tokens[k + 1])
    for pin in design["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            design["supply_layers"].update(pin["layers"])

    for tokens in sections.get("BLOCKAGES", []):
        if len(tokens) < 2 or tokens[1] != "PLACEMENT":
            continue
        numbers = [int(token) / scale for token in tokens if re.fullmatch(r"-?\d+", token)]
        if len(numbers) >= 4:
            x0, y0, x1, y1 = numbers[-4:]
            design["blockages"].append({
                "soft": "SOFT" in tokens or "PARTIAL" in tokens,
                "box": (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)),
            })
    return design


# The last file that sets a name wins, as when the flow sources them in turn.
def read_setting(paths, name):
    value = None
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for match in re.finditer(rf"^\s*set\s+{name}\s+(\S+)", text, re.M):
            value = match.group(1)
    if value is None:
        raise Unreadable(f"{', '.join(paths)}: no setting {name}")
    return value


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def cell_box(component, macros):
    master = macros.get(component["master"])
    if master is None or component["location"] is None:
        return None
    x, y, orient = component["location"]
    width, height = master["width"], master["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def inside(inner, outer):
    return (inner[0] >= outer[0] - 1e-3 and inner[1] >= outer[1] - 1e-3
            and inner[2] <= outer[2] + 1e-3 and inner[3] <= outer[3] + 1e-3)


def pin_side(pin, die):
    if not pin["points"]:
        return None
    x, y = pin["points"][0]
    distances = {
        "west": abs(x - die[0]),
        "east": abs(die[2] - x),
        "south": abs(y - die[1]),
        "north": abs(die[3] - y),
    }
    side = min(distances, key=distances.get)
    return side if distances[side] < 1.0 else "inside"


def expected_side(name, rules):
    for pattern, side in rules:
        if re.fullmatch(pattern, name):
            return side
    return None


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def trace_chains(design, macros, count, tile_pins):
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    net_ports = defaultdict(list)
    for name, net in port_net.items():
        net_ports[net].append(name)

    def master_of(inst):
        component = design["components"].get(inst)
        return component["master"] if component else ""

    def is_output(inst, pin):
        master = master_of(inst)
        if master == TILE_MASTER:
            return pin.startswith("scan_out") or tile_pins.get(pin, {}).get("direction") == "OUTPUT"
        info = macros.get(master, {}).get("pins", {}).get(pin)
        return info is not None and info["direction"] == "OUTPUT"

    def next_stages(net):
        # Scan inputs and ports reached from a net, through repeaters
        stages, ports, seen, queue = [], [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            ports += [port for port in net_ports.get(current, []) if port.startswith("scan_out")]
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN" or is_output(inst, pin):
                    continue
                master = master_of(inst)
                if master == TILE_MASTER and pin.startswith("scan_in"):
                    stages.append((inst, pin))
                elif SCAN_FLOPS.match(master) and pin == "SI":
                    stages.append((inst, pin))
                elif REPEATERS.match(master) and pin == "A":
                    output = pin_net.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return stages, ports

    chains = {}
    for index in range(count):
        port = f"scan_in[{index}]"
        net = port_net.get(port)
        flops, tiles, visited, end, fault = 0, [], set(), None, None
        while net is not None:
            stages, ports = next_stages(net)
            if ports:
                end = ports[0]
                break
            if len(stages) != 1:
                fault = "broken" if not stages else f"forks into {len(stages)} scan inputs"
                break
            inst, pin = stages[0]
            if (inst, pin) in visited:
                fault = "loops"
                break
            visited.add((inst, pin))
            if master_of(inst) == TILE_MASTER:
                tiles.append(inst)
                net = pin_net.get((inst, pin.replace("scan_in", "scan_out")))
            else:
                flops += 1
                net = pin_net.get((inst, "QN")) or pin_net.get((inst, "Q"))
        if net is None and end is None and fault is None:
            fault = "has no net" if port not in port_net else "ends on an open output"
        chains[index] = {"end": end, "fault": fault, "flops": flops, "tiles": tiles}
    return chains


# ----------------------------------------------------------------------------
# Tile checks
# ----------------------------------------------------------------------------
def check_tile(design, settings, macros):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    judge("tile_outline_square", [] if abs(width - height) < 1e-3 else ["not square"],
          f"die {width:.3f} x {height:.3f} um")

    cell_area = 0.0
    unknown = set()
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        if not PHYSICAL_CELLS.match(component["master"]):
            cell_area += master["width"] * master["height"]
    row_height = min((macros[m]["height"] for m in macros if m.startswith("TAPCELL")), default=0.27)
    row_area = sum(length * row_height for _, _, length in design["rows"])
    if unknown:
        report("FAIL", "tile_utilization", f"no LEF size for {sorted(unknown)[:5]}")
    elif row_area <= 0:
        report("FAIL", "tile_utilization", "no rows")
    else:
        utilization = 100.0 * cell_area / row_area
        detail = (f"{utilization:.1f}% of {row_area:.0f} um2 of rows (cells and taps, no fill), "
                  f"target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f} points once routed")
        if design["routed"]:
            off = abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE
            judge("tile_utilization", [f"{utilization:.1f}% routed"] if off else [], detail)
        else:
            report("NOTE", "tile_utilization", detail + "; not routed yet, so only reported")

    faults, control = [], []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = pin_side(pin, design["die"])
        wanted = expected_side(name, TILE_SIDES)
        if wanted is None:
            faults.append(f"{name} is no known port")
        elif side != wanted:
            faults.append(f"{name} on {side}, wanted {wanted}")
        if re.fullmatch(r"ctl_\w+|\w+_mask\[\d+\]", name) and side != "west":
            control.append(f"{name} on {side}")
    for pattern, side in TILE_SIDES:
        if not any(re.fullmatch(pattern, name) for name in design["pins"]):
            faults.append(f"no pin for {pattern}")
    judge("tile_pin_sides", faults, f"{len(design['pins'])} pins")
    controls = [name for name in design["pins"] if re.fullmatch(r"ctl_\w+|\w+_mask\[\d+\]", name)]
    if not controls:
        control.append("no ctl_* or *_mask pin found")
    judge("tile_control_west", control, f"{len(controls)} ctl_* and *_mask pins on the west")

    faults = []
    signal = read_setting(settings, "signal_layers")
    clock = read_setting(settings, "clock_layers")
    for value, label in ((signal, "signal_layers"), (clock, "clock_layers")):
        top = layer_number(value.split("-")[-1])
        if top is None or top > TILE_TOP_LAYER:
            faults.append(f"setting {label} {value} goes above M{TILE_TOP_LAYER}")
    for layer, count in design["wire_layers"].items():
        number = layer_number(layer)
        if number is not None and number > TILE_TOP_LAYER:
            faults.append(f"{count} wire pieces on {layer}")
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            number = layer_number(layer)
            if pin["use"] not in ("POWER", "GROUND") and number is not None and number > TILE_TOP_LAYER:
                faults.append(f"pin {name} on {layer}")
    supply_top = max((layer_number(layer) or 0 for layer in design["supply_layers"]), default=0)
    if supply_top != TILE_SUPPLY_LAYER:
        faults.append(f"supply reaches M{supply_top}, wanted M{TILE_SUPPLY_LAYER}")
    judge("tile_routing_layers", faults,
          f"signal {signal}, clock {clock}, supply up to M{supply_top}"
          + ("" if design["routed"] else ", no signal wires yet"))

    chains = trace_chains(design, macros, TILE_CHAINS, {})
    check_chains("tile_scan_chains", chains, design, TILE_CHAINS, None)


def check_chains(name, chains, design, count, tiles_of):
    faults = []
    ports = [pin for pin in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", pin)]
    if len(ports) != count:
        faults.append(f"{len(ports)} scan_in ports, wanted {count}")
    stitched = 0
    for index, chain in sorted(chains.items()):
        wanted_end = f"scan_out[{index}]"
        if chain["fault"]:
            faults.append(f"chain {index} {chain['fault']}")
        elif chain["end"] != wanted_end:
            faults.append(f"chain {index} ends at {chain['end']}")
        elif tiles_of and chain["tiles"] != tiles_of(index):
            faults.append(f"chain {index} passes {chain['tiles'] or 'no tile'}")
        elif not tiles_of and chain["flops"] == 0:
            faults.append(f"chain {index} holds no flop")
        else:
            stitched += 1
    lengths = ", ".join(f"{index}:{chain['flops']}" for index, chain in sorted(chains.items()))
    judge(name, faults, f"{stitched} of {count} chains from scan_in to scan_out (flops {lengths})")


# ----------------------------------------------------------------------------
# Top checks
# ----------------------------------------------------------------------------
def check_top(design, settings, macros, tile, limits):
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    tile_width, tile_height = tile["width"], tile["height"]
    tiles = {name: component for name, component in design["components"].items()
             if component["master"] == TILE_MASTER}

    faults = []
    grid = {}
    for name, component in sorted(tiles.items()):
        match = re.fullmatch(r"u_tile_(\d+)_(\d+)", name)
        if not match or int(match.group(1)) >= GRID_ROWS or int(match.group(2)) >= GRID_COLS:
            faults.append(f"{name} has no place in the grid")
        elif component["location"] is None:
            faults.append(f"{name} is not placed")
        else:
            grid[(int(match.group(1)), int(match.group(2)))] = component["location"]
    if len(grid) != GRID_ROWS * GRID_COLS:
        faults.append(f"{len(grid)} tiles, wanted {GRID_ROWS * GRID_COLS}")
    columns, rows = {}, {}
    for (r, c), (x, y, _) in grid.items():
        columns.setdefault(c, set()).add(round(x, 3))
        rows.setdefault(r, set()).add(round(y, 3))
    for c, values in columns.items():
        if len(values) > 1:
            faults.append(f"column {c} is not aligned ({sorted(values)})")
    for r, values in rows.items():
        if len(values) > 1:
            faults.append(f"row {r} is not aligned ({sorted(values)})")
    column_x = [min(columns[c]) for c in range(GRID_COLS) if c in columns]
    row_y = [min(rows[r]) for r in range(GRID_ROWS) if r in rows]
    if column_x != sorted(column_x):
        faults.append("columns do not run from west to east")
    if row_y != sorted(row_y, reverse=True):
        faults.append("rows do not run from north to south")
    judge("top_tile_grid", faults, f"{len(grid)} tiles of {tile_width:.3f} x {tile_height:.3f} um")

    turned = [f"{name} {component['location'][2]}" for name, component in sorted(tiles.items())
              if component["location"] and component["location"][2] != "N"]
    judge("top_tile_orientation", turned, "every tile R0")

    # Strip: the soft blockage over the channels ends at its south edge
    soft = [blockage["box"] for blockage in design["blockages"] if blockage["soft"]]
    hard = [blockage["box"] for blockage in design["blockages"] if not blockage["soft"]]
    tile_top = max((y + tile_height for _, y, _ in grid.values()), default=die[3])
    channel_tops = [box[3] for box in soft if box[3] >= tile_top - 1e-3]
    strip_bottom = min(channel_tops) if channel_tops else None

    faults = []
    channels = {}
    if len(column_x) == GRID_COLS and len(row_y) == GRID_ROWS:
        channels["west"] = column_x[0] - die[0]
        channels["east"] = die[2] - column_x[-1] - tile_width
        channels["south"] = row_y[-1] - die[1]
        for c in range(GRID_COLS - 1):
            channels[f"columns {c}-{c + 1}"] = column_x[c + 1] - column_x[c] - tile_width
        for r in range(GRID_ROWS - 1):
            channels[f"rows {r}-{r + 1}"] = row_y[r] - row_y[r + 1] - tile_height
        if strip_bottom is not None:
            channels["under the strip"] = strip_bottom - tile_top
        else:
            faults.append("no soft blockage marks the strip's south edge")
    for label, value in channels.items():
        if value > CHANNEL_LIMIT_UM + 1e-3 or value <= 0:
            faults.append(f"{label} {value:.3f} um")
    widths = ", ".join(f"{label} {value:.3f}" for label, value in channels.items())
    judge("top_channels", faults, f"limit {CHANNEL_LIMIT_UM:.0f} um: {widths}")

    faults = []
    if strip_bottom is None:
        faults.append("strip not found")
    else:
        above = [f"u_tile_{r}_{c}" for (r, c), (_, y, _) in sorted(grid.items())
                 if y + tile_height > strip_bottom + 1e-3]
        if above:
            faults.append(f"tiles reach into the strip: {above}")
        strip_height = die[3] - strip_bottom
        if strip_height <= 0:
            faults.append("strip has no height")
    judge("top_north_strip", faults,
          f"strip {die[3] - strip_bottom:.3f} um tall along the north edge" if strip_bottom else "strip not found")

    # Strip height: whole rows, as set, and high enough for the north bumps
    faults = []
    site = read_setting(settings, "site")
    if site not in SITES:
        raise Unreadable(f"no LEF site {site}")
    row_height = SITES[site][1]
    wanted = float(read_setting(settings, "strip_height"))
    wanted_rows = round(wanted / row_height)
    detail = f"setting {wanted:.3f} um"
    if strip_bottom is None:
        faults.append("strip not found")
    else:
        height = die[3] - strip_bottom
        rows = height / row_height
        detail = (f"strip {height:.3f} um ({rows:.2f} rows of {row_height:.3f} um), setting {wanted:.3f} um, "
                  f"die {die_height:.3f} um; at least {limits.min_strip_height:.3f} um and a die of "
                  f"{limits.min_die_height:.3f} um")
        if abs(rows - round(rows)) > 1e-3:
            faults.append(f"strip of {rows:.2f} rows")
        elif round(rows) != wanted_rows:
            faults.append(f"strip of {round(rows)} rows, setting gives {wanted_rows}")
        if height < limits.min_strip_height - 1e-3:
            faults.append(f"strip {height:.3f} um under {limits.min_strip_height:.3f} um")
    if die_height < limits.min_die_height - 1e-3:
        faults.append(f"die {die_height:.3f} um under {limits.min_die_height:.3f} um high")
    judge("top_strip_height", faults, detail)

    # Keep-outs: hard over every tile, soft over every channel, and only
    # repeaters in the channels
    faults = []
    tile_boxes = {}
    for (r, c), (x, y, _) in grid.items():
        box = (x, y, x + tile_width, y + tile_height)
        tile_boxes[(r, c)] = box
        if not any(inside(box, blockage) for blockage in hard):
            faults.append(f"no hard blockage over u_tile_{r}_{c}")
    if strip_bottom is not None:
        channel_area = (die[0], die[1], die[2], strip_bottom)
        if not any(inside(channel_area, box) for box in soft):
            faults.append("the channels lack a soft blockage")
    in_tiles, in_channels, repeaters = [], [], 0
    for name, component in design["components"].items():
        if component["master"] == TILE_MASTER:
            continue
        box = cell_box(component, macros)
        if box is None:
            if component["location"] is not None:
                faults.append(f"no LEF size for {component['master']}")
            continue
        if any(overlap(box, tile_box) for tile_box in tile_boxes.values()):
            in_tiles.append(name)
        elif strip_bottom is not None and box[1] < strip_bottom - 1e-3:
            if CHANNEL_CELLS.match(component["master"]):
                repeaters += 1
            else:
                in_channels.append(f"{name} ({component['master']})")
    if in_tiles:
        faults.append(f"{len(in_tiles)} cells over tiles, first {in_tiles[:3]}")
    if in_channels:
        faults.append(f"{len(in_channels)} logic cells in the channels, first {in_channels[:3]}")
    judge("top_keepouts", faults, f"{repeaters} repeaters and physical cells in the channels")

    # Pin sides
    faults = []
    middle_low = die[0] + (1 - MIDDLE_SHARE) / 2 * die_width
    middle_high = die[2] - (1 - MIDDLE_SHARE) / 2 * die_width
    north_end = die[3] - NORTH_END_SHARE * die_height
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = pin_side(pin, die)
        wanted = expected_side(name, TOP_SIDES)
        if wanted is None:
            faults.append(f"{name} is no known port")
            continue
        if side != wanted:
            faults.append(f"{name} on {side}, wanted {wanted}")
            continue
        x, y = pin["points"][0]
        if re.match(r"op_|opnd_", name) and not middle_low <= x <= middle_high:
            faults.append(f"{name} at x {x:.1f}, outside the middle")
        if wanted == "west" and y < north_end:
            faults.append(f"{name} at y {y:.1f}, south of the north end")
    for pattern, side in TOP_SIDES:
        if not any(re.fullmatch(pattern, name) for name in design["pins"]):
            faults.append(f"no pin for {pattern}")
    judge("top_pin_sides", faults, f"{len(design['pins'])} pins")

    # Routing layers
    faults = []
    signal = read_setting(settings, "signal_layers")
    clock = read_setting(settings, "clock_layers")
    for value, label in ((signal, "signal_layers"), (clock, "clock_layers")):
        top = layer_number(value.split("-")[-1])
        if top != TOP_TOP_LAYER:
            faults.append(f"setting {label} {value} does not end at M{TOP_TOP_LAYER}")
    for layer, count in design["wire_layers"].items():
        number = layer_number(layer)
        if number is not None and number > TOP_TOP_LAYER:
            faults.append(f"{count} wire pieces on {layer}")
    supply = sorted(layer_number(layer) or 0 for layer in design["supply_layers"])
    for number in TOP_SUPPLY_LAYERS:
        if number not in supply:
            faults.append(f"no supply on M{number}")
    judge("top_routing_layers", faults,
          f"signal {signal}, clock {clock}, supply on {', '.join(f'M{n}' for n in supply if n)}")

    # Chains 4c..4c+3 and 16+c run down tile column c
    def tiles_of(index):
        if index < 4 * GRID_COLS:
            column = index // 4
        elif index < 5 * GRID_COLS:
            column = index - 4 * GRID_COLS
        else:
            return []
        return [f"u_tile_{r}_{column}" for r in range(GRID_ROWS)]

    chains = trace_chains(design, macros, TOP_CHAINS, tile.get("pins", {}))
    faults_before = len(failures)
    check_chains("top_scan_chains", chains, design, TOP_CHAINS, tiles_of)
    if len(failures) == faults_before:
        own = [chains[index]["flops"] for index in range(5 * GRID_COLS, TOP_CHAINS)]
        if not all(own):
            report("FAIL", "top_scan_chains", "a chain of the top's own flops is empty")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of both levels")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-settings", action="append", required=True,
                        help="tile settings, in the order that the flow sources them")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-settings", action="append", required=True,
                        help="top settings, in the order that the flow sources them")
    parser.add_argument("--min-strip-height", type=float, default=MIN_STRIP_HEIGHT_UM)
    parser.add_argument("--min-die-height", type=float, default=MIN_DIE_HEIGHT_UM)
    parser.add_argument("--tile-lef", help="tile abstract; the tile DEF's outline otherwise")
    arguments = parser.parse_args()

    try:
        macros = {}
        for path in arguments.lef:
            read_lef(path, macros)
        tile_def = read_def(arguments.tile_def)
        top_def = read_def(arguments.top_def)
        if arguments.tile_lef:
            tile_macros = {}
            read_lef(arguments.tile_lef, tile_macros)
            if TILE_MASTER not in tile_macros:
                raise Unreadable(f"{arguments.tile_lef}: no macro {TILE_MASTER}")
            tile = tile_macros[TILE_MASTER]
        else:
            x0, y0, x1, y1 = tile_def["die"]
            tile = {"width": x1 - x0, "height": y1 - y0, "pins": {}}
        print(f"Tile: {arguments.tile_def}")
        check_tile(tile_def, arguments.tile_settings, macros)
        print(f"Top: {arguments.top_def}")
        check_top(top_def, arguments.top_settings, macros, tile, arguments)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2

    if failures:
        print(f"Floorplan check: FAIL ({len(failures)} checks)")
        return 1
    print("Floorplan check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
