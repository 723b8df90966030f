#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [  # key, legend, fill
    ("dispatch", "Dispatch (u_dispatch)", 0x2f6fc0),
    ("receive", "Receive (u_receive)", 0xe07b1a),
    ("combine", "Combine (u_combine)", 0x2e9e4a),
    ("configuration", "Configuration and control", 0xa04bb8),
    ("clock", "Clock tree", 0x505050),
    ("unassigned", "Not traced to a unit", 0xbdbdbd),
]
UNIT_PREFIXES = {"u_dispatch": "dispatch", "u_receive": "receive", "u_combine": "combine"}
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP")
INK = 0x202020
MACRO_FILL = 0xf7f7f7

# Heat scale, one colour for each tenth of 0 to 100 %
SCALE = [0x3e378f, 0x4668e0, 0x3e9bfe, 0x1ec8d9, 0x3bee9f,
         0x8efb54, 0xd3e935, 0xfbb938, 0xf2661a, 0xb51e05]


def fail(message):
    sys.exit("pictures: " + message)


# LEF
def read_masters(paths):
    masters = {}
    for path in paths:
        name, size, kind = None, None, "cell"
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, size, kind = words[1], None, "cell"
                elif name and words[0] == "CLASS":
                    if words[1] == "BLOCK":
                        kind = "macro"
                    elif any(word in PHYSICAL_CLASSES for word in words[2:]):
                        kind = "physical"
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:] == [name]:
                    if size is None:
                        fail("no SIZE for %s in %s" % (name, path))
                    masters[name] = size + (kind,)
                    name = None
    if not masters:
        fail("no cells in " + " ".join(paths))
    return masters


# DEF
class Design:
    def __init__(self):
        self.die = None
        self.core = None
        self.cells = {}  # name: master, box, kind
        self.pins = []  # name, box
        self.nets = {}  # name: [(instance, pin)]


PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def(path, masters, connections):
    design = Design()
    scale = None
    section = None
    statement = []
    rows = []
    clock_nets = set()
    net = None
    net_open = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    scale = float(words[3])
                elif head == "DIEAREA":
                    corners = [(int(x) / scale, int(y) / scale) for x, y in POINT.findall(line)]
                    design.die = corners[0] + corners[1]
                elif head == "ROW":
                    x, y = int(words[3]) / scale, int(words[4]) / scale
                    rows.append((x, y, x + int(words[7]) * int(words[11]) / scale))
                elif head in ("COMPONENTS", "PINS") or (head == "NETS" and connections):
                    section = head
                continue
            if head == "END" and words[1:] == [section]:
                section = None
                continue

            # Only the connections at the head of a net are read, not its wires.
            if section == "NETS":
                if head == "-":
                    net, net_open = words[1], True
                    design.nets[net] = []
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if net_open:
                    ends = [index for index in (line.find("+"), line.find(";")) if index >= 0]
                    design.nets[net].extend(PAIR.findall(line[:min(ends)] if ends else line))
                    net_open = not ends
                if "USE CLOCK" in line:
                    clock_nets.add(net)
                continue

            statement.append(line)
            if ";" not in line:
                continue
            whole = " ".join(statement)
            statement = []
            name = whole.split()[1]
            if section == "COMPONENTS":
                master = whole.split()[2]
                place = PLACEMENT.search(whole)
                if not place:
                    fail("component %s is not placed" % name)
                if master not in masters:
                    fail("no LEF for " + master)
                width, height, kind = masters[master]
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
                design.cells[name] = (master, (x, y, x + width, y + height), kind)
            elif section == "PINS" and not re.search(r"\+\s+USE\s+(POWER|GROUND)", whole):
                place = PLACEMENT.search(whole)
                shape = re.search(r"\+\s+LAYER\s+\S+\s+" + POINT.pattern + r"\s*" + POINT.pattern, whole)
                if not place or not shape:
                    fail("pin %s has no placed shape" % name)
                x, y = int(place.group(1)), int(place.group(2))
                x0, y0, x1, y1 = (int(value) for value in shape.groups())
                design.pins.append((name, ((x + x0) / scale, (y + y0) / scale,
                                           (x + x1) / scale, (y + y1) / scale)))

    if scale is None or design.die is None or not rows:
        fail(path + " has no UNITS, DIEAREA or ROW")
    if not design.cells or not design.pins or (connections and not design.nets):
        fail(path + " has no components, pins or nets")
    heights = sorted({y for x, y, end in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    design.core = (min(x for x, y, end in rows), heights[0],
                   max(end for x, y, end in rows), heights[-1] + row_height)
    for name in clock_nets:
        del design.nets[name]
    return design


# UNITS
def unit_by_name(name):
    if name.startswith("clkbuf") or name.startswith("clkload") or name.endswith("_clock_buffer"):
        return "clock"
    if "." in name:
        return UNIT_PREFIXES.get(name.split(".", 1)[0], "configuration")
    return None


def assign_units(design):
    units = {}
    for name, (master, box, kind) in design.cells.items():
        unit = unit_by_name(name)
        if kind != "physical" and unit:
            units[name] = unit

    # Synthesis flattens the hierarchy, and only registers, clock gates and macros keep their names.
    # Every other cell takes the unit that most of its neighbours have, working outward from the
    # registers. Scan chain links and nets wider than a bus (resets, enables) say nothing of the unit.
    cell_nets = collections.defaultdict(list)
    net_cells = []
    for pairs in design.nets.values():
        members = [instance for instance, pin in pairs if instance in design.cells and pin != "SI"]
        if 2 <= len(members) <= 64:
            for instance in members:
                cell_nets[instance].append(len(net_cells))
            net_cells.append(members)

    open_cells = {name for name, (master, box, kind) in design.cells.items()
                  if kind == "cell" and name not in units}
    while True:
        found = {}
        for name in open_cells:
            votes = collections.Counter()
            for net in cell_nets[name]:
                members = net_cells[net]
                for other in members:
                    unit = units.get(other)
                    if unit and unit != "clock":
                        votes[unit] += 1.0 / (len(members) - 1)
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        units.update(found)
        open_cells -= found.keys()
    for name in open_cells:
        units[name] = "unassigned"
    return units


# DRAWING
class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, width))
        return index

    def text_layer(self, background=0xffffff):
        # The origin of a text is drawn as a dot in the frame colour of its layer, and the glyphs in
        # the text colour of the view, so the frame takes the colour of what lies under the text.
        return self.layer(background)

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def text(self, layer, string, x, y, size, halign=0, valign=0, vertical=False):
        rotation = db.DTrans.R90 if vertical else db.DTrans.R0
        text = db.DText(string, db.DTrans(rotation, db.DVector(x, y)))
        text.size = size
        text.halign = halign
        text.valign = valign
        self.top.shapes(layer).insert(text)

    def save(self, path, area, width):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-color", "#%06x" % INK), ("text-font", "2"),
                           ("apply-text-trans", "true"), ("text-lazy-rendering", "false")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.max_hier()
        # The first layer of the list is drawn on top, so the layers go in from the last one made.
        for index, fill, frame, line_width in reversed(self.styles):
            style = lay.LayerPropertiesNode()
            style.source_layer_index = index
            style.fill_color = fill
            style.frame_color = frame
            style.dither_pattern = 0
            style.width = line_width
            view.insert_layer(view.end_layers(), style)
        height = round(width * area.height() / area.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, area, False)


def darker(colour, factor):
    return sum(int(((colour >> shift) & 0xff) * factor) << shift for shift in (16, 8, 0))


def text_width(string, size):
    return 0.8 * size * len(string)


# PINS
def pin_side(design, box):
    x0, y0, x1, y1 = design.die
    return min((box[0] - x0, "W"), (x1 - box[2], "E"), (box[1] - y0, "S"), (y1 - box[3], "N"))[1]


def pin_groups(design):
    # Pins are grouped by the first word of their name, and a group of a few pins joins the group
    # next to it on the same edge, so that every label has room.
    words = collections.defaultdict(list)
    for name, box in design.pins:
        side = pin_side(design, box)
        along = (box[1] + box[3]) / 2 if side in "WE" else (box[0] + box[2]) / 2
        stem = name.split("[")[0]
        words[(side, stem.split("_")[0])].append((along, stem))
    groups = []
    for (side, word), pins in sorted(words.items(), key=lambda item: (item[0][0], min(item[1]))):
        stems = sorted({stem for along, stem in pins})
        label = stems[0] if len(stems) == 1 else word + "_*"
        low, high = min(pins)[0], max(pins)[0]
        if groups:
            last_side, last_labels, last_low, last_high, last_count = groups[-1]
            if last_side == side and low - last_high < 5 and min(last_count, len(pins)) < 4:
                groups[-1] = (side, last_labels + [label], last_low, high, last_count + len(pins))
                continue
        groups.append((side, [label], low, high, len(pins)))
    return groups


def draw_pins(canvas, design, length, label_size):
    x0, y0, x1, y1 = design.die
    ticks = canvas.layer(0x404040)
    labels = canvas.text_layer()
    half = 0.05
    for name, box in design.pins:
        side = pin_side(design, box)
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if side == "W":
            canvas.box(ticks, x0 - length, middle_y - half, x0, middle_y + half)
        elif side == "E":
            canvas.box(ticks, x1, middle_y - half, x1 + length, middle_y + half)
        elif side == "S":
            canvas.box(ticks, middle_x - half, y0 - length, middle_x + half, y0)
        else:
            canvas.box(ticks, middle_x - half, y1, middle_x + half, y1 + length)

    # A label that would run into another on the same edge moves out by one line.
    gap = length + 0.8
    placed = collections.defaultdict(list)
    for side, names, low, high, count in pin_groups(design):
        label = "%s (%d)" % (", ".join(names), count)
        middle = (low + high) / 2
        extent = (middle - text_width(label, label_size) / 2, middle + text_width(label, label_size) / 2)
        line = 0
        while any(extent[0] < end + label_size and begin < extent[1] + label_size
                  for begin, end, other in placed[side] if other == line):
            line += 1
        placed[side].append((extent[0], extent[1], line))
        offset = gap + line * 1.4 * label_size
        if side == "W":
            canvas.text(labels, label, x0 - offset, middle, label_size, 1, 2, True)
        elif side == "E":
            canvas.text(labels, label, x1 + offset, middle, label_size, 1, 0, True)
        elif side == "S":
            canvas.text(labels, label, middle, y0 - offset, label_size, 1, 0)
        else:
            canvas.text(labels, label, middle, y1 + offset, label_size, 1, 2)
    return {side: 1 + max(line for begin, end, line in extents) for side, extents in placed.items()}


# CELLS BY UNIT
def draw_units(arguments):
    design = read_def(arguments.defin, read_masters(arguments.lef), connections=True)
    units = assign_units(design)
    x0, y0, x1, y1 = design.die
    width = x1 - x0
    canvas = Canvas()

    # Top of the picture first
    title = canvas.text_layer()
    legend_text = canvas.text_layer()
    macro_text = canvas.text_layer(MACRO_FILL)
    macro_layers = {key: canvas.layer(MACRO_FILL, darker(fill, 0.55), 3) for key, legend, fill in UNITS}
    cell_layers = {key: canvas.layer(fill, darker(fill, 0.8)) for key, legend, fill in UNITS}
    core = canvas.layer(0xe6e6e6, 0xb0b0b0)
    die = canvas.layer(0xf4f4f4, 0x606060, 2)

    canvas.box(die, x0, y0, x1, y1)
    canvas.box(core, *design.core)
    counts = collections.Counter()
    macros = []
    for name, (master, box, kind) in design.cells.items():
        if kind == "cell":
            counts[units[name]] += 1
            canvas.box(cell_layers[units[name]], *box)
        elif kind == "macro":
            macros.append((name, box))
    if not macros:
        fail("no macros in " + arguments.defin)
    for name, box in macros:
        canvas.box(macro_layers[unit_by_name(name) or "configuration"], *box)
        parts = name.split(".")
        lines = [part + "." for part in parts[:-1]] + [parts[-1]]
        size = min(3.0, 0.8 * (box[2] - box[0]) / text_width(max(lines, key=len), 1.0))
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for row, line in enumerate(lines):
            canvas.text(macro_text, line, middle_x, middle_y + (len(lines) / 2 - row - 0.5) * 1.5 * size,
                        size, 1, 1)

    pin_length = 1.6
    label_size = 2.2
    label_lines = draw_pins(canvas, design, pin_length, label_size)
    title_y = y1 + pin_length + 2.6 + label_lines.get("N", 0) * 1.4 * label_size
    canvas.text(title, arguments.title, x0 - 5.0, title_y, 3.0, 0, 2)

    # Legend and scale bar below the block
    text_size = 2.0
    row_height = 3.8
    top = y0 - 5
    entries = [(key, legend) for key, legend, fill in UNITS if counts[key]]
    rows = (len(entries) + 1) // 2
    for position, (key, legend) in enumerate(entries):
        left = x0 + (position // rows) * width / 2
        y = top - (position % rows) * row_height
        canvas.box(cell_layers[key], left, y - 2.4, left + 3.2, y)
        canvas.text(legend_text, "%s  %s" % (legend, format(counts[key], ",")), left + 4.4, y - 1.2,
                    text_size, 0, 1)
    y = top - rows * row_height
    canvas.box(macro_layers["combine"], x0, y - 2.4, x0 + 3.2, y)
    canvas.text(legend_text, "SRAM macro, outlined in the colour of its unit", x0 + 4.4, y - 1.2,
                text_size, 0, 1)
    bar = canvas.layer(INK)
    canvas.box(bar, x1 - 20, y - 1.5, x1, y - 0.9)
    canvas.text(legend_text, "20 um", x1 - 10, y - 0.4, text_size, 1, 2)
    y -= row_height + 0.4
    notes = ["Numbers are cell counts. Cells without a register name take the unit",
             "of most of their neighbours. Supplies, signal wires, fill, decap and",
             "tap cells are not drawn. Generated by scripts/pictures.py."]
    for line in notes:
        canvas.text(legend_text, line, x0, y - 1.0, 0.9 * text_size, 0, 1)
        y -= 2.7

    area = db.DBox(x0 - 7.0, y - 1.5, x1 + 2.0, title_y + 4.5)
    canvas.save(arguments.output, area, arguments.width)
    shares = ", ".join("%s %d" % (key, counts[key]) for key, legend, fill in UNITS)
    print("pictures: %s, %d cells (%s), %d macros" % (arguments.output, sum(counts.values()), shares,
                                                      len(macros)))


# CELL DENSITY AND CONGESTION
def read_heatmap(path):
    tiles = []
    with open(path) as table:
        for row in csv.DictReader(table):
            try:
                tiles.append(tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1", "value (%)")))
            except (KeyError, TypeError, ValueError):
                fail("unreadable row in %s: %s" % (path, row))
    if not tiles:
        fail(path + " has no tiles")
    return tiles


def read_overflow(path):
    gcells = set()
    with open(path) as report:
        for line in report:
            if line.strip().startswith("bbox"):
                numbers = re.findall(r"-?\d+\.?\d*", line)
                if len(numbers) < 4:
                    fail("unreadable line in %s: %s" % (path, line.strip()))
                gcells.add(tuple(float(number) for number in numbers[:4]))
    return sorted(gcells)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def cell_density(design, macros, tile):
    x0, y0, x1, y1 = design.core
    columns, rows = int((x1 - x0) / tile) + 1, int((y1 - y0) / tile) + 1
    used = collections.Counter()
    for master, box, kind in design.cells.values():
        if kind != "cell":
            continue
        for column in range(int((box[0] - x0) / tile), min(columns, int((box[2] - x0) / tile) + 1)):
            for row in range(int((box[1] - y0) / tile), min(rows, int((box[3] - y0) / tile) + 1)):
                left, bottom = x0 + column * tile, y0 + row * tile
                used[(column, row)] += overlap(box, (left, bottom, left + tile, bottom + tile))
    tiles = []
    for column in range(columns):
        for row in range(rows):
            box = (x0 + column * tile, y0 + row * tile,
                   min(x1, x0 + (column + 1) * tile), min(y1, y0 + (row + 1) * tile))
            free = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, macro) for macro in macros)
            if free > 0.25 * tile * tile:
                tiles.append(box + (100.0 * used[(column, row)] / free,))
    return tiles


def draw_congestion(arguments):
    design = read_def(arguments.defin, read_masters(arguments.lef), connections=False)
    heatmap = read_heatmap(arguments.heatmap)
    overflow = read_overflow(arguments.overflow)
    macros = [box for master, box, kind in design.cells.values() if kind == "macro"]
    if not macros:
        fail("no macros in " + arguments.defin)
    x0, y0, x1, y1 = design.die
    width = x1 - x0
    gap = 12.0
    area_left, area_right = x0 - 3.0, x1 + gap + width + 3.0
    pixel = (area_right - area_left) / arguments.width
    text_size = 12 * pixel
    canvas = Canvas()

    # Top of the picture first
    labels = canvas.text_layer()
    marks = canvas.layer(0xffffff, 0x000000, 2)
    macro_layer = canvas.layer(0xd0d0d0, 0x606060)
    scale = [canvas.layer(colour) for colour in SCALE]
    die = canvas.layer(0xffffff, 0x606060)

    # Empty tiles and tiles under the SRAMs are left white.
    panels = [(0.0, "Cell density", cell_density(design, macros, arguments.tile)),
              (width + gap, "Global-route congestion", heatmap)]
    for shift, name, tiles in panels:
        canvas.box(die, x0 + shift, y0, x1 + shift, y1)
        for bx0, by0, bx1, by1, value in tiles:
            middle_x, middle_y = (bx0 + bx1) / 2, (by0 + by1) / 2
            if value <= 0 or any(m[0] <= middle_x <= m[2] and m[1] <= middle_y <= m[3] for m in macros):
                continue
            canvas.box(scale[min(len(scale) - 1, int(value // 10))], bx0 + shift, by0, bx1 + shift, by1)
        for box in macros:
            canvas.box(macro_layer, box[0] + shift, box[1], box[2] + shift, box[3])
        canvas.text(labels, name, x0 + shift + width / 2, y1 + 1.2 * text_size, 1.3 * text_size, 1, 2)
    mark = 5 * pixel
    shift = width + gap
    for bx0, by0, bx1, by1 in overflow:
        middle_x, middle_y = (bx0 + bx1) / 2 + shift, (by0 + by1) / 2
        canvas.box(marks, middle_x - mark, middle_y - mark, middle_x + mark, middle_y + mark)
    title_y = y1 + 4.5 * text_size
    canvas.text(labels, arguments.title, area_left + 2 * pixel, title_y, 1.45 * text_size, 0, 2)

    # Colour scale and notes below the panels
    top = y0 - 2.5 * text_size
    step = 2.6 * text_size
    for index, layer in enumerate(scale):
        left = x0 + index * step
        canvas.box(layer, left, top - 1.4 * text_size, left + step, top)
        if index % 2 == 0:
            canvas.text(labels, str(10 * index), left, top - 1.7 * text_size, text_size, 1, 0)
    canvas.text(labels, "100 %", x0 + len(scale) * step, top - 1.7 * text_size, text_size, 0, 0)
    left = x0 + len(scale) * step + 5 * text_size
    canvas.box(marks, left, top - 1.4 * text_size, left + 1.4 * text_size, top)
    canvas.text(labels, "over capacity in the flow's", left + 2.2 * text_size, top, text_size, 0, 1)
    canvas.text(labels, "global route (%d gcells)" % len(overflow), left + 2.2 * text_size,
                top - 1.4 * text_size, text_size, 0, 1)
    notes = [
        "Left: standard cell area over free core area in %g um tiles, without fill and decap."
        % arguments.tile,
        "Right: OpenROAD global route of the final placement. Each gcell shows the tracks used",
        "or blocked over all tracks of M2 to M7 in its fuller direction. Blocked tracks include",
        "the layer adjustment and the supply straps. SRAMs are grey, and empty tiles white.",
        "Generated by scripts/pictures.py.",
    ]
    y = top - 4.4 * text_size
    for line in notes:
        canvas.text(labels, line, x0, y, 0.95 * text_size, 0, 1)
        y -= 1.5 * text_size

    area = db.DBox(area_left, y - 0.5 * text_size, area_right, title_y + 2.2 * text_size)
    canvas.save(arguments.output, area, arguments.width)
    values = sorted(value for bx0, by0, bx1, by1, value in heatmap)
    print("pictures: %s, %d gcells (median %.0f %%, highest %.0f %%), %d over capacity in the flow"
          % (arguments.output, len(values), values[len(values) // 2], values[-1], len(overflow)))


# ECO
LAYER_COLOURS = {"M1": 0x909090, "M2": 0x2f6fc0, "M3": 0x2e9e4a, "M4": 0xe07b1a, "M5": 0xa04bb8,
                 "M6": 0xc0392b, "M7": 0x16a0a0}
ROUTE_POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_net_statements(path):
    statements = {}
    scale = None
    inside = False
    current = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "NETS":
                    inside = True
                continue
            if words[0] == "END" and words[1:] == ["NETS"]:
                break
            current.append(line)
            if line.rstrip().endswith(";"):
                whole = "".join(current)
                current = []
                statements[whole.split()[1]] = whole
    if scale is None or not statements:
        fail(path + " has no UNITS or NETS")
    return scale, statements


def route_segments(statement, scale):
    # Each ROUTED or NEW part is a layer, then points and vias. A '*' repeats the coordinate before it.
    segments = []
    for part in re.split(r"\+\s+ROUTED|\bNEW\b", statement)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x, y in ROUTE_POINT.findall(part):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
        segments.extend((layer, a, b) for a, b in zip(points, points[1:]))
    return segments


def draw_eco(arguments):
    masters = read_masters(arguments.lef)
    start = read_def(arguments.start, masters, connections=False)
    design = read_def(arguments.defin, masters, connections=False)
    scale, nets = read_net_statements(arguments.defin)
    start_scale, start_nets = read_net_statements(arguments.start)
    added = [name for name, (master, box, kind) in design.cells.items()
             if kind == "cell" and name not in start.cells]
    changed = sorted(name for name in nets if start_nets.get(name) != nets[name])
    if not added or not changed:
        fail("no added cell or changed net between %s and %s" % (arguments.start, arguments.defin))

    segments = [(net,) + segment for net in changed for segment in route_segments(nets[net], scale)]
    xs = [x for net, layer, a, b in segments for x in (a[0], b[0])]
    ys = [y for net, layer, a, b in segments for y in (a[1], b[1])]
    for name in added:
        box = design.cells[name][1]
        xs += [box[0], box[2]]
        ys += [box[1], box[3]]
    margin = 4.0
    x0, y0, x1, y1 = min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin
    text_size = (x1 - x0) / 40
    canvas = Canvas()

    # Top of the picture first
    labels = canvas.text_layer()
    new_layer = canvas.layer(0xd62728, 0x7a0f10, 2)
    wire_layers = {layer: canvas.layer(colour) for layer, colour in LAYER_COLOURS.items()}
    cell_layer = canvas.layer(0xececec, 0xb8b8b8)
    frame = canvas.layer(0xffffff, 0x606060)
    canvas.box(frame, x0, y0, x1, y1)
    for name, (master, box, kind) in design.cells.items():
        if kind == "cell" and name not in added and box[2] > x0 and box[0] < x1 and box[3] > y0 and box[1] < y1:
            canvas.box(cell_layer, *box)
    half = 0.06
    for net, layer, a, b in segments:
        if layer in wire_layers:
            canvas.box(wire_layers[layer], min(a[0], b[0]) - half, min(a[1], b[1]) - half,
                       max(a[0], b[0]) + half, max(a[1], b[1]) + half)
    ring, line = 1.5, 0.15
    for name in added:
        box = design.cells[name][1]
        canvas.box(new_layer, *box)
        left, bottom, right, top = box[0] - ring, box[1] - ring, box[2] + ring, box[3] + ring
        for side in ((left, bottom, right, bottom + line), (left, top - line, right, top),
                     (left, bottom, left + line, top), (right - line, bottom, right, top)):
            canvas.box(new_layer, *side)

    title_y = y1 + 2.0 * text_size
    canvas.text(labels, arguments.title, x0, title_y, text_size, 0, 2)
    y = y0 - 1.2 * text_size
    used = sorted({layer for net, layer, a, b in segments if layer in wire_layers})
    for index, layer in enumerate(used):
        left = x0 + index * 4.5 * text_size
        canvas.box(wire_layers[layer], left, y - 0.8 * text_size, left + 1.2 * text_size, y)
        canvas.text(labels, layer, left + 1.6 * text_size, y - 0.4 * text_size, 0.8 * text_size, 0, 1)
    y -= 1.8 * text_size
    notes = ["Red, ringed: the cells that the ECO added."]
    notes += ["  %s (%s)" % (name, design.cells[name][0]) for name in sorted(added)]
    notes += ["Wires: the %d nets whose routing changed, by layer." % len(changed),
              "Grey: standard cells held in place.",
              "Fill and vias are not drawn. Generated by scripts/pictures.py."]
    for line in notes:
        canvas.text(labels, line, x0, y, 0.7 * text_size, 0, 1)
        y -= 1.2 * text_size

    area = db.DBox(x0 - text_size, y - 0.5 * text_size, x1 + text_size, title_y + 1.5 * text_size)
    canvas.save(arguments.output, area, arguments.width)
    print("pictures: %s, %d cells added (%s), %d nets changed (%s)"
          % (arguments.output, len(added), ", ".join(sorted(added)), len(changed), ", ".join(changed)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("units")
    congestion = commands.add_parser("congestion")
    eco = commands.add_parser("eco")
    for command in (units, congestion, eco):
        command.add_argument("--def", dest="defin", required=True)
        command.add_argument("--lef", action="append", required=True)
        command.add_argument("--title", required=True)
        command.add_argument("--width", type=int, default=800)
        command.add_argument("--output", required=True)
    congestion.add_argument("--heatmap", required=True)
    congestion.add_argument("--overflow", required=True)
    congestion.add_argument("--tile", type=float, default=2.0)
    eco.add_argument("--start", required=True)
    arguments = parser.parse_args()
    if arguments.command == "units":
        draw_units(arguments)
    elif arguments.command == "eco":
        draw_eco(arguments)
    else:
        draw_congestion(arguments)


if __name__ == "__main__":
    main()
