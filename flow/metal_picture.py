# ------------------------------------------------------------------
# metal_picture.py
# PNG of the metal ECO's changed nets and cells
# ------------------------------------------------------------------
# Run as: klayout -zz -r flow/metal_picture.py -rd design_def=DEF -rd start_def=DEF -rd lefs="LEF ..."
# -rd record=METAL_ECO_REPORT -rd nets=CHANGED_NETS -rd used=SPARES_USED -rd png=PNG -rd width=PIXELS

import os
import re
import sys

import pya


def fail(message):
    print(f"metal picture: FAIL, {message}")
    sys.exit(1)


# ==================================================================
# Inputs
# ==================================================================
names = {"design_def": None, "start_def": None, "lefs": None, "record": None, "nets": None, "used": None,
         "png": None, "width": None}
for key in names:
    if key not in globals():
        fail(f"-rd {key}=... is not given")
    names[key] = globals()[key]
lefs = names["lefs"].split()
for path in [names["design_def"], names["start_def"], names["record"], names["nets"], names["used"], *lefs]:
    if not os.path.isfile(path):
        fail(f"{path} cannot be read")
if not names["width"].isdigit() or not 400 <= int(names["width"]) <= 4000:
    fail(f"width {names['width']} is not a number of pixels from 400 to 4000")

BACKGROUND = 0xffffff
OLD_CELL   = 0xe0e0e0
MACRO      = 0x909090
CHANGED    = 0xd62728
FLOP       = 0x17becf
SPARE      = 0x2ca02c
OLD_WIRE   = 0xb0b0b0
LAYER_COLOR = {"Metal1": 0x1f77b4, "Metal2": 0xff7f0e, "Metal3": 0x9467bd, "Metal4": 0x8c564b, "Metal5": 0xe377c2}
MARGIN_UM  = 25.0
# Wires are drawn wider than drawn on silicon, so that they show at the picture's scale.
WIRE_UM    = 1.2


def plain(name):
    return name.replace("\\", "")


# ==================================================================
# Layout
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
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path, wanted, drivers):
    units = 1000.0
    cells = {}
    wires = {}
    section = None
    current = None
    text = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
        elif section == "components":
            match = COMPONENT.match(line)
            if match:
                cells[plain(match[1])] = (match[2], float(match[3]) / units, float(match[4]) / units, match[5])
            elif line.lstrip().startswith("-"):
                fail(f"{path}: component line not understood: {line.strip()}")
        elif section == "nets":
            stripped = line.strip()
            if stripped.startswith("- "):
                current = plain(stripped.split()[1])
                text = []
            if current in wanted:
                text.append(stripped)
            if stripped.endswith(";"):
                if current in wanted:
                    joined = " ".join(text)
                    wires[current] = paths_of(joined, units)
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(Q|Q_N)\s*\)", joined.split("+", 1)[0]):
                        drivers.add(plain(inst))
                current = None
    if not cells:
        fail(f"{path} gives no placed components")
    return cells, wires


# Segments of a net's wiring as (layer, x0, y0, x1, y1) in um, vias left out
def paths_of(text, units):
    segments = []
    for part in re.split(r"\b(?:ROUTED|NEW)\s+", text)[1:]:
        words = part.split(None, 1)
        layer = words[0]
        x = y = None
        for match in POINT.finditer(part):
            nx = x if match[1] == "*" else float(match[1]) / units
            ny = y if match[2] == "*" else float(match[2]) / units
            if x is not None and (nx, ny) != (x, y):
                segments.append((layer, x, y, nx, ny))
            x, y = nx, ny
    return segments


def box_of(entry):
    master, x, y, orient = entry
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


changed = {plain(line.strip()) for line in open(names["nets"]) if line.strip()}
if not changed:
    fail(f"{names['nets']} names no net")
drivers = set()
cells, wires = read_def(names["design_def"], changed, drivers)
_, old_wires = read_def(names["start_def"], changed, set())
missing = sorted(changed - set(wires))
if missing:
    fail(f"{len(missing)} changed nets have no wiring in {names['design_def']}, such as {missing[:3]}")

# Cells with a changed pin, from the ECO record, and the used spares
touched = set()
for line in open(names["record"]):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if len(words) != 5:
        fail(f"{names['record']}: line not understood: {line.strip()}")
    if words[1] in ("data", "load"):
        touched.add(plain(words[2].rsplit("/", 1)[0]))
    for net in (words[3], words[4]):
        if plain(net) not in changed and words[1] in ("data", "load"):
            fail(f"{names['record']}: net {net} is not among the changed nets")
lines = [line.strip() for line in open(names["used"]) if line.strip()]
if not lines or lines[0] != "instance,group,master,bit,pin,net":
    fail(f"{names['used']} has no header")
used = {line.split(",")[0] for line in lines[1:]}
for name in touched | used | drivers:
    if name not in cells:
        fail(f"{name} of the records is not in the layout")

region = pya.DBox()
for segments in list(wires.values()) + list(old_wires.values()):
    for layer, x0, y0, x1, y1 in segments:
        region += pya.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
for name in touched | used | drivers:
    region += box_of(cells[name])
region = region.enlarged(MARGIN_UM, MARGIN_UM)

# ==================================================================
# Drawing
# ==================================================================
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("metal_eco")
drawing = []


def layer(fill, frame=None):
    index = layout.layer(len(drawing) + 1, 0)
    drawing.append((index, fill, frame if frame is not None else fill))
    return top.shapes(index)


old_shapes = layer(OLD_CELL, 0xc0c0c0)
macro_shapes = layer(MACRO, 0x505050)
old_wire_shapes = layer(OLD_WIRE)
wire_shapes = {name: layer(color) for name, color in LAYER_COLOR.items()}
touched_shapes = layer(CHANGED, 0x000000)
flop_shapes = layer(FLOP, 0x000000)
spare_shapes = layer(SPARE, 0x000000)
frame_shapes = layer(None, 0x000000)

for name, entry in cells.items():
    box = box_of(entry)
    if not box.overlaps(region) or entry[0].startswith("sg13g2_fill"):
        continue
    if name in touched:
        touched_shapes.insert(box)
    elif name in drivers:
        flop_shapes.insert(box)
    elif name in used:
        spare_shapes.insert(box)
    elif entry[0] in sizes and sizes[entry[0]][0] > 100:
        macro_shapes.insert(box)
    else:
        old_shapes.insert(box)
for segments in old_wires.values():
    for layer_name, x0, y0, x1, y1 in segments:
        old_wire_shapes.insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], WIRE_UM))
counts = {}
for segments in wires.values():
    for layer_name, x0, y0, x1, y1 in segments:
        if layer_name not in wire_shapes:
            fail(f"a changed net has a wire on {layer_name}")
        wire_shapes[layer_name].insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], WIRE_UM))
        counts[layer_name] = counts.get(layer_name, 0.0) + abs(x1 - x0) + abs(y1 - y0)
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
lengths = ", ".join(f"{name} {length:.0f} um" for name, length in sorted(counts.items()))
print(f"metal picture: {len(wires)} changed nets ({lengths}), old wires grey, {len(touched)} cells with a moved pin"
      f" (red), {len(drivers)} flip-flops driving them (cyan), {len(used)} used spares (green) in {region.width():.0f} x {region.height():.0f} um"
      f" at x {region.left:.0f} to {region.right:.0f}, y {region.bottom:.0f} to {region.top:.0f}")
