# ------------------------------------------------------------------
# layout_picture.py
# Small PNG of the merged layout
# ------------------------------------------------------------------
# Run as: klayout -zz -r flow/layout_picture.py -rd gds=GDS -rd lyp=LYP -rd png=PNG -rd width=PIXELS

import os
import sys

import pya


def fail(message):
    print(f"picture: FAIL, {message}")
    sys.exit(1)


names = {"gds": None, "lyp": None, "png": None, "width": None}
for key in names:
    if key not in globals():
        fail(f"-rd {key}=... is not given")
    names[key] = globals()[key]
for path in (names["gds"], names["lyp"]):
    if not os.path.isfile(path):
        fail(f"{path} cannot be read")

# ==================================================================
# View
# ==================================================================
# Only Metal4, Metal5 and the TopMetal1 straps are drawn, since the cells and the lower layers turn
# to noise at a few microns a pixel.
shown = {(50, 0), (67, 0), (126, 0)}

view = pya.LayoutView()
view.load_layout(names["gds"], True)
view.load_layer_props(names["lyp"])
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown

# A layer that the GDS lacks would leave the picture black without a warning.
layout = view.active_cellview().layout()
top = view.active_cellview().cell
missing = set(shown)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not top.bbox_per_layer(index).empty():
        missing.discard((info.layer, info.datatype))
if missing:
    fail(f"the GDS has no shapes on {', '.join(f'{layer}/{datatype}' for layer, datatype in sorted(missing))}")

box = top.dbbox()
view.zoom_box(box)

# ==================================================================
# Picture
# ==================================================================
width = int(names["width"])
height = max(1, round(width * box.height() / box.width()))
view.save_image(names["png"], width, height)
if not os.path.isfile(names["png"]) or os.path.getsize(names["png"]) == 0:
    fail("no picture was written")
print(f"picture: {names['png']} at {width} x {height} pixels")
