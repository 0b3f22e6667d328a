#!/usr/bin/env python3
# ------------------------------------------------------------------
# feedback_on_other_output.py
# Deliberate test bug: one BEAM_BLANK feedback on the wrong output
# ------------------------------------------------------------------
# Moves the feedback pin of the first bit in the ECO record from its net to the net that took the
# bit's read and copy loads, in the DEF's connections alone. The bit then inverts at every write of
# another configuration register, as in the review's M1 case.

import re
import sys

layout, record = sys.argv[1], sys.argv[2]

feedback = {}
moved_to = {}
for line in open(record):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    bit, kind, pin, before, after = words
    if kind == "feedback":
        feedback.setdefault(bit, (pin, before))
    elif kind == "load" and after != before:
        moved_to.setdefault(bit, after)
bits = sorted(set(feedback) & set(moved_to), key=int)
if not bits:
    print(f"feedback on other output: FAIL, {record} gives no bit with a feedback pin and moved loads")
    sys.exit(1)
bit = bits[0]
pin, old_net = feedback[bit]
new_net = moved_to[bit]
inst, name = pin.rsplit("/", 1)
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

lines = open(layout).read().split("\n")
removed = added = False
for number, line in enumerate(lines):
    match = re.match(r"^\s*-\s+(\S+)", line)
    if not match:
        continue
    net = match.group(1).replace("\\", "")
    if net == old_net.replace("\\", ""):
        for found in connection.finditer(line):
            if found.group(1).replace("\\", "") == inst and found.group(2) == name:
                lines[number] = line[:found.start()] + line[found.end():]
                removed = True
                break
    elif net == new_net.replace("\\", ""):
        head, plus, tail = line.partition(" + ")
        lines[number] = f"{head} ( {inst} {name} ){plus}{tail}"
        added = True
if not (removed and added):
    print(f"feedback on other output: FAIL, pin {pin} or net {new_net} not found in {layout}")
    sys.exit(1)
open(layout, "w").write("\n".join(lines))
print(f"feedback on other output: bit {bit} feedback {pin} moved from {old_net} to {new_net}")
