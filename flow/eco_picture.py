# ------------------------------------------------------------------
# eco_picture.py
# PNG of the ECO's changed region, new cells marked
# ------------------------------------------------------------------
# Run as: klayout -zz -r flow/eco_picture.py -rd design_def=DEF -rd start_def=DEF -rd lefs="LEF ..."
# -rd records="REPORT ..." -rd png=PNG -rd width=PIXELS [-rd groups=SPARE_GROUP_RECORD -rd radius=UM]

import os
import re
import sys

import pya


def fail(message):
    print(f"eco picture: FAIL, {message}")
    sys.exit(1)


# ==================================================================
# Inputs
# ==================================================================
names = {"design_def": None, "start_def": None, "lefs": None, "records": None, "png": None, "width": None}
for key in names:
    if key not in globals():
        fail(f"-rd {key}=... is not given")
    names[key] = globals()[key]
lefs = names["lefs"].split()
records = names["records"].split()
groups_record = globals().get("groups", "")
for path in [names["design_def"], names["start_def"], *lefs, *records] + ([groups_record] if groups_record else []):
    if not os.path.isfile(path):
        fail(f"{path} cannot be read")
if not names["width"].isdigit() or not 400 <= int(names["width"]) <= 4000:
    fail(f"width {names['width']} is not a number of pixels from 400 to 4000")

BACKGROUND = 0xffffff
OLD_CELL   = 0xd0d0d0
MACRO      = 0x909090
ADDED      = 0xd62728
REPAIR     = 0xf28e2b
CLOCK      = 0x1f77b4
REMOVED    = 0x2ca02c
MARGIN_UM  = 40.0

# ==================================================================
# Sizes and places
# ==================================================================
sizes = {}
for path in lefs:
    macro = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro is not None and macro not in sizes:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    units = 1000.0
    cells = {}
    die = None
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = pya.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name = match[1].replace("\\", "")
                cells[name] = (match[2], float(match[3]) / units, float(match[4]) / units, match[5])
            elif line.lstrip().startswith("-"):
                fail(f"{path}: component line not understood: {line.strip()}")
    if die is None or not cells:
        fail(f"{path} gives no die or no placed components")
    return die, cells


def box_of(entry):
    master, x, y, orient = entry
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


die, cells = read_def(names["design_def"])
start_die, start_cells = read_def(names["start_def"])

# ==================================================================
# Changed cells
# ==================================================================
# The records list the cells that the ECO added (patch, clock buffers, ties) and removed, and those
# that the repair added. The spare record names its repair cells on lines of their own.
added, repair, removed, clocks, spares = set(), set(), set(), set(), set()
for path in records:
    for line in open(path):
        words = line.split()
        if len(words) < 2:
            continue
        name = words[1].replace("\\", "")
        if words[0] == "added" and "function_eco" in os.path.basename(path):
            (clocks if "clkbuf" in name else added).add(name)
        elif words[0] == "added" and "spares" in os.path.basename(path):
            spares.add(name)
        elif words[0] in ("added", "repair"):
            repair.add(name)
        elif words[0] == "removed":
            removed.add(name)
marked = [name for name in added | repair | clocks | spares if name in cells]
if not marked:
    fail("no added cell of the records is in the layout")

region = pya.DBox()
for name in marked:
    region += box_of(cells[name])
region = die if spares else region.enlarged(MARGIN_UM, MARGIN_UM) & die

# Each spare group's grid point and the radius that holds its cells
circles = []
if groups_record:
    for line in open(groups_record):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "group" and len(words) == 4:
            circles.append((float(words[2]), float(words[3])))
        else:
            fail(f"{groups_record}: line not understood: {line.strip()}")
    if not circles:
        fail(f"{groups_record} gives no group")
    radius = float(globals().get("radius", "0"))
    if radius <= 0:
        fail("-rd radius=UM is not given with the groups")

# ==================================================================
# Drawing
# ==================================================================
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
drawing = []


def layer(fill, frame=None):
    index = layout.layer(len(drawing) + 1, 0)
    drawing.append((index, fill, frame if frame is not None else fill))
    return top.shapes(index)


old_shapes = layer(OLD_CELL, 0xa0a0a0)
macro_shapes = layer(MACRO, 0x505050)
removed_shapes = layer(None, REMOVED)
repair_shapes = layer(REPAIR)
added_shapes = layer(ADDED)
clock_shapes = layer(CLOCK)
spare_shapes = layer(ADDED, 0x000000)
circle_shapes = layer(None, CLOCK)
frame_shapes = layer(None, 0x000000)

for name, entry in cells.items():
    box = box_of(entry)
    if not box.overlaps(region):
        continue
    if name in spares:
        spare_shapes.insert(box)
    elif name in clocks:
        clock_shapes.insert(box)
    elif name in added:
        added_shapes.insert(box)
    elif name in repair:
        repair_shapes.insert(box)
    elif entry[0] in sizes and sizes[entry[0]][0] > 100:
        macro_shapes.insert(box)
    elif not entry[0].startswith("sg13g2_fill"):
        old_shapes.insert(box)
for name in removed:
    if name in start_cells and box_of(start_cells[name]).overlaps(region):
        removed_shapes.insert(box_of(start_cells[name]))
for x, y in circles:
    circle = pya.DPolygon.ellipse(pya.DBox(x - radius, y - radius, x + radius, y + radius), 64)
    circle_shapes.insert(pya.DPath(list(circle.each_point_hull()) + [circle.point_hull(0)], 2.0))
frame_shapes.insert(region)

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for layer_index, fill, frame in drawing:
    info = layout.get_info(layer_index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    if fill is None:
        properties.dither_pattern = 1
    else:
        properties.fill_color = fill
        properties.dither_pattern = 0
    properties.frame_color = frame
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", f"#{BACKGROUND:06x}")
view.set_config("grid-visible", "false")
view.max_hier()
width = int(names["width"])
height = max(200, int(width * region.height() / region.width()))
view.save_image_with_options(names["png"], width, height, 0, 1, 0, region, False)
if not os.path.isfile(names["png"]) or os.path.getsize(names["png"]) == 0:
    fail("no picture was written")
if spares:
    print(f"eco picture: {len(spares)} spare cells (red) in {len(circles)} groups, each circle {radius:.0f} um round its"
          f" grid point (blue), {len(repair)} repair cells (orange) in {region.width():.0f} x {region.height():.0f} um")
else:
    print(f"eco picture: {len(added)} patch cells (red), {len(clocks)} clock buffers (blue), {len(repair)} repair cells"
          f" (orange), {len(removed)} removed cells (green outline) in {region.width():.0f} x {region.height():.0f} um"
          f" at x {region.left:.0f} to {region.right:.0f}, y {region.bottom:.0f} to {region.top:.0f}")
