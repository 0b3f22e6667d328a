#!/usr/bin/env python3
# ------------------------------------------------------------------
# move_start_cell.py
# Deliberate test bug: one release 1.1 cell moved
# ------------------------------------------------------------------
# Swaps the first logic cell that has a one-site fill cell on its right with that fill cell, so the
# layout stays legal and only the moved cell's place differs from the start.

import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+PLACED\s+\(\s*)(\d+)\s+(\d+)(\s*\).*)$")
SITE = 480

path = sys.argv[1]
lines = open(path).read().split("\n")
inside = False
rows = {}
for number, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        match = COMPONENT.match(line)
        if match:
            rows.setdefault(int(match.group(5)), {})[int(match.group(4))] = (number, match)

for y, cells in sorted(rows.items()):
    for x, (number, match) in sorted(cells.items()):
        name, master = match.group(2), match.group(3)
        if name.startswith("spare_") or "fill" in master or "tie" in master:
            continue
        widths = [other - x for other in cells if other > x]
        if not widths:
            continue
        right = x + min(widths)
        fill_number, fill = cells[right]
        if fill.group(3) != "sg13g2_fill_1":
            continue
        lines[number] = f"{match.group(1)}{x + SITE} {y}{match.group(6)}"
        lines[fill_number] = f"{fill.group(1)}{x} {y}{fill.group(6)}"
        open(path, "w").write("\n".join(lines))
        print(f"move start cell: {name} ({master}) moved one site east at y {y / 1000:.2f} um")
        sys.exit(0)
print("move start cell: FAIL, no cell with a one-site fill on its right")
sys.exit(1)
