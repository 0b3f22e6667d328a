#!/usr/bin/env python3
# ------------------------------------------------------------------
# move_pin.py
# Deliberate test bug: one pin moved along its edge
# ------------------------------------------------------------------
# Moves the pin of one port (trap_valid unless another is named) one routing track along its edge in
# the PINS section of a DEF. The wire that reaches it is left as it was.

import re
import sys

TRACK = 420

path = sys.argv[1]
port = sys.argv[2] if len(sys.argv) > 2 else "trap_valid"
text = open(path).read()
pattern = re.compile(r"(- " + re.escape(port) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) \w+ ;)", re.S)
moved, count = pattern.subn(lambda match: f"{match[1]}{match[2]} {int(match[3]) + TRACK}{match[4]}", text, count=1)
if count != 1:
    print(f"move pin: FAIL, no placed pin {port} in {path}")
    sys.exit(1)
open(path, "w").write(moved)
print(f"move pin: {port} moved by {TRACK / 1000:.2f} um along its edge")
