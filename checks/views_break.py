#!/usr/bin/env python3
# ------------------------------------------------------------------
# views_break.py
# Hand-off view with one pin or arc altered
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    sys.exit("views break: unbalanced braces")


def move_pin(args, text):
    block = re.search(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", text, re.S | re.M)
    if not block:
        sys.exit(f"views break: no pin {args.pin} in {args.view}")
    rects = re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", block.group(0))
    if len(rects) != 1:
        sys.exit(f"views break: {args.pin} has {len(rects)} shapes")
    x0, y0, x1, y1 = (float(value) for value in rects[0])
    size = re.search(r"SIZE ([\d.]+) BY", text)
    along_y = x0 == 0.0 or (size and x1 == float(size.group(1)))
    if along_y:
        y0, y1 = y0 + args.step, y1 + args.step
    else:
        x0, x1 = x0 + args.step, x1 + args.step
    moved = re.sub(r"RECT\s+[-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+ ;",
                   f"RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;", block.group(0))
    print(f"views break: {args.pin} moved by {args.step} um along its edge in {args.out}")
    return text.replace(block.group(0), moved)


def raise_arc(args, text):
    pin = re.search(rf'^[ \t]*pin\s*\(\s*"?{re.escape(args.pin)}"?\s*\)\s*\{{', text, re.M)
    if not pin:
        sys.exit(f"views break: no pin {args.pin} in {args.view}")
    end = group_end(text, pin.end() - 1)
    found = []
    for timing in re.compile(r"\btiming\s*\(\s*\)\s*\{").finditer(text, pin.end(), end):
        close = group_end(text, timing.end() - 1)
        if re.search(rf"\btiming_type\s*:\s*{re.escape(args.arc)}\s*;", text[timing.start():close]):
            found.append((timing.start(), close))
    if len(found) != 1:
        sys.exit(f"views break: {args.pin} has {len(found)} {args.arc} arcs")
    start, close = found[0]

    def shift(values):
        return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda entry: f"{float(entry.group()) + args.add:.5f}",
                      values.group())

    arc, count = re.subn(r"\bvalues\s*\([^)]*\)", shift, text[start:close])
    if not count:
        sys.exit(f"views break: the {args.arc} arc of {args.pin} has no tables")
    print(f"views break: {args.arc} of {args.pin} raised by {args.add} ns in {count} tables in {args.out}")
    return text[:start] + arc + text[close:]


def main():
    parser = argparse.ArgumentParser(description="Copies an abstract with one pin moved along its edge, or a "
                                                 "Liberty model with one arc of a pin raised.")
    parser.add_argument("view")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--step", type=float, help="um along y on the west and east edges, x on the others")
    mode.add_argument("--arc", help="timing_type of the Liberty arc to raise")
    parser.add_argument("--add", type=float, help="ns added to every entry of the arc's tables")
    args = parser.parse_args()
    if args.arc is not None and args.add is None:
        parser.error("--arc needs --add")

    text = Path(args.view).read_text()
    text = move_pin(args, text) if args.step is not None else raise_arc(args, text)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
