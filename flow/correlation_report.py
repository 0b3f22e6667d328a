#!/usr/bin/env python3
# ------------------------------------------------------------------
# correlation_report.py
# Flow against sign-off slack, endpoint by endpoint
# ------------------------------------------------------------------
"""Compare the endpoint tables of flow/correlation.tcl with sign-off's sta.tsv.

Differences are the flow's slack minus sign-off's, in ns. A positive difference means that the flow
reads the endpoint more optimistically than sign-off.
"""

import argparse
import math
import pathlib
import statistics
import sys

from rst_table import table

CHECKS = {"max": "setup", "min": "hold"}


def fail(message):
    print(f"correlation report: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        fail(f"unparsed line {line_number} of {path}: slack {text!r}")
    if not math.isfinite(value):
        fail(f"unparsed line {line_number} of {path}: slack {text!r}")
    return value


# ==================================================================
# Tables
# ==================================================================
def read_flow(path, corner):
    """{check: {endpoint: slack}} of one corner of the flow."""
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {check: {} for check in CHECKS.values()}
    with path.open() as handle:
        header = handle.readline().rstrip("\n")
        if header != "check\tcorner\tendpoint\tslack":
            fail(f"unparsed header of {path}: {header!r}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in slacks or fields[1] != corner or not fields[2]:
                fail(f"unparsed line {line_number} of {path}: {line.rstrip()!r}")
            check, _, endpoint, slack = fields
            if endpoint in slacks[check]:
                fail(f"{endpoint} stands twice as a {check} endpoint in {path}")
            slacks[check][endpoint] = number(slack, path, line_number)
    for check, table in slacks.items():
        if not table:
            fail(f"{path} holds no {check} endpoint")
    return slacks


def read_signoff(path):
    """{check: {endpoint: slack}} from the slack lines of sign-off's table."""
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {check: {} for check in CHECKS.values()}
    ended = False
    with path.open() as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in CHECKS or not fields[5]:
                fail(f"unparsed line {line_number} of {path}: {line.rstrip()!r}")
            check = CHECKS[fields[1]]
            endpoint = fields[5]
            slack = number(fields[4], path, line_number)
            slacks[check][endpoint] = min(slack, slacks[check].get(endpoint, slack))
    # Sign-off writes the end line last, so a table cut short is caught here.
    if not ended:
        fail(f"{path} has no end line")
    for check, table in slacks.items():
        if not table:
            fail(f"{path} holds no {check} slack")
    return slacks


def signoff_table(run, mode, corner):
    folders = sorted((run / "timing" / mode).glob(f"{corner}_*"))
    if len(folders) != 1:
        fail(f"{len(folders)} sign-off corners of {mode} start with {corner}_ in {run}")
    return folders[0].name, read_signoff(folders[0] / "sta.tsv")


def worst(table, count):
    return sorted(table, key=lambda endpoint: (table[endpoint], endpoint))[:count]


# ==================================================================
# Statistics
# ==================================================================
def compare(endpoints, flow, signoff, tolerance):
    pairs = [(endpoint, flow[endpoint] - signoff[endpoint]) for endpoint in endpoints
             if endpoint in flow and endpoint in signoff]
    differences = [difference for _, difference in pairs]
    if not differences:
        return {"matched": 0}
    return {
        "matched": len(differences),
        "mean": statistics.fmean(differences),
        "median": statistics.median(differences),
        "largest": max(differences),
        "smallest": min(differences),
        "within": sum(abs(difference) <= tolerance + 1e-9 for difference in differences),
        "pairs": pairs,
    }


def row(corner, check, listed, result, count):
    if not result["matched"]:
        return [corner, check, listed, f"0/{count}", "-", "-", "-", "-", "-"]
    return [corner, check, listed, f"{result['matched']}/{count}", f"{result['mean']:+.3f}",
            f"{result['median']:+.3f}", f"{result['largest']:+.3f}", f"{result['smallest']:+.3f}",
            f"{result['within']}"]


# ==================================================================
# Report
# ==================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow", type=pathlib.Path, help="folder of correlation.tcl's tables")
    parser.add_argument("signoff", type=pathlib.Path, help="sign-off run folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--count", type=int, default=100, help="worst endpoints compared per side")
    parser.add_argument("--tolerance", type=float, default=0.025, help="agreement bound, ns")
    parser.add_argument("--title", required=True, help="numbered section title")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    bound = round(args.tolerance * 1000)
    summary, listing, largest, lines = [], [], [], []
    for corner in args.corners.split(","):
        flow = read_flow(args.flow / f"endpoints_{corner}.tsv", corner)
        signoff_corner, signoff = signoff_table(args.signoff, args.mode, corner)
        parts = []
        for check in CHECKS.values():
            theirs = worst(signoff[check], args.count)
            missing = [endpoint for endpoint in theirs if endpoint not in flow[check]]
            if missing:
                fail(f"{len(missing)} of sign-off's worst {check} endpoints at {signoff_corner} are missing from "
                     f"the flow's table, such as {missing[0]}")
            # Endpoints that sign-off does not time (the scan enables, which the flow leaves free) are
            # counted apart and kept out of the flow's list.
            shared = {endpoint: slack for endpoint, slack in flow[check].items() if endpoint in signoff[check]}
            ours = worst(shared, args.count)
            by_signoff = compare(theirs, flow[check], signoff[check], args.tolerance)
            by_flow = compare(ours, flow[check], signoff[check], args.tolerance)
            listing.append(row(corner, check, "sign-off", by_signoff, len(theirs)))
            listing.append(row(corner, check, "flow", by_flow, len(ours)))
            summary.append([corner, signoff_corner, check, f"{min(flow[check].values()):+.3f}",
                            f"{min(signoff[check].values()):+.3f}", len(flow[check]), len(signoff[check]),
                            len(flow[check]) - len(shared), len(signoff[check]) - len(shared)])

            pairs = dict(by_signoff["pairs"])
            pairs.update(by_flow.get("pairs", []))
            for endpoint, difference in sorted(pairs.items(), key=lambda item: (-abs(item[1]), item[0]))[:5]:
                largest.append([corner, check, endpoint, f"{flow[check][endpoint]:+.3f}",
                                f"{signoff[check][endpoint]:+.3f}", f"{difference:+.3f}"])
            parts.append(f"{check} mean {by_signoff['mean']:+.3f} median {by_signoff['median']:+.3f} "
                        f"max {by_signoff['largest']:+.3f} min {by_signoff['smallest']:+.3f} ns, "
                        f"{by_signoff['within']}/{len(theirs)} within {bound} ps")
        lines.append(f"correlation: {corner} " + ", ".join(parts))

    text = [args.title, "-" * len(args.title), ""]
    text += [f"The flow's slack is compared with sign-off's at each corner of mode {args.mode}, endpoint by "
             "endpoint, and each difference is the flow's slack minus sign-off's. Setup takes in the recovery "
             "and output checks, and hold the removal and output checks, as sign-off's table does.", ""]
    text += ["The worst slack and the endpoint count of each side are given below (ns), with the endpoints "
             "that only one side times.", ""]
    text += [table(["Corner", "Sign-off corner", "Check", "Flow worst", "Sign-off worst", "Flow endpoints",
                    "Sign-off endpoints", "Flow only", "Sign-off only"], summary), ""]
    text += [f"The differences over the worst {args.count} endpoints of each side are given below (ns), with the "
             f"count that agrees within {bound} ps. The flow's list is drawn from the endpoints that sign-off "
             "also times.", ""]
    text += [table(["Corner", "Check", "Worst of", "Matched", "Mean", "Median", "Largest", "Smallest",
                    f"Within {bound} ps"], listing), ""]
    text += ["The five largest differences of each corner and check, over both lists, are given below (ns).", ""]
    text += [table(["Corner", "Check", "Endpoint", "Flow", "Sign-off", "Difference"], largest), ""]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))
    for line in lines:
        print(line)


if __name__ == "__main__":
    main()
