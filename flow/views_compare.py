#!/usr/bin/env python3
# ------------------------------------------------------------------
# views_compare.py
# Timing-model changes between two releases' views
# ------------------------------------------------------------------
"""Mean change of each port group's arcs between two Liberty models of the block.

Reads the models with the parser of flow/liberty_compare.py and writes one reStructuredText table
of the clock-tree, clock-to-output, setup and hold arcs of the ports at each corner.
"""

import argparse
import collections
import pathlib
import re
import statistics
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import liberty_compare  # noqa: E402
from rst_table import table  # noqa: E402

KINDS = {
    "max_clock_tree_path": "clock tree, latest",
    "min_clock_tree_path": "clock tree, earliest",
    "rising_edge": "clock to output",
    "setup_rising": "setup",
    "hold_rising": "hold",
}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def fail(message):
    print(f"views compare: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def port_group(path):
    pins = [step[4:-1] for step in path if step.startswith("pin(")]
    if not pins:
        return None
    name = re.sub(r"\[\d+\]$", "[]", pins[-1])
    match = re.match(r"^(trap|axi|beam)_", name)
    return f"{match.group(1)}_*" if match else name


def changes(old_path, new_path):
    try:
        old = liberty_compare.load(old_path)
        new = liberty_compare.load(new_path)
    except (OSError, liberty_compare.LibertyError) as error:
        fail(str(error))
    # The writer numbers its table templates afresh, so a table is matched by its arc and kind alone.
    later = {path[:-1] + (table.kind,): table for path, table in new.tables.items()}
    found = collections.defaultdict(list)
    for path, table in old.tables.items():
        kind = KINDS.get(table.context.get("timing_type"))
        if kind is None or table.kind not in TABLES:
            continue
        key = path[:-1] + (table.kind,)
        if key not in later:
            fail(f"{new_path} lacks the table {' / '.join(key)}")
        group = port_group(path)
        if group is None:
            fail(f"{old_path}: no pin above the table {' / '.join(path)}")
        for old_row, new_row in zip(table.rows, later[key].rows):
            found[(group, kind)].extend(b - a for a, b in zip(old_row, new_row))
    if not found:
        fail(f"{old_path} holds no clock-tree, output or constraint arc")
    return found


REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")
REFERENCE_PIN = re.compile(r"-reference_pin \[get_pins \{[^}]+\}\]")


# The constraint views name a reference register per clock, chosen on the extraction, so a change of
# extraction moves it. Every other line must stay as it was.
def constraint_changes(old_path, new_path):
    texts = []
    for path in (old_path, new_path):
        try:
            texts.append(path.read_text().splitlines())
        except OSError as error:
            fail(str(error))
    old, new = texts
    if len(old) != len(new):
        fail(f"{new_path} has {len(new)} lines against {len(old)} in {old_path}")
    pins = collections.defaultdict(lambda: [set(), set()])
    changed = other = 0
    for old_line, new_line in zip(old, new):
        if old_line == new_line:
            continue
        changed += 1
        if REFERENCE_PIN.sub("", old_line) != REFERENCE_PIN.sub("", new_line):
            other += 1
            continue
        for side, line in enumerate((old_line, new_line)):
            match = REFERENCE.search(line)
            if match:
                pins[match.group(1)][side].add(match.group(2))
    return changed, other, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--older", type=pathlib.Path, required=True, help="folder of the earlier views")
    parser.add_argument("--newer", type=pathlib.Path, required=True, help="folder of the later views")
    parser.add_argument("--top", default="kasolite_ras")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="*", default=[], help="constraint views to compare, such as func")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    by_corner = {}
    for corner in args.corners:
        name = f"{args.top}_{corner}.lib"
        by_corner[corner] = changes(args.older / name, args.newer / name)
    keys = sorted(set().union(*by_corner.values()), key=lambda key: (key[1], key[0]))

    rows = []
    for group, kind in keys:
        cells = []
        for corner in args.corners:
            values = by_corner[corner].get((group, kind))
            cells.append(f"{statistics.mean(values):+.3f}" if values else "-")
        rows.append([kind, group] + cells)
    header = ["Arc", "Ports"] + [corner.capitalize() for corner in args.corners]
    text = ["Mean change of each port group's table entries (ns), later views less earlier.", "",
            table(header, rows), ""]
    if args.modes:
        rows = []
        for mode in args.modes:
            name = f"{args.top}.{mode}.sdc"
            changed, other, pins = constraint_changes(args.older / name, args.newer / name)
            for clock, (before, after) in sorted(pins.items()):
                rows.append([name, clock, " ".join(sorted(before)), " ".join(sorted(after)), str(changed), str(other)])
            if not pins:
                rows.append([name, "-", "-", "-", str(changed), str(other)])
            if other:
                print(f"views compare: {name} has {other} changed lines beyond the reference pins")
        text += ["Reference pins of the constraint views, with the lines that changed and those that changed",
                 "in anything but the reference pin.", "",
                 table(["File", "Clock", "Earlier reference pin", "Later reference pin", "Lines", "Other"], rows), ""]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))
    for row in rows:
        if row[0].startswith("clock tree"):
            print(f"views compare: {row[1]} {row[0]} " + " ".join(row[2:]))


if __name__ == "__main__":
    main()
