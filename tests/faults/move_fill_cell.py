#!/usr/bin/env python3
# ------------------------------------------------------------------
# move_fill_cell.py
# Deliberate test bug: one fill cell moved by a site
# ------------------------------------------------------------------
# Swaps the first one-site fill cell with a wider fill cell that touches it, so the wider cell moves
# by one site, the layout stays legal and only the base layers under the fill differ from the start.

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

FILL = re.compile(r"sg13g2_fill_(\d+)$")

for y, cells in sorted(rows.items()):
    for x, (number, match) in sorted(cells.items()):
        left = FILL.match(match.group(3))
        if not left:
            continue
        left_width = int(left.group(1)) * SITE
        if x + left_width not in cells:
            continue
        right_number, right = cells[x + left_width]
        right_fill = FILL.match(right.group(3))
        if not right_fill or right_fill.group(1) == left.group(1) or "1" not in (left.group(1), right_fill.group(1)):
            continue
        right_width = int(right_fill.group(1)) * SITE
        lines[number] = f"{match.group(1)}{x + right_width} {y}{match.group(6)}"
        lines[right_number] = f"{right.group(1)}{x} {y}{right.group(6)}"
        open(path, "w").write("\n".join(lines))
        print(f"move fill cell: {match.group(2)} and {right.group(2)} swapped at x {x / 1000:.2f}, y {y / 1000:.2f} um")
        sys.exit(0)
print("move fill cell: FAIL, no one-site fill cell touches a wider one")
sys.exit(1)
