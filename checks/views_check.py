#!/usr/bin/env python3
# ------------------------------------------------------------------
# views_check.py
# Hand-off views held to the routed layout
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# The model may read at most this much better than the flat layout, or this much worse, in ns
OPTIMISTIC_NS = 0.010
PESSIMISTIC_NS = 0.050
# An opening in an obstruction may reach this far beyond its pin
WINDOW_UM = 1.0
# Half the width of a routed wire and its via landings, in DEF units, kept on the safe side
WIRE_HALF_WIDTH = 300
# A clock insertion arc of the model may differ from the flat layout by this much, in ns
INSERTION_NS = 0.025

INTERFACES = [
    ("trapezoid link", re.compile(r"trap_")),
    ("scan-start", re.compile(r"scan_start$")),
    ("beam output", re.compile(r"beam_")),
    ("AXI4-Lite", re.compile(r"axi_|irq$")),
    ("test", re.compile(r"dft_")),
    ("resets", re.compile(r"rst_")),
]
QUANTITIES = ["setup", "hold", "output_max", "output_min"]
EDGES = ["west", "north", "east", "south"]


class Fault(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"{path} is missing")
    return path.read_text()


def interface(port):
    for name, pattern in INTERFACES:
        if pattern.match(port):
            return name
    return None


# ==================================================================
# Wrapper for the model
# ==================================================================
def wrapper(args):
    text = read_text(args.netlist)
    module = re.search(rf"^module {re.escape(args.top)} \((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise Fault(f"{args.netlist} has no module {args.top}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(2), re.M)
    names = [name.strip() for name in module.group(1).split(",")]
    declared = [name for _, _, name in declarations]
    if not declarations or sorted(declared) != sorted(names):
        raise Fault(f"the ports of {args.top} in {args.netlist} could not be read")
    lines = [f"module {args.top}_views ({', '.join(names)});"]
    lines += [" ".join(["  " + kind, *([width.strip()] if width else []), name]) + ";" for kind, width, name in declarations]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {args.top} {args.instance} (\n    {connections});", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"views check: wrapper of {len(names)} ports written to {args.out}")


# ==================================================================
# Port timing of the model against the flat layout
# ==================================================================
def read_timing(path):
    text = read_text(path)
    rows = {}
    lines = text.splitlines()
    if not lines or lines[0] != "port,quantity,clock,value_ns":
        raise Fault(f"{path} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 4 or fields[1] not in QUANTITIES:
            raise Fault(f"{path}:{number}: unparsed line: {line}")
        try:
            value = float(fields[3])
        except ValueError:
            raise Fault(f"{path}:{number}: unparsed line: {line}")
        rows[(fields[0], fields[1])] = (fields[2], value)
    if not rows:
        raise Fault(f"{path} holds no port timing")
    return rows


def timing(args):
    faults, notes = [], []
    table = []
    for corner, flat_path, model_path in args.corner:
        flat = read_timing(flat_path)
        model = read_timing(model_path)
        for key in sorted(set(flat) ^ set(model)):
            side = "model" if key in flat else "flat layout"
            faults.append(f"{corner}: {key[0]} {key[1]} is not timed in the {side}")
        worst = {}
        for key in sorted(set(flat) & set(model)):
            port, quantity = key
            group = interface(port)
            if group is None:
                faults.append(f"{corner}: {port} belongs to no interface")
                continue
            if flat[key][0] != model[key][0]:
                faults.append(f"{corner}: {port} is timed against {flat[key][0]} flat and {model[key][0]} in the model")
            difference = model[key][1] - flat[key][1]
            earliest = quantity == "output_min"
            worse = -difference if earliest else difference
            if worse < -OPTIMISTIC_NS or worse > PESSIMISTIC_NS:
                faults.append(f"{corner}: {port} {quantity} {model[key][1]:.3f} ns in the model, "
                              f"{flat[key][1]:.3f} ns flat")
            elif worse > OPTIMISTIC_NS:
                notes.append(f"{corner}: {port} {quantity} {worse * 1000:.1f} ps pessimistic in the model")
            entry = worst.setdefault((group, quantity), {"flat": None, "model": None, "difference": 0.0, "ports": 0})
            for side, value in (("flat", flat[key][1]), ("model", model[key][1])):
                if entry[side] is None or (value < entry[side] if earliest else value > entry[side]):
                    entry[side] = value
            entry["ports"] += 1
            if abs(difference) > abs(entry["difference"]):
                entry["difference"] = difference
        for (group, quantity), entry in worst.items():
            table.append((corner, group, quantity, entry))

    names = {"setup": "setup", "hold": "hold", "output_max": "clock to output, max",
             "output_min": "clock to output, min"}
    order = [name for name, _ in INTERFACES]
    print(f"{'corner':6} {'interface':15} {'quantity':21} {'ports':>5} {'flat ns':>8} {'model ns':>8} {'worst diff':>10}")
    for corner, group, quantity, entry in sorted(table, key=lambda row: (row[0], order.index(row[1]),
                                                                          QUANTITIES.index(row[2]))):
        print(f"{corner:6} {group:15} {names[quantity]:21} {entry['ports']:5d} {entry['flat']:8.3f} "
              f"{entry['model']:8.3f} {entry['difference'] * 1000:+8.1f} ps")
    for name, _ in INTERFACES:
        if not any(row[1] == name for row in table):
            faults.append(f"the {name} interface has no timed port")
    for note in notes:
        print(f"note: {note}")
    bounds = f"{OPTIMISTIC_NS * 1000:.0f} ps better or {PESSIMISTIC_NS * 1000:.0f} ps worse"
    if faults:
        for fault in faults:
            print(f"MISS  {fault}")
        raise Fault(f"{len(faults)} ports unmatched or with the model over {bounds} than flat")
    print(f"views check: at every timed port the model reads at most {bounds} than the flat layout")


# ==================================================================
# Clock insertion of the model against the flat layout
# ==================================================================
LIBERTY_TOKENS = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;|(\S)')
TIME_UNITS = {"1ns": 1.0, "1ps": 0.001}


def read_liberty(path):
    """The library as nested groups, each (kind, name, attributes, groups)."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = ("root", "", {}, [])
    stack = [root]
    for match in LIBERTY_TOKENS.finditer(text):
        group, name, attribute, value, complex_name, complex_value, stray = match.groups()
        if stray:
            line = text.count("\n", 0, match.start()) + 1
            raise Fault(f"{path}:{line}: unparsed text at {text[match.start():match.start() + 40]!r}")
        if group:
            entry = (group, name.strip().strip('"'), {}, [])
            stack[-1][3].append(entry)
            stack.append(entry)
        elif attribute:
            stack[-1][2][attribute] = value.strip('"')
        elif complex_name:
            stack[-1][2][complex_name] = complex_value
        else:
            if len(stack) == 1:
                raise Fault(f"{path}: unbalanced braces")
            stack.pop()
    if len(stack) != 1 or len(root[3]) != 1 or root[3][0][0] != "library":
        raise Fault(f"{path} does not hold one library")
    return root[3][0]


def numbers(path, text):
    try:
        return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]
    except ValueError:
        raise Fault(f"{path}: unparsed numbers {text[:60]!r}")


def model_insertion(path):
    """The model's clock tree path arcs at an input transition of 0, as {(pin, analysis, edge): ns}."""
    library = read_liberty(path)
    scale = TIME_UNITS.get(library[2].get("time_unit"))
    if scale is None:
        raise Fault(f"{path}: time unit {library[2].get('time_unit')} is not read")
    templates = {name: attributes for kind, name, attributes, _ in library[3] if kind == "lu_table_template"}
    cells = [entry for entry in library[3] if entry[0] == "cell"]
    if len(cells) != 1:
        raise Fault(f"{path} holds {len(cells)} cells, not one")
    arcs = {}
    for kind, pin, _, groups in cells[0][3]:
        if kind != "pin":
            continue
        for timing_kind, _, attributes, tables in groups:
            if timing_kind != "timing" or attributes.get("timing_type") not in ("min_clock_tree_path",
                                                                                "max_clock_tree_path"):
                continue
            analysis = attributes["timing_type"][:3]
            if attributes.get("timing_sense") != "positive_unate":
                raise Fault(f"{path}: {pin} {attributes['timing_type']} is {attributes.get('timing_sense')}, "
                            f"not positive_unate")
            for table_kind, template, values, _ in tables:
                if table_kind not in ("cell_rise", "cell_fall"):
                    continue
                edge = table_kind[5:]
                name = f"{pin} {attributes['timing_type']} {edge}"
                axis = {**templates.get(template, {}), **values}
                if axis.get("variable_1") != "input_net_transition" or "variable_2" in axis or "index_1" not in axis:
                    raise Fault(f"{path}: {name} is not a table of input_net_transition alone")
                index = numbers(path, axis["index_1"])
                entries = numbers(path, values.get("values", ""))
                if not index or index[0] != 0.0:
                    raise Fault(f"{path}: {name} starts at an input transition of {index[:1]}, not 0")
                if len(entries) != len(index):
                    raise Fault(f"{path}: {name} has {len(entries)} values for {len(index)} transitions")
                if (pin, analysis, edge) in arcs:
                    raise Fault(f"{path}: {name} is given twice")
                arcs[(pin, analysis, edge)] = entries[0] * scale
    return arcs


def read_insertion(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0] != "clock,pin,analysis,edge,value_ns,sink":
        raise Fault(f"{path} has no header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",", 5)
        if len(fields) != 6 or fields[2] not in ("min", "max") or fields[3] not in ("rise", "fall"):
            raise Fault(f"{path}:{number}: unparsed line: {line}")
        try:
            value = float(fields[4])
        except ValueError:
            raise Fault(f"{path}:{number}: unparsed line: {line}")
        rows[(fields[1], fields[2], fields[3])] = (fields[0], value, fields[5])
    if not rows:
        raise Fault(f"{path} holds no clock insertion")
    return rows


def insertion(args):
    faults, table = [], []
    for corner, flat_path, model_path in args.corner:
        flat = read_insertion(flat_path)
        model = model_insertion(model_path)
        for key in sorted(set(flat) - set(model)):
            faults.append(f"{corner}: {key[0]} has no {key[1]}_clock_tree_path {key[2]} arc in the model")
        for key in sorted(set(model) - set(flat)):
            faults.append(f"{corner}: {key[0]} {key[1]}_clock_tree_path {key[2]} is not measured flat")
        for key in sorted(set(flat) & set(model), key=lambda key: (key[0], key[2] == "fall", key[1] == "max")):
            pin, analysis, edge = key
            clock, value, sink = flat[key]
            difference = model[key] - value
            table.append((corner, clock, f"{analysis} {edge}", value, model[key], difference, sink))
            if abs(difference) > INSERTION_NS:
                faults.append(f"{corner}: {clock} {analysis}_clock_tree_path {edge} {model[key]:.3f} ns in the "
                              f"model, {value:.3f} ns flat to {sink}")

    print(f"{'corner':6} {'clock':8} {'quantity':9} {'flat ns':>8} {'model ns':>8} {'difference':>10}  flat sink")
    for corner, clock, quantity, value, modelled, difference, sink in table:
        print(f"{corner:6} {clock:8} {quantity:9} {value:8.3f} {modelled:8.3f} {difference * 1000:+7.1f} ps  {sink}")
    if faults:
        for fault in faults:
            print(f"MISS  {fault}")
        raise Fault(f"{len(faults)} clock insertion arcs unmatched or over {INSERTION_NS * 1000:.0f} ps from flat")
    print(f"views check: every clock insertion arc of the models is within {INSERTION_NS * 1000:.0f} ps "
          f"of the flat layout")


# ==================================================================
# Constraint reads
# ==================================================================
def sdc_log(args):
    for path in args.log:
        text = read_text(path)
        if "VIEWS TIMING DONE" not in text:
            raise Fault(f"{path}: the session did not finish")
        read = re.search(r"^SDC READ BEGIN$(.*?)^SDC READ END$", text, re.S | re.M)
        if not read:
            raise Fault(f"{path}: the constraints were not read")
        warnings = [line for line in read.group(1).splitlines() if re.search(r"warning|error", line, re.I)]
        if warnings:
            raise Fault(f"{path}: {len(warnings)} warnings while reading, first: {warnings[0]}")
    print(f"views check: {len(args.log)} sessions read their constraints without a warning")


# ==================================================================
# Abstract, pin order and routed layout
# ==================================================================
def microns(text, scale):
    return round(float(text) * scale)


def read_lef(path, top):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}$", text, re.S | re.M)
    if not macro:
        raise Fault(f"{path} has no macro {top}")
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    scale = int(units.group(1)) if units else 1000
    size = None
    pins, obstructions = {}, {}
    pin = layer = section = None
    for raw in macro.group(1).splitlines():
        line = raw.strip()
        if not line:
            continue
        if match := re.fullmatch(r"SIZE ([\d.]+) BY ([\d.]+) ;", line):
            size = (microns(match.group(1), scale), microns(match.group(2), scale))
        elif match := re.fullmatch(r"PIN (\S+)", line):
            pin, section = match.group(1), "pin"
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif re.fullmatch(r"END (\S+)", line) and section == "pin":
            section = None
        elif line == "OBS":
            section = "obs"
        elif line == "END" and section == "obs":
            section = None
        elif match := re.fullmatch(r"DIRECTION (\w+) ;", line):
            pins[pin]["direction"] = match.group(1).lower()
        elif match := re.fullmatch(r"USE (\w+) ;", line):
            pins[pin]["use"] = match.group(1).lower()
        elif match := re.fullmatch(r"LAYER (\S+) ;", line):
            layer = match.group(1)
        elif match := re.fullmatch(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line):
            box = tuple(microns(value, scale) for value in match.groups())
            if section == "pin":
                pins[pin]["shapes"].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                raise Fault(f"{path}: a shape outside a pin or the obstructions: {line}")
        elif re.match(r"(FOREIGN|CLASS|ORIGIN|SYMMETRY|PORT|END$|ANTENNA)", line):
            pass
        else:
            raise Fault(f"{path}: unparsed line in {top}: {line}")
    if size is None:
        raise Fault(f"{path} gives no size")
    return scale, size, pins, obstructions


def read_pin_order(path, scale):
    text = read_text(path)
    lines = text.splitlines()
    header = "edge,order,pin,direction,clock,layer,x_min_um,y_min_um,x_max_um,y_max_um"
    if not lines or lines[0] != header:
        raise Fault(f"{path} does not start with {header}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 10 or fields[0] not in EDGES or not fields[1].isdigit() \
                or fields[3] not in ("input", "output") or not re.fullmatch(r"clk_\w+|-", fields[4]):
            raise Fault(f"{path}:{number}: unparsed line: {line}")
        try:
            box = tuple(microns(value, scale) for value in fields[6:])
        except ValueError:
            raise Fault(f"{path}:{number}: unparsed line: {line}")
        if fields[2] in rows:
            raise Fault(f"{path}:{number}: {fields[2]} is listed twice")
        rows[fields[2]] = {"edge": fields[0], "order": int(fields[1]), "direction": fields[3],
                           "clock": fields[4], "layer": fields[5], "box": box}
    return rows


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;$(.*?)^END {section}$", text, re.S | re.M)
    if not match:
        raise Fault(f"the DEF has no {section} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def orient_box(box, position, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
             "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    if orient not in turns:
        raise Fault(f"a DEF pin with orientation {orient}")
    moved = [turns[orient](x, y) for x, y in corners]
    xs = [x + position[0] for x, _ in moved]
    ys = [y + position[1] for _, y in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Fault(f"{path} gives no units or die area")
    pins = {}
    for statement in def_statements(text, "PINS"):
        name = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not name:
            raise Fault(f"{path}: unparsed pin: {statement[:80]}")
        entry = {"net": name.group(2), "shapes": []}
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        entry["direction"] = direction.group(1).lower() if direction else None
        entry["use"] = use.group(1).lower() if use else "signal"
        ports = re.split(r"\+ PORT", statement)
        for port in ports[1:] if len(ports) > 1 else [statement]:
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if layers and not placed:
                raise Fault(f"{path}: pin {name.group(1)} has a shape and no place")
            for layer, *box in layers:
                shape = orient_box(tuple(int(value) for value in box),
                                   (int(placed.group(1)), int(placed.group(2))), placed.group(3))
                entry["shapes"].append((layer, shape))
        if entry["use"] == "signal" and len(entry["shapes"]) != 1:
            raise Fault(f"{path}: pin {name.group(1)} has {len(entry['shapes'])} shapes")
        pins[name.group(1).replace("\\", "")] = entry
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins, text


def def_supply_straps(text, layer):
    straps = {}
    for statement in def_statements(text, "SPECIALNETS"):
        net = re.match(r"- (\S+)", statement).group(1)
        for width, x0, y0, x1, y1 in re.findall(
                rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                statement):
            half = int(width) // 2
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            xs = sorted((int(x0), int(x1)))
            ys = sorted((int(y0), int(y1)))
            if xs[0] == xs[1]:
                box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            elif ys[0] == ys[1]:
                box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            else:
                raise Fault(f"a diagonal {layer} strap on {net}")
            straps.setdefault(net, set()).add(box)
    return straps


def def_wires(text, layers):
    """Yields (net, layer, box) for every wire and via of the regular nets that lands on the named layers.
    Boxes are grown by WIRE_HALF_WIDTH, more than any wire or via enclosure of the kit."""
    for statement in def_statements(text, "NETS"):
        net = re.match(r"- (\S+)", statement).group(1)
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            match = re.match(r"\s*(Metal\d|TopMetal\d)\s+(.*)$", segment, re.S)
            if not match:
                raise Fault(f"unparsed route of {net}: {segment.strip()[:60]}")
            layer, rest = match.groups()
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
            x = y = None
            coordinates = []
            for px, py in points:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                coordinates.append((x, y))
            if not coordinates:
                continue
            shapes = [({layer}, coordinates)]
            via = re.search(r"\)\s+[Vv]ia(\d)\w*\s*(?:$|\+)", rest)
            if via:
                shapes.append(({f"Metal{via.group(1)}", f"Metal{int(via.group(1)) + 1}"}, coordinates[-1:]))
            for landed, points in shapes:
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                box = (min(xs) - WIRE_HALF_WIDTH, min(ys) - WIRE_HALF_WIDTH,
                       max(xs) + WIRE_HALF_WIDTH, max(ys) + WIRE_HALF_WIDTH)
                for name in landed & layers:
                    yield net, name, box


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def openings(die, rects):
    """The parts of the die that the rectangles leave open, as bounding boxes of connected rectangles."""
    ys = sorted({die[1], die[3], *(r[1] for r in rects), *(r[3] for r in rects)})
    pieces = []
    for low, high in zip(ys, ys[1:]):
        spans = sorted((r[0], r[2]) for r in rects if r[1] <= low and r[3] >= high)
        x = die[0]
        for x0, x1 in spans:
            if x0 > x:
                pieces.append((x, low, x0, high))
            x = max(x, x1)
        if x < die[2]:
            pieces.append((x, low, die[2], high))
    group = list(range(len(pieces)))

    def root(index):
        while group[index] != index:
            group[index] = group[group[index]]
            index = group[index]
        return index

    for first, a in enumerate(pieces):
        for second in range(first + 1, len(pieces)):
            b = pieces[second]
            if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                group[root(first)] = root(second)
    merged = {}
    for index, piece in enumerate(pieces):
        box = merged.get(root(index), piece)
        merged[root(index)] = (min(box[0], piece[0]), min(box[1], piece[1]), max(box[2], piece[2]),
                               max(box[3], piece[3]))
    return list(merged.values())


def pins(args):
    faults = []
    scale, size, lef_pins, obstructions = read_lef(args.lef, args.top)
    order = read_pin_order(args.pins, scale)
    units, die, def_pins, def_text = read_def(args.defn)
    if units != scale:
        raise Fault(f"the LEF counts {scale} units a micron and the DEF {units}")
    if (die[0], die[1]) != (0, 0) or (die[2], die[3]) != size:
        faults.append(f"the LEF's size {size} is not the DEF's die {die}")

    # Signal pins, three ways
    signal = {name for name, entry in def_pins.items() if entry["use"] == "signal"}
    lef_signal = {name for name, entry in lef_pins.items() if entry["use"] == "signal"}
    for name in sorted(signal ^ lef_signal):
        faults.append(f"{name} is a signal pin in the {'DEF' if name in signal else 'LEF'} only")
    for name in sorted(signal ^ set(order)):
        faults.append(f"{name} is a signal pin in the {'DEF' if name in signal else 'pin order'} only")
    for name in sorted(signal & lef_signal & set(order)):
        layer, box = def_pins[name]["shapes"][0]
        lef_shapes = lef_pins[name]["shapes"]
        row = order[name]
        if lef_shapes != [(layer, box)]:
            faults.append(f"{name}: LEF {lef_shapes} against DEF {layer} {box}")
        if (row["layer"], row["box"]) != (layer, box):
            faults.append(f"{name}: pin order {row['layer']} {row['box']} against DEF {layer} {box}")
        for kind, entry in (("LEF", lef_pins[name]), ("pin order", row)):
            if entry["direction"] != def_pins[name]["direction"]:
                faults.append(f"{name}: {kind} direction {entry['direction']} against {def_pins[name]['direction']}")
        edges = [edge for edge, touches in zip(EDGES, (box[0] == die[0], box[3] == die[3], box[2] == die[2],
                                                       box[1] == die[1])) if touches]
        if edges != [row["edge"]]:
            faults.append(f"{name}: pin order edge {row['edge']}, on the die's {' and '.join(edges) or 'inside'}")

    # Order along each edge, without gaps
    for edge in EDGES:
        rows = sorted((row for row in order.values() if row["edge"] == edge), key=lambda row: row["order"])
        if [row["order"] for row in rows] != list(range(1, len(rows) + 1)):
            faults.append(f"the {edge} edge is not numbered 1 to {len(rows)}")
        along = [row["box"][1] if edge in ("west", "east") else row["box"][0] for row in rows]
        if along != sorted(along) or len(set(along)) != len(along):
            faults.append(f"the pins of the {edge} edge are not in order along it")

    # Supply pins are the straps
    straps = def_supply_straps(def_text, args.strap_layer)
    supplies = {name: entry for name, entry in lef_pins.items() if entry["use"] in ("power", "ground")}
    if set(supplies) != set(straps):
        faults.append(f"LEF supply pins {sorted(supplies)} against DEF strap nets {sorted(straps)}")
    for name, entry in supplies.items():
        layers = {layer for layer, _ in entry["shapes"]}
        shapes = {box for _, box in entry["shapes"]}
        if layers != {args.strap_layer}:
            faults.append(f"supply pin {name} on {sorted(layers)}, not {args.strap_layer} alone")
        if shapes != straps.get(name, set()):
            faults.append(f"supply pin {name}: {len(shapes)} LEF shapes against {len(straps.get(name, ()))} "
                          f"{args.strap_layer} straps, {len(shapes ^ straps.get(name, set()))} unmatched")

    # Obstructions: every block layer closed but for windows at its own pins, nothing on the strap layer
    if args.strap_layer in obstructions:
        faults.append(f"{args.strap_layer} carries obstructions over the supply pins")
    for layer in args.layers:
        if layer not in obstructions:
            faults.append(f"{layer} has no obstruction")
            continue
        for rect in obstructions[layer]:
            if not inside(rect, die):
                faults.append(f"a {layer} obstruction {rect} leaves the die")
        for name, entry in lef_pins.items():
            for pin_layer, box in entry["shapes"]:
                if pin_layer == layer and any(overlaps(box, rect) for rect in obstructions[layer]):
                    faults.append(f"the {layer} obstruction covers pin {name}")
    windows = {}
    for layer in args.layers:
        for opening in openings(die, obstructions.get(layer, [])):
            owners = [name for name in signal if def_pins[name]["shapes"][0][0] == layer
                      and inside(def_pins[name]["shapes"][0][1], opening)]
            if len(owners) != 1:
                faults.append(f"an opening {opening} in the {layer} obstruction holds {len(owners)} pins")
                continue
            pin_box = def_pins[owners[0]]["shapes"][0][1]
            if not inside(opening, grow(pin_box, WINDOW_UM * scale)):
                faults.append(f"the opening {opening} round {owners[0]} is wider than {WINDOW_UM} um beyond it")
            windows.setdefault(layer, []).append((opening, def_pins[owners[0]]["net"]))
    open_area = sum((hole[2] - hole[0]) * (hole[3] - hole[1]) for entries in windows.values() for hole, _ in entries)
    intruders = 0
    checked = 0
    for net, layer, box in def_wires(def_text, set(windows)):
        checked += 1
        for hole, owner in windows[layer]:
            if overlaps(box, hole) and net != owner:
                intruders += 1
                if intruders <= 10:
                    faults.append(f"net {net} runs on {layer} in the opening of {owner} at {hole}")
    if intruders > 10:
        faults.append(f"{intruders - 10} more wires in pin openings")

    print(f"views check: {len(signal)} signal pins in the LEF, the pin order and the DEF; "
          f"{sum(len(entry['shapes']) for entry in supplies.values())} {args.strap_layer} supply straps; "
          f"{sum(len(entries) for entries in windows.values())} pin openings "
          f"({open_area / scale / scale:.1f} um2) in {len(args.layers)} obstructed layers, "
          f"{checked} wire pieces tested against them")
    if faults:
        for fault in faults:
            print(f"MISS  {fault}")
        raise Fault(f"{len(faults)} differences between the abstract, the pin order and the DEF")
    print("views check: abstract, pin order and DEF agree")



# ==================================================================
# Command line
# ==================================================================
def footprint(args):
    """The abstract has the size and the pins, with their directions and shapes, of a reference."""
    scale, size, pins, _ = read_lef(args.lef, args.top)
    _, reference_size, reference_pins, _ = read_lef(args.reference, args.top)
    misses = []
    if size != reference_size:
        misses.append(f"size {size[0] / scale} by {size[1] / scale} um against "
                      f"{reference_size[0] / scale} by {reference_size[1] / scale} um")
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in pins or name not in reference_pins:
            misses.append(f"{name}: only in {'the reference' if name in reference_pins else 'the abstract'}")
            continue
        pin, other = pins[name], reference_pins[name]
        if (pin["direction"], pin["use"]) != (other["direction"], other["use"]):
            misses.append(f"{name}: {pin['direction']} {pin['use']} against {other['direction']} {other['use']}")
        if sorted(pin["shapes"]) != sorted(other["shapes"]):
            misses.append(f"{name}: shapes {sorted(pin['shapes'])[:2]} against {sorted(other['shapes'])[:2]}")
    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        raise Fault(f"{len(misses)} differences between the abstract and {args.reference}")
    print(f"PASS  footprint {size[0] / scale} by {size[1] / scale} um and {len(pins)} pins equal to {args.reference}")


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views to the routed layout.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--instance", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=wrapper)
    command = commands.add_parser("timing")
    command.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "MODEL"))
    command.set_defaults(run=timing)
    command = commands.add_parser("insertion")
    command.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "MODEL"))
    command.set_defaults(run=insertion)
    command = commands.add_parser("sdc")
    command.add_argument("log", nargs="+")
    command.set_defaults(run=sdc_log)
    command = commands.add_parser("pins")
    command.add_argument("--top", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--pins", required=True)
    command.add_argument("--def", dest="defn", required=True)
    command.add_argument("--strap-layer", required=True)
    command.add_argument("--layers", nargs="+", required=True)
    command.set_defaults(run=pins)
    command = commands.add_parser("footprint")
    command.add_argument("--top", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--reference", required=True)
    command.set_defaults(run=footprint)
    args = parser.parse_args()
    try:
        args.run(args)
    except Fault as fault:
        print(f"views check: FAIL, {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
