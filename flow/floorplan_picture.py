# ------------------------------------------------------------------
# floorplan_picture.py
# Floorplan PNG of the routed block, cells by unit
# ------------------------------------------------------------------
# Run as: klayout -zz -r flow/floorplan_picture.py -rd design_def=DEF -rd lefs="LEF ..." -rd png=PNG
# -rd width=PIXELS

import collections
import os
import re
import sys

import pya


def fail(message):
    print(f"floorplan picture: FAIL, {message}")
    sys.exit(1)


# ==================================================================
# Inputs
# ==================================================================
names = {"design_def": None, "lefs": None, "png": None, "width": None}
for key in names:
    if key not in globals():
        fail(f"-rd {key}=... is not given")
    names[key] = globals()[key]
lefs = names["lefs"].split()
for path in [names["design_def"], *lefs]:
    if not os.path.isfile(path):
        fail(f"{path} cannot be read")
if not names["width"].isdigit() or not 400 <= int(names["width"]) <= 4000:
    fail(f"width {names['width']} is not a number of pixels from 400 to 4000")

# ==================================================================
# Units, pins and colors
# ==================================================================
# Cells are grouped by the first component of their instance path.
UNITS = [
    # first components                       legend             color
    (("u_trap_input",),                      "Link input",      0x3b6fb6),
    (("u_edge_walker",),                     "Edge walker",     0xf28e2b),
    (("g_coverage",),                        "Coverage units",  0xd62728),
    (("u_accumulator",),                     "Accumulator",     0x17a2a8),
    (("u_seg0", "u_seg1", "u_seg2"),         "Segment buffers", 0x4caf50),
    (("u_pass_sequencer",),                  "Pass sequencer",  0xe6c229),
    (("u_pass_reader",),                     "Pass reader",     0x9467bd),
    (("g_lane",),                            "Mapper lanes",    0xf781bf),
    (("u_gain",),                            "Gain store",      0x8c564b),
    (("u_axi_regs",),                        "Configuration",   0x1f3f7a),
]
CLOCKS      = ("Clock tree, reset sync", 0x404040)
UNASSIGNED  = ("Unassigned", 0xc8c8c8)
RESET_UNITS = ("u_reset_core", "u_reset_axi")

PIN_GROUPS = [
    # port pattern             label             color
    (r"trap_",                 "trapezoid link", 0x3b6fb6),
    (r"(clk|rst)_",            "clocks, resets", 0x404040),
    (r"scan_start$",           "strobe",         0xc89b00),
    (r"dft_",                  "test",           0x808080),
    (r"beam_",                 "beam output",    0xf781bf),
    (r"axi_|irq$",             "AXI4-Lite",      0x1f3f7a),
]

BACKGROUND  = 0xffffff
ROWS_COLOR  = 0xf0f0f0
DIE_COLOR   = 0x000000
MACRO_FILL  = 0xdcdcdc
MACRO_FRAME = 0x505050
PIN_EDGE    = 0x202020
STRAP_COLOR = 0xc4ccd8
TEXT_COLOR  = 0x000000

# Nets with more pins than this are resets, enables or scan controls, which say nothing of a unit.
MAX_NET_PINS = 24

# ==================================================================
# LEF
# ==================================================================
macros = {}
site_size = None
for path in lefs:
    macro = None
    pin = None
    section = None
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "SITE" and len(words) == 2:
            section = "site"
        elif section == "site" and words[0] == "SIZE":
            site_size = (float(words[1]), float(words[3]))
        elif words[0] == "END" and section == "site":
            section = None
        elif words[0] == "MACRO":
            macro = {"class": None, "size": None, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None and macro["class"] is None:
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin_name = words[1]
            pin = {"use": "SIGNAL", "rects": []}
            macro["pins"][pin_name] = pin
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append(tuple(float(word) for word in words[-5:-1]))
        elif pin is not None and words == ["END", pin_name]:
            pin = None
        elif words[0] in ("OBS", "END") and len(words) <= 2 and pin is None:
            macro = None if len(words) == 2 else macro
if site_size is None:
    fail("no LEF gives the size of a site")

# ==================================================================
# DEF
# ==================================================================
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
DEF_ORIENT = {"N": pya.DTrans.R0, "W": pya.DTrans.R90, "S": pya.DTrans.R180, "E": pya.DTrans.R270,
              "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FE": pya.DTrans.M135, "FW": pya.DTrans.M45}
ORIENT_NAME = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
               "FN": "MY", "FS": "MX", "FE": "MYR90", "FW": "MXR90"}

component_head = re.compile(r"-\s+(\S+)\s+(\S+)(\s|$)")
placed_at = re.compile(r"\+\s+(PLACED|FIXED)\s+" + POINT + r"\s+(\w+)")
row_line = re.compile(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;$")
die_line = re.compile(r"DIEAREA\s+" + POINT + r"\s+" + POINT + r"\s*;$")
units_line = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;$")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
wiring = ("+ ROUTED", "+ FIXED", "+ COVER", "NEW")
stripe = re.compile(r"(?:\+\s+\w+|NEW)\s+(\w+)\s+(\d+)\s+(?:\+\s+SHAPE\s+(\w+)\s+)?" + POINT
                    + r"\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
special_via = re.compile(r"(?:\+\s+\w+|NEW)\s+\w+\s+\d+\s+(?:\+\s+SHAPE\s+\w+\s+)?" + POINT + r"\s+\S+\s*;?$")

dbu = None
die = None
rows = []
components = {}
pins = {}
straps = []
nets = []

section = None
record = None
for number, raw in enumerate(open(names["design_def"]), 1):
    line = raw.strip()
    if not line:
        continue
    head = line.split(None, 1)[0]

    if section is None:
        if head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            section = head
            record = None
        elif head in ("VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                      "PROPERTYDEFINITIONS", "STYLES", "SCANCHAINS"):
            section = "skip " + head
        elif head == "UNITS":
            match = units_line.match(line)
            if not match:
                fail(f"line {number} of the DEF is not understood: {line[:80]}")
            dbu = int(match.group(1))
        elif head == "DIEAREA":
            match = die_line.match(line)
            if not match:
                fail(f"only a rectangular die is drawn, line {number}: {line[:80]}")
            die = [int(value) for value in match.groups()]
        elif head == "ROW":
            match = row_line.match(line)
            if dbu is None:
                fail(f"line {number} of the DEF places a row before UNITS")
            if not match:
                fail(f"line {number} of the DEF is not understood: {line[:80]}")
            x, y, across, up, step_x, step_y = (int(value) for value in match.groups())
            rows.append((x, y, x + (across - 1) * step_x + round(site_size[0] * dbu),
                         y + (up - 1) * step_y + round(site_size[1] * dbu)))
        continue

    if section.startswith("skip "):
        if line == "END " + section[5:]:
            section = None
        continue

    if line == "END " + section:
        if section == "COMPONENTS" and record is not None:
            fail(f"the last component of the DEF has no end: {record[:80]}")
        section = None
        continue

    if section == "COMPONENTS":
        if head == "-":
            record = line
        elif record is not None:
            record += " " + line
        else:
            fail(f"line {number} of the DEF is not understood in COMPONENTS: {line[:80]}")
        if record.endswith(";"):
            match = component_head.match(record)
            where = placed_at.findall(record)
            if not match or len(where) != 1:
                fail(f"component ending on line {number} of the DEF is not placed once: {record[:80]}")
            _, x, y, orient = where[0]
            components[match.group(1)] = (match.group(2), int(x), int(y), orient)
            record = None

    elif section == "PINS":
        if head == "-":
            words = line.split()
            record = {"name": words[1], "use": "SIGNAL", "rects": [], "at": None}
            pins[words[1]] = record
            if "USE" in words:
                record["use"] = words[words.index("USE") + 1]
        elif head == "+" and "LAYER" in line:
            corners = re.findall(POINT, line)
            if len(corners) != 2:
                fail(f"line {number} of the DEF is not a pin shape: {line[:80]}")
            record["rects"].append([int(value) for corner in corners for value in corner])
        elif head == "+" and ("PLACED" in line or "FIXED" in line):
            corners = re.findall(POINT, line)
            if len(corners) != 1:
                fail(f"line {number} of the DEF is not a pin placement: {line[:80]}")
            words = line.rstrip(" ;").split()
            record["at"] = (int(corners[0][0]), int(corners[0][1]), words[-1])
        elif line.startswith("+ PORT") or line.startswith("+ NET") or line == ";":
            pass
        else:
            fail(f"line {number} of the DEF is not understood in PINS: {line[:80]}")

    elif section == "SPECIALNETS":
        if line.startswith(wiring):
            match = stripe.match(line)
            if match:
                layer_name, wire_width, shape, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                straps.append((layer_name, int(wire_width), shape, int(x1), int(y1), int(x2), int(y2)))
            elif not special_via.match(line):
                fail(f"line {number} of the DEF is not a supply wire: {line[:80]}")
        elif head not in ("-", "(", "+", ";"):
            fail(f"line {number} of the DEF is not understood in SPECIALNETS: {line[:80]}")

    elif section == "NETS":
        if head == "-":
            record = {"members": [], "use": "SIGNAL", "open": True}
            nets.append(record)
            parts = line.split(None, 2)
            rest = parts[2] if len(parts) > 2 else ""
        elif head == "(" and record is not None and record["open"]:
            rest = line
        elif head in ("+", "NEW", ";") and record is not None:
            rest = line
        else:
            fail(f"line {number} of the DEF is not understood in NETS: {line[:80]}")
        if record["open"]:
            front, plus, back = rest.partition("+")
            record["members"] += [instance for instance, _ in connection.findall(front) if instance != "PIN"]
            if plus:
                record["open"] = False
                rest = plus + back
        if not record["open"] and "+ USE " in rest:
            record["use"] = rest.split("+ USE ", 1)[1].split()[0]

if section is not None:
    fail(f"the DEF ends inside {section}")
for value, what in ((dbu, "UNITS"), (die, "DIEAREA"), (rows, "ROW"), (components, "COMPONENTS"),
                    (pins, "PINS"), (straps, "SPECIALNETS stripes"), (nets, "NETS")):
    if not value:
        fail(f"the DEF has no {what}")

# ==================================================================
# Instances
# ==================================================================
def placed_box(master, x, y, orient):
    width, height = macros[master]["size"]
    rotate = DEF_ORIENT[orient]
    shape = pya.DTrans(rotate) * pya.DBox(0, 0, width, height)
    return pya.DTrans(pya.DVector(x / dbu, y / dbu) - shape.p1) * pya.DTrans(rotate)


hierarchical = re.compile(r"\\?([A-Za-z_]\w*)(?:\\?\[\d+\\?\])*[./]")
unit_of_component = {}
for index, (first_names, _, _) in enumerate(UNITS):
    for first in first_names:
        unit_of_component[first] = index
CLOCK_UNIT = len(UNITS)
UNASSIGNED_UNIT = len(UNITS) + 1

cells = {}
blocks = []
for name, (master, x, y, orient) in components.items():
    if master not in macros or macros[master]["size"] is None:
        fail(f"no LEF gives the size of {master} ({name})")
    if orient not in DEF_ORIENT:
        fail(f"{name} has an unknown orientation {orient}")
    kind = macros[master]["class"] or ""
    if kind.startswith("BLOCK"):
        blocks.append((name, master, orient, placed_box(master, x, y, orient)))
    elif kind.startswith("CORE SPACER"):
        continue
    else:
        cells[name] = placed_box(master, x, y, orient) * pya.DBox(0, 0, *macros[master]["size"])
if not blocks:
    fail("the DEF places no macro")

# Synthesis flattened the hierarchy, so only registers, clock gates and macros keep their path.
# Every other cell takes the unit that most of its neighbours already have, ring by ring.
labels = {}
for name in [*cells, *(block[0] for block in blocks)]:
    match = hierarchical.match(name)
    if not match:
        continue
    first = match.group(1)
    if first in RESET_UNITS:
        labels[name] = CLOCK_UNIT
    elif first in unit_of_component:
        labels[name] = unit_of_component[first]
    else:
        fail(f"no unit is listed for {first} ({name})")
named = collections.Counter(labels.values())

for net in nets:
    if net["use"] == "CLOCK":
        for member in net["members"]:
            if member in cells and member not in labels:
                labels[member] = CLOCK_UNIT

graph = [net["members"] for net in nets
         if net["use"] not in ("CLOCK", "POWER", "GROUND") and 2 <= len(net["members"]) <= MAX_NET_PINS]
rings = 0
while True:
    votes = collections.defaultdict(collections.Counter)
    for members in graph:
        known = [labels[member] for member in members if member in labels and labels[member] != CLOCK_UNIT]
        if not known:
            continue
        for member in members:
            if member not in labels:
                votes[member].update(known)
    if not votes:
        break
    for member, count in votes.items():
        labels[member] = count.most_common(1)[0][0]
    rings += 1

by_unit = collections.defaultdict(list)
for name, box in cells.items():
    by_unit[labels.get(name, UNASSIGNED_UNIT)].append(box)
for index, (_, legend, _) in enumerate(UNITS):
    if named[index] == 0:
        fail(f"no instance path starts with a component of {legend}")
    print(f"floorplan picture: {legend:24} {named[index]:6} named {len(by_unit[index]):7} drawn")
print(f"floorplan picture: {CLOCKS[0]:24} {len(by_unit[CLOCK_UNIT]):21} drawn")
print(f"floorplan picture: {UNASSIGNED[0]:24} {len(by_unit[UNASSIGNED_UNIT]):21} drawn")
print(f"floorplan picture: {len(cells)} cells, {len(blocks)} macros, {rings} rings of neighbours")

# ==================================================================
# Pins
# ==================================================================
die_box = pya.DBox(die[0] / dbu, die[1] / dbu, die[2] / dbu, die[3] / dbu)
pin_marks = collections.defaultdict(list)
for name, pin in pins.items():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    if pin["at"] is None or not pin["rects"]:
        fail(f"pin {name} has no placed shape")
    group = next((index for index, (pattern, _, _) in enumerate(PIN_GROUPS) if re.match(pattern, name)), None)
    if group is None:
        fail(f"pin {name} belongs to no pin group")
    x, y = pin["at"][0] / dbu, pin["at"][1] / dbu
    distances = {"west": x - die_box.left, "east": die_box.right - x,
                 "south": y - die_box.bottom, "north": die_box.top - y}
    edge = min(distances, key=distances.get)
    pin_marks[(group, edge)].append(y if edge in ("west", "east") else x)
if not pin_marks:
    fail("the DEF has no signal pin")

# ==================================================================
# Canvas
# ==================================================================
# Margins are given in pixels, because the labels are drawn in the viewer's fixed font.
width = int(names["width"])
margin = {"west": 132, "east": 96, "north": 30, "south": 20}
scale = die_box.width() / (width - margin["west"] - margin["east"])
legend_rows = 4
legend_height = (legend_rows * 18 + 10) * scale
canvas = pya.DBox(die_box.left - margin["west"] * scale,
                  die_box.bottom - margin["south"] * scale - legend_height,
                  die_box.right + margin["east"] * scale,
                  die_box.top + margin["north"] * scale)
height = round(canvas.height() / scale)

layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("floorplan")
drawing = []


def layer(fill, frame=None, line_width=1):
    index = layout.layer(len(drawing) + 1, 0)
    drawing.append((index, fill, frame if frame is not None else fill, line_width))
    return top.shapes(index)


def label(shapes, string, x, y, align="left", valign="center"):
    text = pya.DText(string, pya.DTrans(pya.DVector(x, y)))
    text.halign = {"left": pya.HAlign.HAlignLeft, "center": pya.HAlign.HAlignCenter,
                   "right": pya.HAlign.HAlignRight}[align]
    text.valign = {"top": pya.VAlign.VAlignTop, "center": pya.VAlign.VAlignCenter,
                   "bottom": pya.VAlign.VAlignBottom}[valign]
    shapes.insert(text)


# Core rows
row_shapes = layer(ROWS_COLOR)
row_region = pya.Region()
for x1, y1, x2, y2 in rows:
    row_region.insert(pya.Box(x1, y1, x2, y2))
row_shapes.insert(row_region.merged())

# Macros
macro_shapes = layer(MACRO_FILL, MACRO_FRAME)
for name, master, orient, placement in blocks:
    macro_shapes.insert(placement * pya.DBox(0, 0, *macros[master]["size"]))

# Power straps
strap_shapes = layer(STRAP_COLOR)
for layer_name, strap_width, shape, x1, y1, x2, y2 in straps:
    if shape == "STRIPE" and layer_name in ("Metal5", "TopMetal1", "TopMetal2"):
        half = strap_width / 2
        strap_shapes.insert(pya.DBox(min(x1, x2) - half, min(y1, y2) - half,
                                     max(x1, x2) + half, max(y1, y2) + half) * (1.0 / dbu))
if strap_shapes.is_empty():
    fail("the DEF has no supply stripe on Metal5 or above")

# Cells by unit
for index in [UNASSIGNED_UNIT, CLOCK_UNIT, *range(len(UNITS))]:
    color = UNITS[index][2] if index < len(UNITS) else (CLOCKS if index == CLOCK_UNIT else UNASSIGNED)[1]
    shapes = layer(color)
    for box in by_unit[index]:
        shapes.insert(box)

# Macro pin edges
edge_shapes = layer(PIN_EDGE)
band = 3.5 * scale
for name, master, orient, placement in blocks:
    signal = pya.DBox()
    for pin in macros[master]["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            for x1, y1, x2, y2 in pin["rects"]:
                signal += pya.DBox(x1, y1, x2, y2)
    if signal.empty():
        fail(f"{master} has no signal pin")
    size_x, size_y = macros[master]["size"]
    sides = {pya.DBox(0, 0, size_x, band): signal.bottom,
             pya.DBox(0, size_y - band, size_x, size_y): size_y - signal.top,
             pya.DBox(0, 0, band, size_y): signal.left,
             pya.DBox(size_x - band, 0, size_x, size_y): size_x - signal.right}
    edge_shapes.insert(placement * min(sides, key=sides.get))

# Die outline
die_shapes = layer(None, DIE_COLOR, line_width=2)
die_shapes.insert(die_box)

# Pin groups
tick = 7 * scale
placed_labels = collections.defaultdict(list)
for (group, edge), positions in sorted(pin_marks.items()):
    _, text, color = PIN_GROUPS[group]
    shapes = layer(color)
    for position in positions:
        if edge == "west":
            shapes.insert(pya.DBox(die_box.left - tick, position - 1.2, die_box.left, position + 1.2))
        elif edge == "east":
            shapes.insert(pya.DBox(die_box.right, position - 1.2, die_box.right + tick, position + 1.2))
        elif edge == "north":
            shapes.insert(pya.DBox(position - 1.2, die_box.top, position + 1.2, die_box.top + tick))
        else:
            shapes.insert(pya.DBox(position - 1.2, die_box.bottom - tick, position + 1.2, die_box.bottom))
    placed_labels[edge].append(((min(positions) + max(positions)) / 2, text, shapes))

# Labels along one edge are pushed apart to one line of text each.
spacing = {"west": 14 * scale, "east": 14 * scale, "north": 120 * scale, "south": 120 * scale}
for edge, entries in placed_labels.items():
    entries.sort(key=lambda entry: entry[0])
    positions = [entry[0] for entry in entries]
    for _ in range(50):
        for index in range(1, len(positions)):
            overlap = positions[index - 1] + spacing[edge] - positions[index]
            if overlap > 0:
                positions[index - 1] -= overlap / 2
                positions[index] += overlap / 2
    for position, (_, text, shapes) in zip(positions, entries):
        if edge == "west":
            label(shapes, text, die_box.left - tick - 4 * scale, position, align="right")
        elif edge == "east":
            label(shapes, text, die_box.right + tick + 4 * scale, position)
        elif edge == "north":
            label(shapes, text, position, die_box.top + tick + 3 * scale, align="center", valign="bottom")
        else:
            label(shapes, text, position, die_box.bottom - tick - 3 * scale, align="center", valign="top")

# Macro names
text_shapes = layer(TEXT_COLOR)
for name, master, orient, placement in blocks:
    outline = placement * pya.DBox(0, 0, *macros[master]["size"])
    label(text_shapes, f"{name}  {ORIENT_NAME[orient]}", outline.center().x, outline.center().y, align="center")

# ==================================================================
# Legend
# ==================================================================
entries = [(legend, color, "cells") for _, legend, color in UNITS]
entries += [(CLOCKS[0], CLOCKS[1], "cells"), (UNASSIGNED[0], UNASSIGNED[1], "cells"),
            ("SRAM macro, pin edge", MACRO_FILL, "macro"), ("Power straps", STRAP_COLOR, "strap"),
            ("500 um", TEXT_COLOR, "scale")]
columns = (len(entries) + legend_rows - 1) // legend_rows
column_width = (canvas.width() - 16 * scale) / columns
swatch = 10 * scale
for number, (text, color, kind) in enumerate(entries):
    column, row = divmod(number, legend_rows)
    x = canvas.left + 8 * scale + column * column_width
    y = die_box.bottom - margin["south"] * scale - (row * 18 + 9) * scale
    after = x + swatch + 5 * scale
    if kind == "macro":
        layer(MACRO_FILL, MACRO_FRAME).insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        layer(PIN_EDGE).insert(pya.DBox(x, y - swatch / 2, x + swatch, y - swatch / 2 + band))
    elif kind == "strap":
        layer(STRAP_COLOR).insert(pya.DBox(x + swatch / 2 - scale, y - swatch / 2, x + swatch / 2 + scale,
                                           y + swatch / 2))
    elif kind == "scale":
        layer(color).insert(pya.DBox(x, y - scale, x + 500, y + scale))
        after = x + 500 + 5 * scale
    else:
        layer(color).insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    label(text_shapes, text, after, y)

label(text_shapes, f"die {die_box.width():,.2f} x {die_box.height():,.2f} um", die_box.right,
      die_box.top + 8 * scale, align="right", valign="bottom")

# ==================================================================
# Picture
# ==================================================================
view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for layer_index, fill, frame, line_width in drawing:
    info = layout.get_info(layer_index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    if fill is None:
        properties.dither_pattern = 1
    else:
        properties.fill_color = fill
        properties.dither_pattern = 0
    properties.frame_color = frame
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", f"#{BACKGROUND:06x}")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "")
view.set_config("apply-text-trans", "false")
view.max_hier()
view.save_image_with_options(names["png"], width, height, 0, 3, 0, canvas, False)
if not os.path.isfile(names["png"]) or os.path.getsize(names["png"]) == 0:
    fail("no picture was written")
print(f"floorplan picture: {names['png']} at {width} x {height} pixels")
