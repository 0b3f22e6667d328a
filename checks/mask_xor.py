# ------------------------------------------------------------------
# mask_xor.py
# Layer-by-layer XOR of two GDS releases
# ------------------------------------------------------------------
# Run as: klayout -zz -r checks/mask_xor.py -rd before=GDS -rd after=GDS -rd lyp=LYP -rd top=NAME
# -rd report=RPT [-rd threads=N], or with Python and the klayout module, the same names given as
# NAME=VALUE arguments.

import os
import re
import sys
import time
import xml.etree.ElementTree as tree

import pya

# Masks that a metal-only change may touch, with the purposes drawn on them
METAL_MASKS    = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4",
                  "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
METAL_PURPOSES = {"drawing", "pin", "text", "label"}
TILE_UM        = 400.0
MAX_THREADS    = 4
# Base layers named in one summary line
LISTED         = 6

SOURCE = re.compile(r"(\d+)/(\d+)(@\d+)?$")


class Fault(Exception):
    pass


# ==================================================================
# Inputs
# ==================================================================
def arguments():
    given = {}
    for key in ("before", "after", "lyp", "top", "report", "threads"):
        if key in globals():
            given[key] = globals()[key]
    for word in sys.argv[1:]:
        key, equal, value = word.partition("=")
        if equal:
            given[key] = value
    for key in ("before", "after", "lyp", "top", "report"):
        if not given.get(key):
            raise Fault(f"{key}=... is not given")
    try:
        given["threads"] = int(given.get("threads", MAX_THREADS))
    except ValueError:
        raise Fault(f"threads={given['threads']} is not a number")
    if not 1 <= given["threads"] <= MAX_THREADS:
        raise Fault(f"threads={given['threads']} is outside 1 to {MAX_THREADS}")
    return given


def read_names(path):
    """Layer names of the layer properties, by (layer, datatype)."""
    if not os.path.isfile(path):
        raise Fault(f"layer properties {path} cannot be read")
    try:
        root = tree.parse(path).getroot()
    except tree.ParseError as error:
        raise Fault(f"layer properties {path} cannot be parsed: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        name = (entry.findtext("name") or "").strip()
        match = SOURCE.match(source)
        if not match or not name:
            continue
        key = (int(match[1]), int(match[2]))
        if names.get(key, name) != name:
            raise Fault(f"layer properties name {key[0]}/{key[1]} twice, {names[key]} and {name}")
        names[key] = name
    if not names:
        raise Fault(f"layer properties {path} name no layer")
    return names


def read_layout(path, top_name, what):
    if not os.path.isfile(path):
        raise Fault(f"{what} GDS {path} cannot be read")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Fault(f"{what} GDS {path} cannot be read: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        raise Fault(f"{what} GDS {path} has no cell {top_name}")
    if top.bbox().empty():
        raise Fault(f"{what} GDS {path} has nothing drawn in {top_name}")

    # Shapes outside the top cell would not reach a mask and would go unseen.
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    if others:
        raise Fault(f"{what} GDS {path} has top cells besides {top_name}: {', '.join(others[:4])}")
    return layout, top


def kind_of(name):
    mask, _, purpose = name.partition(".")
    return "metal" if mask in METAL_MASKS and purpose in METAL_PURPOSES else "base"


# ==================================================================
# XOR
# ==================================================================
def shapes(layout, top, key):
    return top.begin_shapes_rec(layout.layer(*key))


def polygon_xor(before, after, keys, threads):
    """Merged XOR of each layer's polygons, as (count, area in um2, box in um)."""
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = before[0].dbu
    processor.tile_size(TILE_UM, TILE_UM)
    results = []
    for number, key in enumerate(keys):
        result = pya.Region()
        results.append(result)
        processor.input(f"before{number}", shapes(*before, key))
        processor.input(f"after{number}", shapes(*after, key))
        processor.output(f"out{number}", result)
        processor.queue(f"_output(out{number}, before{number} ^ after{number})")
    processor.execute("mask xor")

    found = {}
    dbu = before[0].dbu
    for key, result in zip(keys, results):
        # Tiles cut a shape at their edges, so the pieces are joined before they are counted.
        result.merge()
        found[key] = (result.count(), result.area() * dbu * dbu, result.bbox().to_dtype(dbu))
    return found


def texts(layout, top, key):
    counted = {}
    for text in pya.Texts(top.begin_shapes_rec(layout.layer(*key))).each():
        entry = (text.string, text.x, text.y)
        counted[entry] = counted.get(entry, 0) + 1
    return counted


def text_xor(before, after, key):
    first = texts(*before, key)
    second = texts(*after, key)
    return sum(abs(first.get(entry, 0) - second.get(entry, 0)) for entry in set(first) | set(second))


# ==================================================================
# Report
# ==================================================================
def compare(given, lines):
    names = read_names(given["lyp"])
    before = read_layout(given["before"], given["top"], "before")
    after = read_layout(given["after"], given["top"], "after")
    if abs(before[0].dbu - after[0].dbu) > 1e-9:
        raise Fault(f"database units differ, {before[0].dbu:g} and {after[0].dbu:g} um")
    keys = sorted({(info.layer, info.datatype) for layout, _ in (before, after)
                   for info in map(layout.get_info, layout.layer_indexes())})
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        raise Fault(f"layers without a name in {given['lyp']}: {', '.join(unnamed)}")

    found = polygon_xor(before, after, keys, given["threads"])
    lines.append(f"{'layer':<9}{'name':<22}{'class':<7}{'shapes':>8}{'area um2':>14}{'texts':>7}  result")
    changed = []
    differing = []
    misses = []
    for key in keys:
        name = names[key]
        kind = kind_of(name)
        count, area, box = found[key]
        moved = text_xor(before, after, key)
        if not count and not moved:
            result = "same"
        elif kind == "metal":
            result = "changed"
            changed.append(name)
        else:
            result = "MISS"
            differing.append(name)
            where = f", in ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f})" if count else ""
            misses.append(f"mask xor: base layer {name} ({key[0]}/{key[1]}) differs, {count} shapes, "
                          f"{area:.3f} um2, {moved} texts{where}")
        lines.append(f"{key[0]:>3}/{key[1]:<5}{name:<22}{kind:<7}{count:>8}{area:>14.3f}{moved:>7}  {result}")
    lines.append("")
    return keys, changed, differing, misses


def main():
    lines = []
    report = None
    try:
        given = arguments()
        report = given["report"]
        if os.path.exists(report):
            os.remove(report)
        lines += ["Mask XOR of two GDS releases", "",
                  f"before     {given['before']}",
                  f"after      {given['after']}",
                  f"top cell   {given['top']}",
                  f"names      {given['lyp']}",
                  f"tiles      {TILE_UM:g} um on {given['threads']} threads", ""]
        started = time.time()
        keys, changed, differing, misses = compare(given, lines)
        lines.append(f"{len(keys)} layers compared in {time.time() - started:.0f} s")
        masks = ", ".join(changed) if changed else "none"
        if differing:
            more = f" and {len(differing) - LISTED} more" if len(differing) > LISTED else ""
            summary = (f"mask xor: FAIL, base layers differ ({', '.join(differing[:LISTED])}{more}), "
                       f"metal masks changed ({masks})")
        else:
            summary = f"mask xor: PASS, {len(keys)} layers, no base layer differs, metal masks changed ({masks})"
        for line in misses:
            print(line)
    except Fault as fault:
        misses = [str(fault)]
        summary = f"mask xor: FAIL, {fault}"
    except Exception as error:
        misses = [repr(error)]
        summary = f"mask xor: FAIL, the check stopped: {error!r}"

    lines.append(summary)
    if report:
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        with open(report + ".new", "w") as file:
            file.write("\n".join(lines) + "\n")
        os.replace(report + ".new", report)
    print(summary)
    sys.exit(1 if misses else 0)


main()
