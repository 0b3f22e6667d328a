#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_estimate_report.py
# Macro clock estimate against extraction, tables
# ------------------------------------------------------------------
"""Tables of clock_estimate.tcl's results: arrivals by case, the error of each part of the macro
clock paths, and the resistance and capacitance per micron of the clock nets."""

import argparse
import csv
import os
import statistics
import sys

from rst_table import table

CASES = {
    "estimate": "(a) estimate, platform wire values",
    "trial": "(a') estimate, LEF cuts",
    "platform_cuts": "(b) extraction, platform cuts",
    "lef_cuts": "(c) extraction, LEF cuts",
}
PARTS = [
    ("tree", None, "tap_in"),
    ("tap buffer", "tap_in", "tap_out"),
    ("long wire", "tap_out", "near_in"),
    ("pin buffer", "near_in", "near_out"),
    ("pin wire", "near_out", "macro_clock"),
]


def fail(message):
    sys.exit(f"clock_estimate_report: FAIL: {message}")


def read_tsv(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


# ==================================================================
# SPEF
# ==================================================================
def spef_nets(path, wanted):
    """{net: (total capacitance in pF, sum of resistances in ohm)} for the named nets."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    scale = 1.0
    names = {}
    found = {}
    current = None
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if words[2] != "PF" and words[2].upper() != "PF":
                    fail(f"{path} is not in pF")
                scale = float(words[1])
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                current = name if name in wanted else None
                if current:
                    found[current] = [float(words[2]) * scale, 0.0]
                section = None
            elif current is None:
                if line.startswith("*") and not found and len(line.split()) == 2:
                    key, value = line.split()
                    if value in wanted:
                        names[key] = value
                continue
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif line.startswith("*"):
                section = None
            elif section == "res":
                found[current][1] += float(line.split()[3])
    missing = wanted - set(found)
    if missing:
        fail(f"{path} lacks {len(missing)} nets, such as {sorted(missing)[0]}")
    return found


def spef_path(folder, case, corner):
    for name in (f"{case}_{corner}.spef", f"{case}.{corner}.spef"):
        if os.path.isfile(os.path.join(folder, name)):
            return os.path.join(folder, name)
    fail(f"no SPEF of {case} at {corner} in {folder}")


# ==================================================================
# Tables
# ==================================================================
def add_table(lines, header, rows):
    lines += table(header, rows).split("\n") + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--reference", default="lef_cuts")
    parser.add_argument("--out")
    options = parser.parse_args()

    arrivals = read_tsv(os.path.join(options.folder, "arrivals.tsv"))
    nets = read_tsv(os.path.join(options.folder, "nets.tsv"))
    cases = [case for case in CASES if any(row["case"] == case for row in arrivals)]
    if options.reference not in cases or "estimate" not in cases:
        fail(f"the arrivals lack the estimate or {options.reference}")
    corners = sorted({row["corner"] for row in arrivals}, key=["slow", "typ", "fast"].index)
    index = {(row["case"], row["corner"], row["macro"]): row for row in arrivals}
    macros = sorted({row["macro"] for row in arrivals})
    lines = []

    # Arrivals by case
    for corner in corners:
        lines.append(f"Arrivals at the {corner} corner (ns), offset being the capture mean less the macro clock.")
        lines.append("")
        rows = []
        for case in cases:
            for macro in macros:
                row = index[(case, corner, macro)]
                rows.append([case, macro, row["macro_clock"][:5], row["capture_mean"][:5],
                             f"{float(row['offset']):+.3f}", row["core_mean"][:5], row["axi_mean"][:5]])
        add_table(lines, ["case", "macro", "macro", "capture", "offset", "clk_core", "clk_axi"], rows)

    # Errors of the parts of each macro clock path
    for corner in corners:
        for case in [case for case in cases if case != options.reference]:
            lines.append(f"Error of {case} against {options.reference} at {corner} (ns), each part's delay "
                         "and the offset, positive where the case is later or the offset larger.")
            lines.append("")
            rows = []
            for macro in macros:
                trial, truth = index[(case, corner, macro)], index[(options.reference, corner, macro)]
                cells = [macro]
                for _, start, end in PARTS:
                    def delay(row):
                        return float(row[end]) - (float(row[start]) if start else 0.0)
                    cells.append(f"{delay(trial) - delay(truth):+.3f}")
                cells.append(f"{float(trial['capture_mean']) - float(truth['capture_mean']):+.3f}")
                cells.append(f"{float(trial['offset']) - float(truth['offset']):+.3f}")
                rows.append(cells)
            first = index[(case, corner, macros[0])]
            truth = index[(options.reference, corner, macros[0])]
            rows.append(["clk_core mean"] + [""] * (len(PARTS) + 1)
                        + [f"{float(first['core_mean']) - float(truth['core_mean']):+.3f}"])
            rows.append(["clk_axi mean"] + [""] * (len(PARTS) + 1)
                        + [f"{float(first['axi_mean']) - float(truth['axi_mean']):+.3f}"])
            add_table(lines, ["macro"] + [part for part, _, _ in PARTS] + ["capture", "offset"], rows)

    # Resistance and capacitance of the clock nets
    wanted = {row["net"] for row in nets}
    spef_folder = os.path.join(options.folder, "spef")
    values = {case: spef_nets(spef_path(spef_folder, case, options.corner), wanted)
              for case in cases}
    lines.append(f"Macro clock nets at {options.corner}: routed length and layers, and capacitance (fF) and "
                 "resistance (ohm) of each case.")
    lines.append("")
    rows = []
    for row in nets:
        if row["role"] not in ("tree", "long", "short"):
            continue
        upper = max(("Metal2", "Metal3", "Metal4", "Metal5"), key=lambda layer: float(row[layer]))
        cells = [row["net"].replace("clknet_macro_", "").replace("_clk_core", ""), row["role"],
                 f"{float(row['bounding_um']):.0f}", f"{float(row['routed_um']):.0f}", upper]
        for case in cases:
            capacitance, resistance = values[case][row["net"]]
            cells += [f"{capacitance * 1000:.1f}", f"{resistance:.0f}"]
        rows.append(cells)
    header = ["net", "role", "span_um", "routed_um", "layer"]
    for case in cases:
        header += [f"C {case}", f"R {case}"]
    add_table(lines, header, rows)

    # Per micron of span and of routed length, by role
    lines.append(f"Clock nets at {options.corner}, summed by role: capacitance (fF/um) and resistance "
                 "(ohm/um) per micron of pin span and of routed wire.")
    lines.append("")
    rows = []
    for role in ("long", "short", "tree", "core", "axi"):
        members = [row for row in nets if row["role"] == role]
        members = list({row["net"]: row for row in members}.values())
        if not members:
            continue
        span = sum(float(row["bounding_um"]) for row in members)
        routed = sum(float(row["routed_um"]) for row in members)
        cuts = sum(int(row[layer]) for row in members for layer in ("Via1", "Via2", "Via3", "Via4", "TopVia1"))
        for case in cases:
            capacitance = sum(values[case][row["net"]][0] for row in members) * 1000
            resistance = sum(values[case][row["net"]][1] for row in members)
            rows.append([role, len(members), f"{span:.0f}", f"{routed:.0f}", cuts, case,
                         f"{capacitance / span:.4f}", f"{resistance / span:.3f}",
                         f"{capacitance / routed:.4f}", f"{resistance / routed:.3f}"])
    add_table(lines, ["role", "nets", "span_um", "routed_um", "cuts", "case", "C/span", "R/span", "C/routed",
                  "R/routed"], rows)

    text = "\n".join(lines)
    if options.out:
        with open(options.out, "w") as file:
            file.write(text)
    print(text)


if __name__ == "__main__":
    main()
