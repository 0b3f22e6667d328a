# ------------------------------------------------------------------
# make_cases.py
# Bad layouts that the mask check must refuse
# ------------------------------------------------------------------
# Run as: klayout -zz -r make_cases.py -rd gds=GDS -rd reference=GDS -rd top=NAME -rd cell_lef=LEF
# -rd folder=FOLDER. Each case is a GDS, the reference that it is checked against and the line that
# the check must print for it, written to FOLDER/NAME.case.

import os
import re
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "checks"))
import spare_check  # noqa: E402

GATE_LAYER = (5, 0)
# Physical cells, which are left alone
PHYSICAL   = re.compile(r"sg13g2_(fill|decap|antenna|tap)")


def fail(message):
    print(f"make_cases: {message}")
    sys.exit(1)


names = {"gds": None, "reference": None, "top": None, "cell_lef": None, "folder": None}
for key in names:
    if key not in globals():
        fail(f"-rd {key}=... is not given")
    names[key] = globals()[key]
if not os.path.isfile(names["gds"]):
    fail(f"{names['gds']} cannot be read")

try:
    masters, sites = spare_check.read_lef(names["cell_lef"], "cell LEF")
except spare_check.Fault as fault:
    fail(str(fault))
if "CoreSite" not in sites:
    fail("the cell LEF has no CoreSite")

layout = pya.Layout()
layout.read(names["gds"])
top = layout.cell(names["top"])
if top is None:
    fail(f"{names['gds']} has no cell {names['top']}")
site = round(sites["CoreSite"][0] / layout.dbu)

# ==================================================================
# Cell moved by one site
# ==================================================================
# The lowest, then leftmost, logic cell that draws gates is moved east.
gate = layout.find_layer(*GATE_LAYER)
if gate is None:
    fail(f"{names['gds']} has no layer {GATE_LAYER[0]}/{GATE_LAYER[1]}")
gated = {}
candidates = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.name not in masters or PHYSICAL.match(cell.name) or instance.is_regular_array():
        continue
    if cell.cell_index() not in gated:
        gated[cell.cell_index()] = not cell.bbox_per_layer(gate).empty()
    if gated[cell.cell_index()]:
        candidates.append((instance.trans.disp.y, instance.trans.disp.x, instance))
if not candidates:
    fail("no logic cell draws gates")
y, x, instance = min(candidates, key=lambda entry: entry[:2])
name = instance.cell.name
instance.transform(pya.Trans(site, 0))

os.makedirs(names["folder"], exist_ok=True)
moved = os.path.join(names["folder"], "cell_moved.gds")
layout.write(moved)
with open(os.path.join(names["folder"], "cell_moved.case"), "w") as case:
    case.write(f"{moved} {names['reference']} mask xor: base layer GatPoly.drawing (5/0) differs\n")
print(f"make_cases: {name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) moved {site * layout.dbu:g} um east")
