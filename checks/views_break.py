#!/usr/bin/env python3
# ------------------------------------------------------------------
# views_break.py
# Abstract with one signal pin moved, for the views check
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copies an abstract with one pin moved along its edge.")
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--step", type=float, required=True, help="um along y on the west and east edges, x on the others")
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    block = re.search(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", text, re.S | re.M)
    if not block:
        sys.exit(f"views break: no pin {args.pin} in {args.lef}")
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
    Path(args.out).write_text(text.replace(block.group(0), moved))
    print(f"views break: {args.pin} moved by {args.step} um along its edge in {args.out}")


if __name__ == "__main__":
    main()
