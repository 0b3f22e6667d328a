#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_check.py
# Spare-cell groups of the routed layout against their rules
# ------------------------------------------------------------------

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

# Cells of one group by label
GROUP = {
    "inv0":  "sg13g2_inv_1",
    "inv1":  "sg13g2_inv_1",
    "nand0": "sg13g2_nand2_1",
    "nand1": "sg13g2_nand2_1",
    "nor0":  "sg13g2_nor2_1",
    "nor1":  "sg13g2_nor2_1",
    "aoi":   "sg13g2_a21oi_1",
    "oai":   "sg13g2_o21ai_1",
    "mux":   "sg13g2_mux2_1",
    "xor":   "sg13g2_xor2_1",
    "buf":   "sg13g2_buf_2",
    "flop0": "sg13g2_sdfrbp_1",
    "flop1": "sg13g2_sdfrbp_1",
    "tie0":  "sg13g2_tielo",
    "tie1":  "sg13g2_tielo",
    "tie2":  "sg13g2_tielo",
    "tie3":  "sg13g2_tielo",
}
TIE_MASTER  = "sg13g2_tielo"
TIE_PIN     = "L_LO"
# Fanout limit of the tie cell in the liberty
TIE_FANOUT  = 8
FLOP_MASTER = "sg13g2_sdfrbp_1"
FLOP_INPUTS = ("SCD", "SCE", "D", "CLK", "RESET_B")
RADIUS_UM   = 40.0
MACRO       = "RM_IHPSG13_1P_256x64_c2_bm_bist"
MACROS      = 7
# Offenders named in one miss line
LISTED      = 4

USED_HEADER = "instance,group,master,bit,pin,net"

SPARE_NAME = re.compile(r"spare_(\d\d)_([a-z]+\d?)$")
TIE_NET    = re.compile(r"spare_(\d\d)_low[0-3]$")
NUMBER     = re.compile(r"-?\d+(\.\d+)?$")

SECTIONS = ("COMPONENTS", "NETS", "BLOCKAGES")
TURNED   = {"E", "W", "FE", "FW"}
# Orientations that keep a macro's bottom edge at the bottom
UPRIGHT  = {"N", "FN"}


class Fault(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"{what} cannot be read: {path}")
    return path.read_text()


# ==================================================================
# LEF
# ==================================================================
class Pin:
    def __init__(self):
        self.direction = None
        self.use = "SIGNAL"
        self.rects = []


class Master:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}

    def signal_pins(self, direction):
        return [name for name, pin in self.pins.items() if pin.direction == direction and pin.use not in ("POWER", "GROUND")]

    def inputs(self):
        return self.signal_pins("INPUT")

    def outputs(self):
        return self.signal_pins("OUTPUT")


def read_lef(path, what):
    masters = {}
    sites = {}
    master = pin = site = None
    skipped = None
    for number, line in enumerate(read_text(path, what).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        try:
            if skipped:
                if words[:2] == ["END", skipped] or (skipped == "OBS" and words == ["END"]):
                    skipped = None
            elif site:
                if key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", site]:
                    site = None
            elif pin:
                if key == "DIRECTION":
                    master.pins[pin].direction = words[1]
                elif key == "USE":
                    master.pins[pin].use = words[1]
                elif key == "RECT":
                    master.pins[pin].rects.append(tuple(float(word) for word in words[-5:-1]))
                elif words[:2] == ["END", pin]:
                    pin = None
            elif master:
                if key == "SIZE":
                    master.size = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = Pin()
                elif key == "OBS":
                    skipped = "OBS"
                elif words[:2] == ["END", master.name]:
                    master = None
            elif key == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif key == "SITE":
                site = words[1]
            elif key == "PROPERTYDEFINITIONS":
                skipped = key
        except (IndexError, ValueError):
            raise Fault(f"{what} line {number} cannot be read: {line.strip()[:60]}")
    if master or pin or site or skipped:
        raise Fault(f"{what} ends inside a block: {path}")
    for name, master in masters.items():
        if master.size is None:
            raise Fault(f"{what}: {name} has no SIZE")
    return masters, sites


# ==================================================================
# DEF
# ==================================================================
class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0
        self.orient = "N"


class Layout:
    def __init__(self):
        self.scale = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.blockages = []
        self.ports = {}
        self.sections = set()


def points(words, number):
    """The (x y) pairs of a RECT or POLYGON, in DEF units."""
    found = []
    for index, word in enumerate(words):
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            if x == "*":
                x = found[-1][0]
            if y == "*":
                y = found[-1][1]
            found.append((int(x), int(y)))
    return found


def take_component(layout, words, number):
    component = Component(words[1], words[2])
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            component.status = word
            component.x, component.y = int(words[index + 2]), int(words[index + 3])
            component.orient = words[index + 5]
    if component.name in layout.components:
        raise Fault(f"DEF line {number}: component {component.name} appears twice")
    layout.components[component.name] = component


def take_net(layout, words, number):
    pins = []
    body = words[2:]
    if len(body) % 4:
        raise Fault(f"DEF line {number}: the pins of net {words[1]} cannot be read")
    for index in range(0, len(body), 4):
        group = body[index:index + 4]
        if group[0] != "(" or group[3] != ")":
            raise Fault(f"DEF line {number}: the pins of net {words[1]} cannot be read")
        pins.append((group[1], group[2]))
    if words[1] in layout.nets:
        raise Fault(f"DEF line {number}: net {words[1]} appears twice")
    layout.nets[words[1]] = pins


def take_blockage(layout, words, number):
    if words[1] != "PLACEMENT":
        return
    boxes = []
    for index, word in enumerate(words):
        if word not in ("RECT", "POLYGON"):
            continue
        end = index + 1
        while end < len(words) and words[end] not in ("RECT", "POLYGON", "+"):
            end += 1
        corners = points(words[index + 1:end], number)
        if len(corners) < 2:
            raise Fault(f"DEF line {number}: a placement blockage shape cannot be read")
        # A polygon is held to its bounding box, which errs on the safe side.
        xs = [x for x, _ in corners]
        ys = [y for _, y in corners]
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    if not boxes:
        raise Fault(f"DEF line {number}: a placement blockage has no shape")
    layout.blockages.extend(boxes)


def take_port(layout, words, number):
    if "DIRECTION" not in words[:-1]:
        raise Fault(f"DEF line {number}: port {words[1]} has no DIRECTION")
    layout.ports[words[1]] = words[words.index("DIRECTION") + 1]


TAKERS = {"COMPONENTS": take_component, "NETS": take_net, "BLOCKAGES": take_blockage, "PINS": take_port}


def read_def(path, ports=False):
    sections = SECTIONS + ("PINS",) if ports else SECTIONS
    path = Path(path)
    if not path.is_file():
        raise Fault(f"DEF cannot be read: {path}")
    layout = Layout()
    declared = {}
    counted = Counter()
    section = None
    words = []
    depth = 0
    skipping = False
    with path.open() as file:
        for number, line in enumerate(file, 1):
            try:
                if section is None:
                    fields = line.split()
                    if not fields:
                        continue
                    if fields[0] in sections:
                        section = fields[0]
                        declared[section] = int(fields[1])
                    elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        layout.scale = int(fields[3])
                    elif fields[0] == "ROW":
                        layout.rows.append((fields[2], int(fields[3]), int(fields[4]), int(fields[7]), int(fields[9]),
                                            int(fields[11]), int(fields[12])))
                    continue

                # Routing follows the pins of a net and is passed over up to the end of the statement.
                if skipping:
                    if not line.rstrip().endswith(";"):
                        continue
                    fields = [";"]
                else:
                    fields = line.replace(";", " ; ").split()
                if not words and fields[:2] == ["END", section]:
                    layout.sections.add(section)
                    section = None
                    continue
                for field in fields:
                    if field == ";":
                        if len(words) < 2 or words[0] != "-":
                            raise Fault(f"DEF line {number}: a {section} statement cannot be read")
                        TAKERS[section](layout, words, number)
                        counted[section] += 1
                        words = []
                        depth = 0
                        skipping = False
                    elif skipping:
                        continue
                    elif field == "+" and depth == 0 and section == "NETS":
                        skipping = True
                    else:
                        words.append(field)
                        depth += (field == "(") - (field == ")")
            except (IndexError, ValueError):
                raise Fault(f"DEF line {number} cannot be read: {line.strip()[:60]}")

    if section:
        raise Fault(f"DEF ends inside its {section} section")
    for name in sections:
        if name not in layout.sections:
            raise Fault(f"DEF has no {name} section")
        if counted[name] != declared[name]:
            raise Fault(f"DEF declares {declared[name]} {name} but holds {counted[name]}")
    if not layout.scale:
        raise Fault("DEF has no UNITS DISTANCE MICRONS")
    if not layout.rows:
        raise Fault("DEF has no ROW")
    return layout


# ==================================================================
# Geometry
# ==================================================================
def outline(component, master, scale):
    width, height = (round(size * scale) for size in master.size)
    if component.orient in TURNED:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def farthest_corner(box, x, y):
    return max(math.hypot(corner_x - x, corner_y - y) for corner_x in (box[0], box[2]) for corner_y in (box[1], box[3]))


def core_box(layout, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        if site not in sites:
            raise Fault(f"DEF rows are of site {site}, which the cell LEF lacks")
        width, height = (round(size * layout.scale) for size in sites[site])
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def pin_edge(master):
    """The edge of the macro on which all its signal pins lie."""
    height = master.size[1]
    rects = [rect for pin in master.pins.values() if pin.use not in ("POWER", "GROUND") for rect in pin.rects]
    if not rects:
        raise Fault(f"SRAM LEF: {master.name} has no signal pin shapes")
    if all(rect[1] <= 0.0 for rect in rects):
        return "bottom"
    if all(rect[3] >= height for rect in rects):
        return "top"
    raise Fault(f"SRAM LEF: the signal pins of {master.name} lie on neither its bottom nor its top edge")


def keep_outs(macros, master, scale, halo, channel, core):
    """Halo and channel of each macro, as (macro name, box) in DEF units."""
    edge = pin_edge(master)
    halos = []
    channels = []
    for macro in macros:
        if macro.orient in TURNED:
            raise Fault(f"{macro.name} is turned {macro.orient}, so its channel side is not known")
        x0, y0, x1, y1 = outline(macro, master, scale)
        halos.append((macro.name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
        facing = edge if macro.orient in UPRIGHT else {"bottom": "top", "top": "bottom"}[edge]
        if facing == "bottom":
            box = (x0 - halo, y0 - channel, x1 + halo, y0)
        else:
            box = (x0 - halo, y1, x1 + halo, y1 + channel)
        box = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
        channels.append((macro.name, box))
    return halos, channels


# ==================================================================
# Inputs
# ==================================================================
def read_settings(path):
    text = read_text(path, "settings")
    values = {}
    for name in ("halo", "channel"):
        match = re.search(rf"^\s*set\s+floorplan\({name}\)\s+(\S+)\s*$", text, re.M)
        if not match or not NUMBER.match(match[1]) or float(match[1]) <= 0:
            raise Fault(f"settings give no positive number for floorplan({name}): {path}")
        values[name] = float(match[1])
    return values["halo"], values["channel"]


def read_record(path):
    """Grid points by group number, in um, and the lines that were not understood."""
    groups = {}
    faults = []
    for number, line in enumerate(read_text(path, "record").splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if (len(words) == 4 and words[0] == "group" and re.fullmatch(r"\d\d", words[1])
                and NUMBER.match(words[2]) and NUMBER.match(words[3])):
            if words[1] in groups:
                faults.append(f"line {number} repeats group {words[1]}")
            groups[words[1]] = (float(words[2]), float(words[3]))
        else:
            faults.append(f"line {number} '{line.strip()[:40]}'")
    return groups, faults


def read_used(path):
    """Rows of the used-spare record, as (instance, group, master, bit, pin, net), and the lines not understood."""
    lines = read_text(path, "used record").splitlines()
    faults = []
    if not lines or lines[0].strip() != USED_HEADER:
        faults.append(f"line 1 is not the header {USED_HEADER}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.strip().split(",")
        if (len(fields) != 6 or not all(fields) or not SPARE_NAME.match(fields[0])
                or not re.fullmatch(r"\d\d", fields[1]) or not fields[3].isdigit()):
            faults.append(f"line {number} '{line.strip()[:40]}'")
            continue
        rows.append(tuple(fields))
    return rows, faults


# ==================================================================
# Report
# ==================================================================
class Report:
    def __init__(self):
        self.misses = 0

    def judge(self, condition, text, faults=()):
        faults = list(faults)
        if faults:
            more = f" and {len(faults) - LISTED} more" if len(faults) > LISTED else ""
            text = f"{text}: {', '.join(faults[:LISTED])}{more}"
        if condition and not faults:
            print(f"PASS  {text}")
        else:
            self.misses += 1
            print(f"MISS  {text}")


# ==================================================================
# Checks
# ==================================================================
def check_used(used, layout, spares, masters, connection, tie_group, report):
    """Spares that the ECO record lists, by name with their listed pins and nets."""
    rows, faults = used
    listed = {}
    bits = {}
    identity = []
    for instance, group, master, bit, pin, net in rows:
        if instance not in spares:
            identity.append(f"{instance} is not a spare cell of the DEF")
            continue
        spare_group, _, component = spares[instance]
        pins = listed.setdefault(instance, {})
        if group != spare_group:
            identity.append(f"{instance} is not of group {group}")
        if component.master != master:
            identity.append(f"{instance} is {component.master}, not {master}")
        signals = masters[component.master].inputs() + masters[component.master].outputs() \
            if component.master in masters else [pin]
        if component.master == TIE_MASTER:
            identity.append(f"{instance} is a tie cell")
        elif pin not in signals:
            identity.append(f"{instance} has no signal pin {pin}")
        if pin in pins:
            identity.append(f"{instance} {pin} listed twice")
        if bits.setdefault(instance, bit) != bit:
            identity.append(f"{instance} listed for bits {bits[instance]} and {bit}")
        pins[pin] = net
    report.judge(True, f"used record: {len(listed)} spares, {len(rows)} pins, every line understood", faults)
    report.judge(True, "used spares: each a logic spare of its listed group and master", identity)

    # Pins against the DEF
    misplaced = []
    tied = []
    incomplete = []
    for instance, pins in sorted(listed.items()):
        master = masters.get(spares[instance][2].master)
        for pin, net in sorted(pins.items()):
            if connection.get((instance, pin)) != net:
                misplaced.append(f"{instance} {pin} on {connection.get((instance, pin), 'no net')}, not {net}")
        if master is None or master.name == TIE_MASTER:
            continue
        for pin in master.inputs():
            net = connection.get((instance, pin))
            if net is None:
                incomplete.append(f"{instance} {pin} open")
            elif net in tie_group or TIE_NET.match(net):
                tied.append(f"{instance} {pin} on {net}")
        for pin in master.inputs() + master.outputs():
            if (instance, pin) in connection and pin not in pins:
                incomplete.append(f"{instance} {pin} on {connection[(instance, pin)]} not listed")
    report.judge(True, "used pins: each on its listed net", misplaced)
    report.judge(True, "used spares: no input on a tie net", tied)
    report.judge(True, "used spares: every input connected and every connected pin listed", incomplete)

    # Drivers and loads of the listed nets
    def roles(instance, pin):
        if instance == "PIN":
            if pin not in layout.ports:
                raise Fault(f"a net names port {pin}, which the DEF's PINS lacks")
            direction = layout.ports[pin]
            return direction in ("INPUT", "INOUT"), direction in ("OUTPUT", "INOUT")
        master = masters.get(layout.components[instance].master) if instance in layout.components else None
        if master is None or pin not in master.pins:
            raise Fault(f"a net names {instance} {pin}, which no master holds")
        direction = master.pins[pin].direction
        return direction in ("OUTPUT", "INOUT"), direction in ("INPUT", "INOUT")

    unconnected = []
    for instance, pins in sorted(listed.items()):
        master = masters.get(spares[instance][2].master)
        for pin, net in sorted(pins.items()):
            if net not in layout.nets or master is None or pin not in master.pins:
                continue
            others = [roles(*other) for other in layout.nets[net] if other[0] != instance]
            drivers = sum(drives for drives, _ in others)
            loads = sum(loaded for _, loaded in others)
            if pin in master.outputs():
                if not loads:
                    unconnected.append(f"{net} has no load besides {instance}")
                if drivers:
                    unconnected.append(f"{net} has {drivers} drivers besides {instance}")
            elif not drivers:
                unconnected.append(f"{net} has no driver besides {instance}")
    report.judge(True, "used nets: each with a driver and a load besides the spare", unconnected)
    return listed


def check(arguments, report):
    halo_um, channel_um = read_settings(arguments.settings)
    cell_masters, sites = read_lef(arguments.cell_lef, "cell LEF")
    sram_masters, _ = read_lef(arguments.sram_lef, "SRAM LEF")
    if MACRO not in sram_masters:
        raise Fault(f"SRAM LEF has no {MACRO}")
    for name in set(GROUP.values()):
        if name not in cell_masters:
            raise Fault(f"cell LEF has no {name}")
    masters = {**cell_masters, **sram_masters}
    record, record_faults = read_record(arguments.record)
    used = read_used(arguments.used) if arguments.used else None
    layout = read_def(arguments.layout, ports=used is not None)
    scale = layout.scale
    core = core_box(layout, sites)
    report.judge(True, f"settings: halo {halo_um:g} um, channel depth {channel_um:g} um")

    # Masters and macros
    unknown = [f"{name} ({component.master})" for name, component in layout.components.items()
               if component.master not in masters]
    report.judge(True, "masters: every component's master in the LEFs", unknown)
    macros = [component for component in layout.components.values() if component.master == MACRO]
    loose = [f"{macro.name} {macro.status}" for macro in macros if macro.status != "FIXED"]
    report.judge(len(macros) == MACROS, f"macros: {len(macros)} fixed instances of {MACRO} (planned {MACROS})", loose)
    halos, channels = keep_outs(macros, masters[MACRO], scale, round(halo_um * scale), round(channel_um * scale), core)

    # Groups
    report.judge(len(record) >= arguments.min_groups,
                 f"record: {len(record)} groups, at least {arguments.min_groups}")
    report.judge(True, "record: every line understood", record_faults)
    spares = {}
    strays = []
    for name, component in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            strays.append(f"{name} (not a spare name)")
            continue
        group, label = match.groups()
        if group not in record:
            strays.append(f"{name} (group {group} not recorded)")
        spares[name] = (group, label, component)
    members = {}
    for name, (group, label, component) in spares.items():
        members.setdefault(group, []).append(name)
    report.judge(bool(spares), f"group membership: {len(spares)} spare cells, each in a recorded group", strays)
    report.judge(True, "group membership: every recorded group has cells",
                 [group for group in sorted(record) if group not in members])
    unplaced = [f"{name} {spares[name][2].status}" for name in sorted(spares)
                if spares[name][2].status not in ("PLACED", "FIXED")]
    report.judge(True, "placement: every spare cell placed or fixed", unplaced)

    # Kinds
    planned = Counter(GROUP.values())
    for group in sorted(set(record) | set(members)):
        names = members.get(group, [])
        faults = []
        found = Counter()
        for name in sorted(names):
            _, label, component = spares[name]
            found[component.master] += 1
            if label not in GROUP:
                faults.append(f"{name} has no planned label")
            elif component.master != GROUP[label]:
                faults.append(f"{name} is {component.master}")
        for label in GROUP:
            if f"spare_{group}_{label}" not in spares:
                faults.append(f"no spare_{group}_{label}")
        for master in sorted(set(planned) | set(found)):
            if found[master] != planned[master]:
                faults.append(f"{master} {found[master]} of {planned[master]}")
        report.judge(True, f"group {group} cells: {len(names)} of the {len(GROUP)} planned", faults)

    # Connections of the spare pins
    connection = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance not in spares:
                continue
            master = masters.get(spares[instance][2].master)
            if master and pin not in master.pins:
                raise Fault(f"net {net} names pin {pin} of {instance}, which {master.name} lacks")
            if (instance, pin) in connection:
                raise Fault(f"{instance} {pin} is on nets {connection[(instance, pin)]} and {net}")
            connection[(instance, pin)] = net

    def is_tie(name):
        return spares[name][2].master == TIE_MASTER

    # Tie nets
    tie_group = {}
    driver_faults = []
    over = []
    foreign = []
    largest = 0
    for net, pins in layout.nets.items():
        named = TIE_NET.match(net)
        drivers = [(instance, pin) for instance, pin in pins
                   if instance in spares and is_tie(instance) and pin == TIE_PIN]
        if not drivers and not named:
            continue
        if len(drivers) != 1:
            driver_faults.append(f"{net} has {len(drivers)} tie drivers")
        driver_groups = {spares[instance][0] for instance, _ in drivers}
        group = named[1] if named else min(driver_groups)
        if not named:
            driver_faults.append(f"{drivers[0][0]} drives {net}, not a spare_{group}_low net")
        elif driver_groups - {group}:
            driver_faults.append(f"{net} driven from group {min(driver_groups - {group})}")
        tie_group[net] = group
        loads = [(instance, pin) for instance, pin in pins if (instance, pin) not in drivers]
        largest = max(largest, len(loads))
        if len(loads) > TIE_FANOUT:
            over.append(f"{net} drives {len(loads)}")
        for instance, pin in loads:
            if instance == "PIN":
                foreign.append(f"{net} reaches port {pin}")
            elif instance not in spares:
                foreign.append(f"{net} reaches {instance} {pin}")
            elif spares[instance][0] != group:
                foreign.append(f"{net} reaches {instance} {pin}")
            elif spares[instance][2].master not in masters:
                continue
            elif is_tie(instance) or pin not in masters[spares[instance][2].master].inputs():
                foreign.append(f"{net} reaches {instance} {pin}, not an input")

    # Used spares of the ECO record
    listed = {}
    if used is not None:
        listed = check_used(used, layout, spares, masters, connection, tie_group, report)

    # Inputs and outputs of the logic cells
    logic = [name for name in sorted(spares)
             if spares[name][2].master in masters and not is_tie(name) and name not in listed]
    open_inputs = []
    stray_inputs = []
    driven_outputs = []
    bad_pins = set()
    input_count = 0
    output_count = 0
    for name in logic:
        group, _, component = spares[name]
        master = masters[component.master]
        for pin in master.inputs():
            input_count += 1
            net = connection.get((name, pin))
            if net is None:
                open_inputs.append(f"{name} {pin}")
                bad_pins.add((name, pin))
            elif tie_group.get(net) != group:
                stray_inputs.append(f"{name} {pin} on {net}")
                bad_pins.add((name, pin))
        for pin in master.outputs():
            output_count += 1
            net = connection.get((name, pin))
            if net is not None and len(layout.nets[net]) > 1:
                driven_outputs.append(f"{name} {pin} on {net}")
                bad_pins.add((name, pin))
    report.judge(True, f"inputs: none open ({input_count} on the logic cells)", open_inputs)
    report.judge(True, "inputs: each on a tie net of its own group", stray_inputs)
    report.judge(bool(tie_group), f"tie nets: each driven by one tie cell of its own group ({len(tie_group)} nets)",
                 driver_faults)
    report.judge(True, f"tie fanout: at most {TIE_FANOUT} (largest {largest})", over)
    report.judge(True, "tie nets: only inputs of their own group as loads", foreign)
    report.judge(True, f"outputs: every spare output open ({output_count} on the logic cells)", driven_outputs)

    # A spare in use that the ECO record leaves out
    if used is not None:
        missing = []
        for name in logic:
            master = masters[spares[name][2].master]
            pins = [f"{pin} on {connection[(name, pin)]}" for pin in master.inputs()
                    if (name, pin) in connection and connection[(name, pin)] not in tie_group]
            pins += [f"{pin} on {connection[(name, pin)]}" for pin in master.outputs()
                     if (name, pin) in connection and len(layout.nets[connection[(name, pin)]]) > 1]
            if pins:
                missing.append(f"{name} ({', '.join(pins)})")
        report.judge(True, "used spares: none missing from the record", missing)

    # Spare flops
    flops = [name for name in logic if spares[name][2].master == FLOP_MASTER]
    chained = []
    for name in flops:
        pins = FLOP_INPUTS + tuple(masters[FLOP_MASTER].outputs())
        if any((name, pin) in bad_pins for pin in pins):
            chained.append(name)
    report.judge(True, f"spare flops: {len(flops)} on no scan chain ({', '.join(FLOP_INPUTS[:-1])} and "
                 f"{FLOP_INPUTS[-1]} tied low, {' and '.join(masters[FLOP_MASTER].outputs())} open)", chained)

    # Distance to the grid points
    boxes = {}
    for name, (group, _, component) in spares.items():
        if component.master in masters and component.status in ("PLACED", "FIXED"):
            boxes[name] = outline(component, masters[component.master], scale)
    radius = RADIUS_UM * scale
    farthest = (0.0, "")
    for group in sorted(record):
        x, y = (value * scale for value in record[group])
        reaches = sorted((farthest_corner(boxes[name], x, y), name) for name in members.get(group, []) if name in boxes)
        if not reaches:
            report.judge(False, f"group {group} distance: no placed cell")
            continue
        reach, name = reaches[-1]
        farthest = max(farthest, reaches[-1])
        beyond = sum(reach > radius for reach, _ in reaches)
        report.judge(not beyond, f"group {group} distance: farthest cell {reach / scale:.1f} um from "
                     f"({record[group][0]:.3f}, {record[group][1]:.3f}), {name}"
                     + (f", {beyond} beyond {RADIUS_UM:g} um" if beyond else ""))

    # Keep-outs, channels and blockages
    def inside(areas):
        return [f"{name} in {area}" for name, box in sorted(boxes.items())
                for area, shape in areas if overlaps(box, shape)]

    report.judge(True, "keep-outs: no spare cell in a macro halo", inside(halos))
    report.judge(True, "channels: no spare cell in a macro channel", inside(channels))
    blockages = [(f"blockage ({box[0] / scale:g}, {box[1] / scale:g})", box) for box in layout.blockages]
    report.judge(True, f"blockages: no spare cell on a placement blockage ({len(blockages)} blockages)",
                 inside(blockages))

    # Summary
    area = sum(masters[component.master].size[0] * masters[component.master].size[1]
               for _, _, component in spares.values() if component.master in masters)
    print(f"spare groups     {len(members)}")
    print(f"spare cells      {len(spares)}")
    print(f"spare flops      {len(flops)}")
    if used is not None:
        print(f"used spares      {len(listed)}")
    print(f"spare area       {area:.1f} um2")
    print(f"farthest cell    {farthest[0] / scale:.1f} um ({farthest[1]}), limit {RADIUS_UM:g} um")


def main():
    parser = argparse.ArgumentParser(description="Checks the spare-cell groups of a routed DEF.")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--record", required=True, help="grid record of the spare stage")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--settings", required=True, help="flow settings with floorplan(halo) and floorplan(channel)")
    parser.add_argument("--min-groups", type=int, required=True)
    parser.add_argument("--used", help="used-spare record of a metal-only ECO")
    arguments = parser.parse_args()

    report = Report()
    try:
        check(arguments, report)
    except Fault as fault:
        report.judge(False, str(fault))
    if report.misses:
        print(f"SPARE CHECK FAIL: {report.misses} misses")
        sys.exit(1)
    print("SPARE CHECK PASS")


if __name__ == "__main__":
    main()
