#!/usr/bin/env python3
# ============================================================================
# unit_picture.py
# Placement pictures with cells coloured by unit
# ============================================================================

# Run by a Python that has the klayout module:
# unit_picture.py --view tile|strip --def FILE --lef FILES... --png FILE

import argparse
import colorsys
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay


class PictureError(Exception):
    pass


# ----------------------------------------------------------------------------
# Classes by instance name
# ----------------------------------------------------------------------------

# Buffers added by placement, repair and the clock tree are told by their leaf
# name, because repair puts some of them inside a unit's hierarchy
# (u_distribution/load_slew*). Every other cell belongs to the unit named by
# the first level of its hierarchical name.
BUFFER_CLASSES = [
    ('spare',       re.compile(r'spare_'),
     'spare cells (spare)',                         0x00e5ff),
    ('clock',       re.compile(r'clkbuf_|clkload\d+$|clk_(trunk|root|half|quadrant|leaf|strip_tap)|ring_clk_tap'),
     'clock tree (clkbuf, clkload, clk trunk)',     0x000000),
    ('scan_enable', re.compile(r'scan_enable_'),
     'scan enable tree (scan_enable)',              0xffd92f),
    ('hold',        re.compile(r'hold\d+$'),
     'hold buffers (hold)',                         0xb3de69),
    ('repeater',    re.compile(r'(load_slew|max_length|rebuffer)\d+$'),
     'repeaters (load_slew, max_length, rebuffer)', 0x666666),
    ('port',        re.compile(r'(input|output)\d+$'),
     'port buffers (input, output)',                0xff00ff),
]

# Units of the tile besides the MAC cells g_row[r].g_col[c].u_cell
TILE_UNITS = [
    ('u_ckpt',  'checkpoint store', 0xff7f0e),
    ('u_ring',  'ring segment',     0xbcbd22),
]
TILE_REST = ('control', 'tile control, other names', 0xd62728)

# Units of the top, operation path first
TOP_UNITS = [
    ('u_input',         'input stage (I0)',           0x1f77b4),
    ('u_issue',         'issue stage (I1)',           0xff7f0e),
    ('u_replay_buffer', 'replay buffer',              0x2ca02c),
    ('u_distribution',  'distribution (I2)',          0xd62728),
    ('u_collector',     'error collector',            0x9467bd),
    ('u_sequencer',     'retry sequencer',            0x8c564b),
    ('u_drain',         'drain control',              0xe377c2),
    ('u_readout',       'readout',                    0x17becf),
    ('u_ring',          'ring segment',               0xbcbd22),
    ('u_reset',         'reset distribution',         0x393b79),
]
TOP_REST = ('logic', 'top logic, other names', 0x9c9ede)

FILL_MASTER = re.compile(r'(DECAP|FILLER|TAPCELL)')
FILL_COLOUR = 0xdcdcdc
TILE_COLOUR = 0xc9d3de
INK         = 0x000000
PAPER       = 0xffffff
HIGHLIGHT   = 0xe00000

CELL_NAME = re.compile(r'g_row\[(\d+)\]\.g_col\[(\d+)\]\.u_cell[./]')
UNIT_NAME = re.compile(r'(u_[A-Za-z0-9_]+)[./]')


def mac_colour(row, column, rows, columns):
    """Cyan to violet across the columns, dark to light down the rows."""
    hue = (175.0 + 90.0 * column / max(columns - 1, 1)) / 360.0
    lightness = 0.28 + 0.42 * row / max(rows - 1, 1)
    red, green, blue = colorsys.hls_to_rgb(hue, lightness, 0.75)
    return (round(red * 255) << 16) | (round(green * 255) << 8) | round(blue * 255)


def classify(name, units):
    """Class key of one instance: a buffer class, a MAC cell, a unit or None."""
    leaf = name.rsplit('/', 1)[-1]
    for key, pattern, _, _ in BUFFER_CLASSES:
        if pattern.match(leaf):
            return key
    match = CELL_NAME.match(name)
    if match:
        return ('cell', int(match.group(1)), int(match.group(2)))
    match = UNIT_NAME.match(name)
    if match and match.group(1) in units:
        return match.group(1)
    return None


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------
def read_macros(lef_files):
    """Size in microns and block flag of every macro."""
    macros = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    name = words[1]
                    macros[name] = [0.0, 0.0, False]
                elif name is None:
                    continue
                elif words[0] == 'SIZE':
                    macros[name][0] = float(words[1])
                    macros[name][1] = float(words[3])
                elif words[0] == 'CLASS':
                    macros[name][2] = words[1] == 'BLOCK'
                elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                    name = None
    if not macros:
        raise PictureError('no macros in ' + ' '.join(lef_files))
    return macros


def statements(lines):
    """DEF statements of one section, each as a list of words."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ';':
                yield words
                words = []
            else:
                words.append(word)


def read_def(path):
    """Die, regions, placed components and signal pins of a DEF."""
    design = {'name': None, 'units': None, 'die': None, 'regions': {}, 'components': [], 'pins': []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'DESIGN':
                design['name'] = words[1]
            elif words[0] == 'UNITS':
                design['units'] = int(words[3])
            elif words[0] == 'DIEAREA':
                numbers = [int(word) for word in words if word.lstrip('-').isdigit()]
                design['die'] = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == 'REGIONS':
                read_regions(section(handle, 'REGIONS'), design['regions'])
            elif words[0] == 'COMPONENTS':
                read_components(section(handle, 'COMPONENTS'), design['components'])
            elif words[0] == 'PINS':
                read_pins(section(handle, 'PINS'), design['pins'])
                break
    if design['units'] is None or design['die'] is None:
        raise PictureError(f'{path}: no UNITS or DIEAREA')
    if not design['components']:
        raise PictureError(f'{path}: no placed components')
    return design


def section(handle, name):
    for line in handle:
        if line.startswith('END ' + name):
            return
        yield line


def read_regions(lines, regions):
    for words in statements(lines):
        numbers = [int(word) for word in words if word.lstrip('-').isdigit()]
        boxes = [db.Box(*numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
        regions[words[1]] = boxes


def read_components(lines, components):
    unplaced = 0
    for words in statements(lines):
        status = next((index for index, word in enumerate(words)
                       if word in ('PLACED', 'FIXED', 'COVER')), None)
        if status is None:
            unplaced += 1
            continue
        x = int(words[status + 2])
        y = int(words[status + 3])
        orient = words[status + 5]
        components.append((words[1].replace('\\', ''), words[2], x, y, orient))
    if unplaced:
        raise PictureError(f'{unplaced} components without a placement')


def read_pins(lines, pins):
    for words in statements(lines):
        if 'SPECIAL' in words or 'POWER' in words or 'GROUND' in words:
            continue
        status = next((index for index, word in enumerate(words)
                       if word in ('PLACED', 'FIXED', 'COVER')), None)
        if status is None:
            continue
        pins.append((words[1].replace('\\', ''), int(words[status + 2]), int(words[status + 3])))


def cell_box(macros, master, x, y, orient, units):
    if master not in macros:
        raise PictureError(f'no LEF macro for {master}')
    width, height, _ = macros[master]
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return db.Box(x, y, x + round(width * units), y + round(height * units))


# ----------------------------------------------------------------------------
# Sorting
# ----------------------------------------------------------------------------
def class_colours(units, rest):
    colours = {'fill': FILL_COLOUR, 'tile': TILE_COLOUR, rest[0]: rest[2]}
    for key, _, colour in units:
        colours[key] = colour
    for key, _, _, colour in BUFFER_CLASSES:
        colours[key] = colour
    return colours


def sort_cells(design, macros, units, rest):
    """Cell boxes by class, with fill and tap cells and the block instances apart."""
    unit_names = {key for key, *_ in units}
    boxes = {}
    fill = []
    blocks = []
    for name, master, x, y, orient in design['components']:
        box = cell_box(macros, master, x, y, orient, design['units'])
        if macros[master][2]:
            blocks.append((name, box))
        elif FILL_MASTER.match(master):
            fill.append(box)
        else:
            boxes.setdefault(classify(name, unit_names) or rest[0], []).append(box)
    return boxes, fill, blocks


def count(boxes, key):
    return len(boxes.get(key, []))


def check_classes(boxes, colours):
    unknown = set(boxes) - set(colours)
    if unknown:
        raise PictureError('classes without a colour: ' + ' '.join(sorted(map(str, unknown))))


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

# KLayout's bitmap font 3 is 13 pixels a character and 22 a line.
FONT_SIZE = 3
LINE      = 22


class Picture:
    """One KLayout view with a layer for each colour, drawn in DEF units."""

    def __init__(self, units, microns_per_pixel):
        self.view = lay.LayoutView()
        self.layout = self.view.cellview(self.view.create_layout(True)).layout()
        self.layout.dbu = 1.0 / units
        self.cell = self.layout.create_cell('PICTURE')
        self.units = units
        self.microns_per_pixel = microns_per_pixel
        self.layers = {}
        self.overlay = []
        self.view.set_config('background-color', f'#{PAPER:06x}')
        self.view.set_config('text-color', f'#{INK:06x}')
        self.view.set_config('grid-visible', 'false')
        self.view.set_config('text-font', '0')
        self.view.set_config('default-font-size', str(FONT_SIZE))
        self.view.set_config('text-lazy-rendering', 'false')

    def px(self, pixels):
        return round(pixels * self.microns_per_pixel * self.units)

    def shapes(self, colour, hollow=False, line_width=1, on_top=False):
        key = (colour, hollow, line_width, on_top)
        if key not in self.layers:
            number = len(self.layers) + 1
            self.layers[key] = self.layout.layer(number, 0)
            properties = lay.LayerPropertiesNode()
            properties.source = f'{number}/0@1'
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 1 if hollow else 0
            properties.width = line_width
            self.view.insert_layer(self.view.end_layers(), properties)
        return self.cell.shapes(self.layers[key])

    def ink(self, shape, colour=INK, hollow=False, line_width=1):
        self.overlay.append((shape, colour, hollow, line_width))

    def text(self, string, x, y, valign=db.Text.VAlignCenter, halign=db.Text.HAlignLeft):
        text = db.Text(string, db.Trans(db.Vector(round(x), round(y))))
        text.valign = valign
        text.halign = halign

        # The text takes its colour from text-color. Its layer is drawn in the
        # background colour to hide the dot that marks each text origin.
        self.ink(text, PAPER)

    def save(self, path, window, source):
        width = round(window.width() / self.px(1))
        height = round(window.height() / self.px(1))

        # Text, pins and frames go on layers made last, which are drawn on top
        for shape, colour, hollow, line_width in self.overlay:
            self.shapes(colour, hollow, line_width, True).insert(shape)
        self.view.select_cell(self.cell.cell_index(), 0)
        self.view.max_hier()
        target = db.DBox(window.left / self.units, window.bottom / self.units,
                         window.right / self.units, window.top / self.units)
        self.view.save_image_with_options(path, width, height, 0, 1, 0, target, False)
        add_comment(path, 'Generated by flow/common/unit_picture.py (make doc-placement) '
                          f'from {source}')
        return width, height


def add_comment(path, comment):
    """Put a tEXt chunk after the IHDR chunk of a PNG."""
    with open(path, 'rb') as handle:
        data = handle.read()
    header_end = 8 + 8 + struct.unpack('>I', data[8:12])[0] + 4
    body = b'Comment\0' + comment.encode('latin-1')
    chunk = struct.pack('>I', len(body)) + b'tEXt' + body + \
        struct.pack('>I', zlib.crc32(b'tEXt' + body) & 0xffffffff)
    with open(path, 'wb') as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])


def draw_cells(picture, boxes, colours, window=None, offset=(0, 0), magnification=1.0):
    """Boxes of each class, clipped to a window, scaled and moved to an offset."""
    origin = (window.left, window.bottom) if window else (0, 0)
    scale = db.ICplxTrans(magnification, 0, False, 0, 0)
    for key, class_boxes in boxes.items():
        region = db.Region()
        for box in class_boxes:
            region.insert(box)
        if window is not None:
            region &= db.Region(window)
        region.move(-origin[0], -origin[1])
        region.transform(scale)
        region.move(offset[0], offset[1])
        picture.shapes(colours[key]).insert(region)


def pin_marks(picture, pins, die, window=None, offset=(0, 0)):
    """Ticks outside the die edge at every signal pin, and pin names by edge."""
    length = picture.px(10)
    width = picture.px(2)
    origin = (window.left, window.bottom) if window else (0, 0)
    edges = {}
    for name, x, y in pins:
        edge = pin_edge(die, x, y)
        edges.setdefault(edge, set()).add(re.sub(r'\[\d+\]$', '', name))
        if edge == 'north':
            mark = db.Box(x - width // 2, die.top, x + width // 2, die.top + length)
        elif edge == 'south':
            mark = db.Box(x - width // 2, die.bottom - length, x + width // 2, die.bottom)
        elif edge == 'west':
            mark = db.Box(die.left - length, y - width // 2, die.left, y + width // 2)
        else:
            mark = db.Box(die.right, y - width // 2, die.right + length, y + width // 2)
        if window is not None:
            grown = window.enlarged(length, length)
            if not grown.overlaps(mark):
                continue
            mark = mark & grown
        picture.ink(mark.moved(offset[0] - origin[0], offset[1] - origin[1]))
    return edges


def pin_edge(die, x, y):
    distances = {'west': x - die.left, 'east': die.right - x,
                 'south': y - die.bottom, 'north': die.top - y}
    return min(distances, key=distances.get)


def pin_groups(names):
    """Pin names without bit indices, three or more of one prefix as prefix_*."""
    prefixes = {}
    for name in names:
        prefixes.setdefault(name.split('_')[0], []).append(name)
    words = []
    for prefix, members in sorted(prefixes.items()):
        if len(members) >= 3:
            words.append(prefix + '_*')
        else:
            words.extend(sorted(members))
    return ' '.join(words)


class Legend:
    """Rows of swatch, label and count, from a top left corner down."""

    def __init__(self, picture, x, top, width):
        self.picture = picture
        self.x = x
        self.y = top - picture.px(LINE) // 2
        self.width = width

    def line(self, label, number=None, colour=None, indent=0):
        picture = self.picture
        x = self.x + picture.px(indent)
        if colour is not None:
            half = picture.px(7)
            picture.shapes(colour).insert(db.Box(x, self.y - half, x + 2 * half, self.y + half))
            x += picture.px(22)
        picture.text(label, x, self.y)
        if number is not None:
            picture.text(f'{number:,}', self.x + picture.px(self.width), self.y,
                         halign=db.Text.HAlignRight)
        self.y -= picture.px(LINE)

    def skip(self, lines=0.5):
        self.y -= round(lines * self.picture.px(LINE))

    def units(self, boxes, colours, units, rest):
        for key, label, _ in units:
            self.line(f'{key}  {label}', count(boxes, key), colours[key])
        self.line(rest[1], count(boxes, rest[0]), colours[rest[0]])

    def buffers(self, boxes, colours, fill, every):
        for key, _, label, _ in BUFFER_CLASSES:
            if every or count(boxes, key):
                self.line(label, count(boxes, key), colours[key])
        self.line('fill, tap and decap cells', len(fill), colours['fill'])

    def pins(self, edges):
        self.line('Signal pins by edge')
        for edge in ('north', 'west', 'east', 'south'):
            if edge in edges:
                self.line(f'{edge}: {pin_groups(edges[edge])}', indent=22)


# ----------------------------------------------------------------------------
# Tile picture
# ----------------------------------------------------------------------------
def tile_picture(design, macros, png, source):
    picture = Picture(design['units'], 0.1)
    px = picture.px
    die = design['die']
    boxes, fill, _ = sort_cells(design, macros, TILE_UNITS, TILE_REST)
    colours = class_colours(TILE_UNITS, TILE_REST)
    cells = [key for key in boxes if isinstance(key, tuple)]
    if not cells:
        raise PictureError('no MAC cells')
    rows = 1 + max(row for _, row, _ in cells)
    columns = 1 + max(column for _, _, column in cells)
    for row in range(rows):
        for column in range(columns):
            colours[('cell', row, column)] = mac_colour(row, column, rows, columns)
    check_classes(boxes, colours)

    draw_cells(picture, {'fill': fill}, colours)
    draw_cells(picture, boxes, colours)
    picture.ink(die, hollow=True, line_width=2)
    edges = pin_marks(picture, design['pins'], die)

    # Legend
    legend = Legend(picture, die.right + px(60), die.top, 680)
    total = sum(len(class_boxes) for class_boxes in boxes.values())
    legend.line(f'{design["name"]}, {total:,} placed cells by unit')
    legend.skip()

    legend.line('MAC cells g_row[r].g_col[c].u_cell', sum(count(boxes, key) for key in cells))
    grid_left = legend.x + px(60)
    pitch = px(40)
    half = px(8)
    for column in range(columns):
        picture.text(f'c{column}', grid_left + column * pitch, legend.y)
    legend.skip(1)
    for row in range(rows):
        picture.text(f'r{row}', legend.x + px(22), legend.y)
        for column in range(columns):
            x = grid_left + column * pitch
            picture.shapes(colours[('cell', row, column)]).insert(
                db.Box(x, legend.y - half, x + 3 * half, legend.y + half))
        legend.skip(1)
    legend.skip()
    legend.units(boxes, colours, TILE_UNITS, TILE_REST)
    legend.buffers(boxes, colours, fill, False)
    legend.skip()
    legend.pins(edges)

    margin = px(24)
    window = db.Box(die.left - margin, min(die.bottom, legend.y) - margin,
                    legend.x + px(legend.width) + margin, die.top + margin)
    return picture.save(png, window, source)


# ----------------------------------------------------------------------------
# Strip picture
# ----------------------------------------------------------------------------
def strip_picture(design, macros, png, source):
    picture = Picture(design['units'], 0.12)
    px = picture.px
    die = design['die']
    if 'strip' not in design['regions']:
        raise PictureError('no region named strip')
    # A port stage's region beside the strip's fence belongs to the strip.
    strip = db.Box()
    stage = design['regions'].get('west_stage', [])
    for box in design['regions']['strip'] + stage:
        strip += box
    boxes, fill, blocks = sort_cells(design, macros, TOP_UNITS, TOP_REST)
    if not blocks:
        raise PictureError('no tile instances')
    colours = class_colours(TOP_UNITS, TOP_REST)
    check_classes(boxes, colours)
    tiles = {'tile': [box for _, box in blocks]}

    # The strip in two halves, west above east, each with the channel and the
    # top of the first tile row below it
    halves = 2
    span = -(-strip.width() // halves)
    below = 14 * design['units']
    panel_height = strip.height() + below
    panel_pitch = panel_height + px(70)
    for half in range(halves):
        window = db.Box(strip.left + half * span, strip.bottom - below,
                        min(strip.left + (half + 1) * span, strip.right), strip.top)
        offset = (0, -half * panel_pitch)
        side = 'West' if half == 0 else 'East'
        picture.text(f'{side} half of the strip, x = {window.left / design["units"]:.1f} to '
                     f'{window.right / design["units"]:.1f} um',
                     0, offset[1] + panel_height + px(14), db.Text.VAlignBottom)
        draw_cells(picture, tiles, colours, window, offset)
        draw_cells(picture, {'fill': fill}, colours, window, offset)
        draw_cells(picture, boxes, colours, window, offset)
        frame = strip & window
        picture.ink(frame.moved(offset[0] - window.left, offset[1] - window.bottom),
                    hollow=True, line_width=2)
        for box in stage:
            if box.overlaps(window):
                picture.ink((box & window).moved(offset[0] - window.left, offset[1] - window.bottom),
                            HIGHLIGHT, hollow=True, line_width=3)
        edges = pin_marks(picture, design['pins'], die, window, offset)
        for name, box in blocks:
            if box.overlaps(window):
                centre = (box & window).center()
                picture.text(name, centre.x - window.left + offset[0],
                             centre.y - window.bottom + offset[1], halign=db.Text.HAlignCenter)

    # Legend in two columns under the strip
    top = -(halves - 1) * panel_pitch - px(40)
    units = Legend(picture, 0, top, 520)
    total = sum(len(class_boxes) for class_boxes in boxes.values())
    units.line(f'{design["name"]}, {total:,} placed cells by unit')
    units.skip()
    units.units(boxes, colours, TOP_UNITS, TOP_REST)

    buffers = Legend(picture, px(560), top, 680)
    buffers.skip(1.5)
    buffers.buffers(boxes, colours, fill, True)
    buffers.line('tiles u_tile_r_c', len(blocks), colours['tile'])
    buffers.skip()
    buffers.pins(edges)

    # Whole die with the strip framed
    inset = Legend(picture, px(1280), top, 230)
    inset.line('Die, strip in red')
    if stage:
        units.line('west port stage region framed in red')
    magnification = px(inset.width) / die.width()
    offset = (inset.x, inset.y - round(die.height() * magnification))
    draw_cells(picture, tiles, colours, die, offset, magnification)
    draw_cells(picture, boxes, colours, die, offset, magnification)
    scale = db.ICplxTrans(magnification, 0, False, offset[0] - die.left * magnification,
                          offset[1] - die.bottom * magnification)
    picture.ink(scale * die, hollow=True)
    picture.ink(scale * strip, HIGHLIGHT, hollow=True, line_width=2)

    margin = px(24)
    window = db.Box(-margin, min(units.y, buffers.y, offset[1]) - margin,
                    max(span, inset.x + px(inset.width)) + margin,
                    panel_height + px(14 + LINE) + margin)
    return picture.save(png, window, source)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--view', choices=('tile', 'strip'), required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--png', required=True)
    options = parser.parse_args()

    try:
        macros = read_macros(options.lef)
        design = read_def(options.def_file)
        draw = tile_picture if options.view == 'tile' else strip_picture
        width, height = draw(design, macros, options.png, options.def_file)
    except (OSError, PictureError) as error:
        print(f'unit_picture: {error}', file=sys.stderr)
        sys.exit(1)
    print(f'unit_picture: {options.png}, {width} x {height} pixels')


if __name__ == '__main__':
    main()
