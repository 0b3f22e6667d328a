#!/usr/bin/env python3
# ------------------------------------------------------------------
# whatif_report.py
# Classes and read-path parts of a what-if timing run
# ------------------------------------------------------------------
"""Summarise the tables that flow/whatif.tcl writes into one reStructuredText report.

Endpoints are grouped into classes by the register families at both ends of their worst path: bus
and copy indices are dropped, and the three segment buffers, the even and odd macros and the four
coverage units fold into one family each. Every macro read path is broken into its clock arrivals,
read delay, wire and setup.
"""

import argparse
import collections
import csv
import pathlib
import re
import sys

from rst_table import table

CORNERS = ("slow", "typ", "fast")


def fail(message):
    print(f"whatif report: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def family(point):
    """Register family of a path's start or end point."""
    name, _, pin = point.partition("/")
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    name = re.sub(r"u_seg\d", "u_segN", name)
    name = re.sub(r"\b(even|odd)(_capture_q|\.u_macro)", r"even/odd\2", name)
    name = re.sub(r"u_(even|odd)\.u_macro", "u_even/odd.u_macro", name)
    if pin.startswith("A_DOUT"):
        return name + "/A_DOUT"
    if pin in ("RESET_B",):
        return name + "/" + pin
    return name


def classes(rows):
    found = collections.defaultdict(list)
    for row in rows:
        key = (family(row["start"]), family(row["end"]))
        found[key].append(row)
    return found


def place(rows):
    xs = [float(row["end_x"]) for row in rows]
    ys = [float(row["end_y"]) for row in rows]
    return f"x {min(xs):.0f}-{max(xs):.0f}, y {min(ys):.0f}-{max(ys):.0f}"


# ==================================================================
# Read paths
# ==================================================================
POINT = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def read_parts(block):
    """Parts of one macro's worst A_DOUT path from a full_clock_expanded report."""
    launch, capture = block.split("data arrival time", 1)
    parts = {}
    for line in launch.splitlines():
        match = POINT.match(line)
        if not match:
            continue
        slew, delay, time, pin, cell = match.groups()
        if pin.endswith("/A_CLK"):
            parts["macro_clock"] = float(time)
            parts["clock_slew"] = float(slew)
        elif "/A_DOUT" in pin:
            parts["read"] = float(delay)
            parts["read_end"] = float(time)
            parts["dout_pin"] = pin
        elif pin.endswith("/D"):
            parts["data_arrival"] = float(time)
            parts["data_slew"] = float(slew)
            parts["capture"] = pin.rsplit("/", 1)[0]
    for line in capture.splitlines():
        match = POINT.match(line)
        if match and match.group(4).endswith("/CLK"):
            parts["capture_clock"] = float(match.group(3))
            parts["capture_cell"] = match.group(5)
    period = re.search(r"^\s*([\d.]+)\s+([\d.]+)\s+clock \S+ \(rise edge\)", capture, re.M)
    pessimism = re.search(r"(-?[\d.]+)\s+[\d.]+\s+clock reconvergence pessimism", capture)
    uncertainty = re.search(r"(-?[\d.]+)\s+[\d.]+\s+clock uncertainty", capture)
    setup = re.search(r"(-?[\d.]+)\s+[\d.]+\s+library setup time", capture)
    slack = re.search(r"(-?[\d.]+)\s+slack", capture)
    for name, match in (("period", period), ("pessimism", pessimism), ("uncertainty", uncertainty),
                        ("setup", setup), ("slack", slack)):
        if not match:
            fail(f"no {name} in a read path report")
        parts[name] = float(match.group(1))
    needed = ("macro_clock", "clock_slew", "read", "data_arrival", "capture_clock")
    missing = [name for name in needed if name not in parts]
    if missing:
        fail(f"read path report lacks {', '.join(missing)}")
    parts["capture_clock"] -= parts["period"]
    parts["wire"] = parts["data_arrival"] - parts["read_end"]
    parts["setup"] = -parts["setup"]
    parts["uncertainty"] = -parts["uncertainty"]
    parts["used"] = parts["period"] - parts["slack"]
    return parts


def enable_slack(block):
    slack = re.search(r"(-?[\d.]+)\s+slack", block)
    setup = re.search(r"(-?[\d.]+)\s+[\d.]+\s+library setup time", block)
    end = re.search(r"(\S+/A_[MW]EN) \(", block)
    if not (slack and setup and end):
        fail("an enable path report lacks its slack, setup or end pin")
    return end.group(1).rsplit("/", 1)[1], float(slack.group(1)), -float(setup.group(1))


def read_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    blocks = re.split(r"^==== ", path.read_text(), flags=re.M)[1:]
    reads, enables = {}, {}
    for block in blocks:
        title, _, body = block.partition("\n")
        if title.endswith(" enables"):
            enables[title.split()[0]] = enable_slack(body)
        else:
            reads[title.strip()] = read_parts(body)
    if not reads:
        fail(f"{path} holds no read path")
    return reads, enables


# ==================================================================
# Report
# ==================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path, help="what-if folder of one constraint set")
    parser.add_argument("--title", required=True)
    parser.add_argument("--margin", type=float, default=0.62, help="class listing bound, ns")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    text = [args.title, "=" * len(args.title), ""]

    summary = []
    for corner in CORNERS:
        path = args.folder / f"summary_{corner}.txt"
        if not path.is_file():
            fail(f"{path} is missing")
        for line in path.read_text().splitlines():
            match = re.match(r"(\w+) (setup|hold) worst (-?[\d.]+) total (-?[\d.]+) listed (\d+)$", line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            summary.append(match.groups())
    if len(summary) != 2 * len(CORNERS):
        fail("the summaries do not hold setup and hold at every corner")
    rows = read_table(args.folder / "endpoints_slow.tsv")
    failing = [row for row in rows if row["check"] == "setup" and float(row["slack"]) < 0]
    text += ["Worst and total negative slack by corner (ns), with the endpoints listed below the bound.", ""]
    text += [table(["Corner", "Check", "Worst", "Total negative", "Listed"], summary), ""]

    setup = [row for row in rows if row["check"] == "setup" and float(row["slack"]) < args.margin]
    found = classes(setup)
    listing = []
    for (start, end), members in sorted(found.items(), key=lambda item: min(float(r["slack"]) for r in item[1])):
        slacks = [float(row["slack"]) for row in members]
        missed = [slack for slack in slacks if slack < 0]
        listing.append([f"{start} to {end}", len(members), len(missed), f"{min(slacks):+.3f}",
                        f"{sum(missed):.3f}", place(members)])
    text += [f"Setup classes at the slow corner: endpoints within {args.margin} ns, those that fail, worst slack, "
             "total negative slack and where the endpoints lie (um).", ""]
    text += [table(["Class", "Endpoints", "Failing", "Worst", "TNS", "Endpoints at"], listing), ""]
    text += [f"{len(failing)} setup endpoints fail at the slow corner.", ""]

    groups = {corner: read_table(args.folder / f"groups_{corner}.tsv") for corner in CORNERS}
    names = [row["group"] for row in groups["slow"]]
    merged = []
    for name in names:
        line = [name]
        for corner in CORNERS:
            match = [row for row in groups[corner] if row["group"] == name]
            if len(match) != 1:
                fail(f"group {name} missing at {corner}")
            line += [match[0]["setup"], match[0]["hold"]]
        merged.append(line)
    text += ["Worst slack of each clock and port group by corner (ns).", ""]
    header = ["Group"] + [f"{corner} {check}" for corner in CORNERS for check in ("setup", "hold")]
    text += [table(header, merged), ""]

    reads, enables = read_report(args.folder / "read_paths_slow.rpt")
    parts = []
    for macro, part in sorted(reads.items()):
        name, enable, enable_setup = enables.get(macro, ("-", float("nan"), float("nan")))
        parts.append([macro, part["dout_pin"].rsplit("/", 1)[1], f"{part['macro_clock']:.3f}",
                      f"{part['capture_clock']:.3f}", f"{part['clock_slew']:.3f}", f"{part['read']:.3f}",
                      f"{part['wire']:.3f}", f"{part['data_slew']:.3f}", f"{part['setup']:.3f}",
                      f"{part['pessimism']:.3f}", f"{part['used']:.3f}", f"{part['slack']:+.3f}",
                      f"{name} {enable:+.3f}"])
    text += ["Worst read path of each macro at the slow corner (ns): macro clock arrival (late), capture register "
             "clock arrival (early), clock slew at A_CLK, read delay, buffers and wire from A_DOUT to D, slew at D, "
             "setup, clock reconvergence credit, the time that the path uses and its slack, and the worst "
             "enable path into the same macro.", ""]
    header = ["Macro", "Pin", "Macro clock", "Capture clock", "A_CLK slew", "Read", "Wire", "D slew", "Setup",
              "Credit", "Used", "Slack", "Enable"]
    text += [table(header, parts), ""]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))
    print(f"whatif report: {len(failing)} failing endpoints, {len(listing)} classes, written to {args.out}")


if __name__ == "__main__":
    main()
