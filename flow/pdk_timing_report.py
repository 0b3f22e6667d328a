#!/usr/bin/env python3
# ------------------------------------------------------------------
# pdk_timing_report.py
# Released layouts timed at two cell-library revisions
# ------------------------------------------------------------------
"""Compare sign-off timing runs of the released layouts at two cell-library revisions.

Each release is given as NAME:REFERENCE:RUN, two sign-off output folders of the same layout. The
worst slack of every check, mode and corner comes from each run's report.json, and every endpoint's
setup and hold slack from its timing tables, so that the endpoints that fail and the register
classes that lose most can be listed.
"""

import argparse
import collections
import json
import pathlib
import re
import statistics
import sys

from rst_table import table

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "shift")
CHECKS = ("setup", "hold")


def fail(message):
    print(f"pdk timing report: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def family(point):
    """Register family of an endpoint, with bus and copy indices folded."""
    name, _, pin = point.rpartition("/")
    if not name:
        return re.sub(r"\[\d+\]", "[]", point)
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    name = re.sub(r"u_seg\d", "u_segN", name)
    name = re.sub(r"\b(even|odd)_capture_q", "even/odd_capture_q", name)
    name = re.sub(r"u_(even|odd)\.u_macro", "u_even/odd.u_macro", name)
    pin = re.sub(r"\[\d+\]", "[]", pin)
    return f"{name}/{pin}" if pin not in ("D",) else name


# ==================================================================
# Reading a run
# ==================================================================
def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    report = json.loads(path.read_text())
    slack = report.get("checks", {}).get("slack")
    if not slack:
        fail(f"{path} has no slack check")
    if slack.get("status") != "pass" and slack.get("status") != "fail":
        fail(f"{path}: the slack check did not run ({slack.get('status')})")
    worst = {}
    for item in slack.get("items", []):
        match = re.match(r"^(\w+)/(\w+)/(\w+)$", item["name"])
        if not match:
            fail(f"{path}: unread item {item['name']}")
        check, mode, corner = match.groups()
        value = re.match(r"^(-?[\d.]+(?:e-?\d+)?) ns", item["text"])
        if not value:
            fail(f"{path}: unread text of {item['name']}: {item['text']}")
        worst[(check, mode, corner)] = (float(value.group(1)), item["text"])
    return worst


def read_endpoints(folder, mode, corner):
    path = folder / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    found = {}
    with path.open() as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}: unread line {line.strip()}")
            _, _, check, _, slack, end, start = fields
            if check not in CHECKS:
                continue
            key = (check, end)
            value = float(slack)
            if key not in found or value < found[key][0]:
                found[key] = (value, start)
    if not found:
        fail(f"{path} holds no setup or hold slack")
    return found


def macro_reads(folder, corner):
    """Read arcs of the macro's Liberty in the timing tables, and the read paths timed through them."""
    path = folder / "timing" / "func" / corner / "sta.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    arcs = 0
    reads = []
    with path.open() as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell_arc" and fields[1].startswith("RM_") and fields[4].startswith("A_DOUT"):
                arcs += 1
            elif fields[0] == "slack" and fields[2] == "setup" and fields[6].endswith("/A_CLK"):
                reads.append(float(fields[4]))
    if not arcs:
        fail(f"{path}: no macro read arc")
    return arcs, len(reads), min(reads) if reads else None


def liberty_files(folder, corner):
    path = folder / "timing" / "func" / corner / "sta.tcl"
    if not path.is_file():
        fail(f"{path} is missing")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", path.read_text(), re.MULTILINE)
    if not match:
        fail(f"{path} names no Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


def revision(path):
    with open(path, errors="replace") as handle:
        for _ in range(200):
            line = handle.readline()
            match = re.search(r"\$Revision: ([\d.]+) \$", line)
            if match:
                return match.group(1)
    return "not stated"


# ==================================================================
# Report
# ==================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("releases", nargs="+", help="NAME:REFERENCE_FOLDER:RUN_FOLDER")
    parser.add_argument("--classes", type=int, default=5)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    sections = []
    summary = []
    for entry in args.releases:
        parts = entry.split(":")
        if len(parts) != 3:
            fail(f"{entry} is not NAME:REFERENCE:RUN")
        name, reference_folder, run_folder = parts[0], pathlib.Path(parts[1]), pathlib.Path(parts[2])
        reference = read_report(reference_folder)
        run = read_report(run_folder)

        rows = []
        for mode in MODES:
            for corner in CORNERS:
                for check in CHECKS:
                    key = (check, mode, corner)
                    if key not in reference or key not in run:
                        fail(f"{name}: no {check} slack in mode {mode} at {corner}")
                    before, after = reference[key][0], run[key][0]
                    rows.append([mode, corner, check, f"{before:+.3f}", f"{after:+.3f}", f"{after - before:+.3f}"])

        libraries = []
        arcs = []
        for corner in CORNERS:
            files = liberty_files(run_folder, corner)
            libraries.append(f"{corner}: " + ", ".join(f"{pathlib.Path(f).name} (revision {revision(f)})"
                                                       for f in files))
            count, paths, worst = macro_reads(run_folder, corner)
            worst_text = f", worst {worst:+.3f} ns" if worst is not None else ""
            arcs.append(f"{corner.split('_')[0]} {count} arcs, {paths} endpoints{worst_text}")

        failing = []
        losses = collections.defaultdict(list)
        for mode in MODES:
            for corner in CORNERS:
                old = read_endpoints(reference_folder, mode, corner)
                new = read_endpoints(run_folder, mode, corner)
                for key, (slack, start) in new.items():
                    if slack < 0:
                        failing.append([mode, corner, key[0], key[1], start, f"{slack:+.3f}"])
                    if key in old and mode == "func":
                        losses[(corner, key[0], family(key[1]))].append((old[key][0] - slack, old[key][0], slack))

        class_rows = []
        for corner in CORNERS:
            for check in CHECKS:
                ranked = []
                for (class_corner, class_check, label), values in losses.items():
                    if class_corner != corner or class_check != check:
                        continue
                    worst_new = min(value[2] for value in values)
                    worst_old = min(value[1] for value in values)
                    ranked.append((worst_old - worst_new, label, len(values), worst_old, worst_new,
                                   statistics.mean(value[0] for value in values)))
                ranked.sort(reverse=True)
                for loss, label, count, worst_old, worst_new, mean in ranked[:args.classes]:
                    class_rows.append([corner.split("_")[0], check, label, count, f"{worst_old:+.3f}",
                                       f"{worst_new:+.3f}", f"{loss:+.3f}", f"{mean:+.3f}"])

        text = [f"{name}", "-" * len(name), ""]
        text.append("Worst slack of each check, in ns, at the reference and the new run:")
        text.append("")
        text.append(table(["Mode", "Corner", "Check", "Reference", "New", "Change"], rows))
        text.append("")
        text.append("Liberty read at each corner of the new run: " + "; ".join(libraries) + ".")
        text.append("Macro read arcs (A_CLK to A_DOUT) of the SRAM's Liberty in the timing tables, and the "
                    "listed setup endpoints whose worst path starts at a macro's A_CLK: " + "; ".join(arcs) + ".")
        text.append("")
        if failing:
            text.append(f"Endpoints with negative slack in the new run ({len(failing)}):")
            text.append("")
            text.append(table(["Mode", "Corner", "Check", "Endpoint", "Start", "Slack"], failing[:40]))
        else:
            text.append("No setup or hold endpoint has negative slack in the new run.")
        text.append("")
        text.append(f"The {args.classes} endpoint classes of mode func that lose most worst slack at each corner "
                    "(loss is the reference's worst less the new worst, mean is the mean loss per endpoint):")
        text.append("")
        text.append(table(["Corner", "Check", "Class", "Endpoints", "Reference", "New", "Loss", "Mean"], class_rows))
        text.append("")
        sections.append("\n".join(text))

        worst_setup = min(run[key][0] for key in run if key[0] == "setup")
        worst_hold = min(run[key][0] for key in run if key[0] == "hold")
        summary.append(f"pdk timing: {name} setup {worst_setup:+.3f} hold {worst_hold:+.3f} ns, "
                       f"{len(failing)} failing endpoints")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(sections))
    print("\n".join(summary))


if __name__ == "__main__":
    main()
