# ------------------------------------------------------------------
# make_cases.py
# Bad spare-cell layouts that the spare check must refuse
# ------------------------------------------------------------------
# Usage: python3 make_cases.py [--used USED] DEF RECORD CELL_LEF SRAM_LEF SETTINGS FOLDER. Each case is a
# DEF, a grid record and the start of the line that the check must print for it, written to
# FOLDER/NAME.case. With --used, the cases take a used-spare record in place of the grid record, and a
# spare inverter put into use in the DEF is written beside them as used_good.def and used_good.csv.

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "checks"))
import spare_check  # noqa: E402

# A moved group goes at most this far sideways, in sites
MAX_SHIFT_SITES = 200


def write_case(folder, name, def_path, record_path, expected):
    case = folder / f"{name}.case"
    case.write_text(f"{def_path} {record_path} {expected}\n")


def section(text, name):
    start = text.index(f"\n{name} ") + 1
    return start, text.index(f"\nEND {name}", start)


def recount(text, name, change):
    pattern = re.compile(rf"^{name} (\d+) ;", re.M)
    counted, count = pattern.subn(lambda match: f"{name} {int(match[1]) + change} ;", text, count=1)
    if count != 1:
        sys.exit(f"make_cases: no {name} section in the DEF")
    return counted


# ==================================================================
# Components
# ==================================================================
def edit_component(text, name, edit):
    start, end = section(text, "COMPONENTS")
    pattern = re.compile(rf"^(\s*- {re.escape(name)} \S+ .*?)\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)(.*)$",
                         re.M)
    edited, count = pattern.subn(edit, text[start:end], count=1)
    if count != 1:
        sys.exit(f"make_cases: no placed component {name} in the DEF")
    return text[:start] + edited + text[end:]


def move(text, name, x, y):
    return edit_component(text, name, lambda match: f"{match[1]}+ PLACED ( {x} {y} ) {match[4]}{match[5]}")


def unplace(text, name):
    return edit_component(text, name, lambda match: f"{match[1]}+ UNPLACED{match[5]}")


def remove_component(text, name):
    text = edit_component(text, name, lambda match: "\0")
    return recount(text.replace("\0\n", "", 1), "COMPONENTS", -1)


# ==================================================================
# Nets
# ==================================================================
# A net statement holds no semicolon before its end, so the section is cut into statements there.
def split_nets(text):
    start, end = section(text, "NETS")
    body = text.index("\n", start) + 1
    statements = text[body:end].split(";")
    index = {}
    for number, statement in enumerate(statements):
        words = statement.split(None, 2)
        if len(words) >= 2 and words[0] == "-":
            index[words[1]] = number
    return text[:body], statements, text[end:], index


def pin_pattern(instance, pin):
    return re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)")


def remove_pin(statements, index, net, instance, pin):
    number = index[net]
    edited, count = pin_pattern(instance, pin).subn("", statements[number], count=1)
    if count != 1:
        sys.exit(f"make_cases: net {net} has no pin {instance} {pin}")
    statements[number] = edited


def add_pin(statements, index, net, instance, pin):
    number = index[net]
    statements[number] = re.sub(rf"(-\s+{re.escape(net)})", lambda match: f"{match[1]} ( {instance} {pin} )",
                                statements[number], count=1)


def join_nets(head, statements, tail):
    return head + ";".join(statements) + tail


def add_net(statements, net, pins):
    joined = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
    statements.insert(len(statements) - 1, f"\n    - {net} {joined} + USE SIGNAL ")


# ==================================================================
# Used spares
# ==================================================================
def write_used_cases(text, layout, layout_path, masters, groups, used_path, folder):
    """An idle spare inverter put in front of one load of a design net, and the records around it."""
    try:
        rows, faults = spare_check.read_used(used_path)
    except spare_check.Fault as fault:
        sys.exit(f"make_cases: {fault}")
    if faults:
        sys.exit(f"make_cases: the used record {used_path} has lines that are not understood")
    taken = {row[0] for row in rows}
    connection = {pin: net for net, pins in layout.nets.items() for pin in pins}

    def direction(instance, pin):
        return masters[layout.components[instance].master].pins[pin].direction

    # The first inverter whose input is still tied and whose output is open
    spare = next((f"spare_{group}_{label}" for group in groups for label in ("inv0", "inv1")
                  if f"spare_{group}_{label}" not in taken
                  and spare_check.TIE_NET.match(connection.get((f"spare_{group}_{label}", "A"), ""))
                  and (f"spare_{group}_{label}", "Y") not in connection), None)
    if spare is None:
        sys.exit("make_cases: no spare inverter is left tied and open")
    group = spare.split("_")[1]
    tie = connection[(spare, "A")]

    # A design net of standard cells with one driver and two loads or more
    def plain(net, pins):
        if len(pins) < 3 or any(instance == "PIN" or instance.startswith("spare_") or
                                layout.components[instance].master not in masters or
                                layout.components[instance].master == spare_check.MACRO for instance, _ in pins):
            return False
        directions = [direction(*pin) for pin in pins]
        return directions.count("OUTPUT") == 1 and directions.count("INPUT") == len(pins) - 1

    net = next((net for net, pins in layout.nets.items() if plain(net, pins)), None)
    if net is None:
        sys.exit("make_cases: no design net with one driver and two loads")
    load = next(pin for pin in layout.nets[net] if direction(*pin) == "INPUT")
    output = f"{spare}_y"

    head, statements, tail, index = split_nets(text)
    remove_pin(statements, index, tie, spare, "A")
    add_pin(statements, index, net, spare, "A")
    remove_pin(statements, index, net, *load)
    add_net(statements, output, [(spare, "Y"), load])
    (folder / "used_good.def").write_text(recount(join_nets(head, statements, tail), "NETS", 1))

    lines = used_path.read_text().splitlines()
    recorded = "\n".join(lines) + "\n"
    master = layout.components[spare].master
    added = recorded + f"{spare},{group},{master},0,A,{net}\n{spare},{group},{master},0,Y,{output}\n"
    (folder / "used_good.csv").write_text(added)
    (folder / "used_same.csv").write_text(recorded)
    odd = folder / "used_odd.csv"
    odd.write_text(added + f"{spare},{group},{master},0,A\n")
    absent = folder / "used_missing.csv"
    absent.unlink(missing_ok=True)
    used_layout = folder / "used_good.def"
    spares = len(taken) + 1
    pins = len(rows) + 2

    # Inverter in use but not recorded, recorded but left tied, a short line and no record at all
    write_case(folder, "used_unrecorded", used_layout, folder / "used_same.csv",
               "MISS  used spares: none missing from the record")
    write_case(folder, "recorded_tied", layout_path, folder / "used_good.csv",
               "MISS  used spares: no input on a tie net")
    write_case(folder, "used_odd_line", used_layout, odd,
               f"MISS  used record: {spares} spares, {pins} pins, every line understood")
    write_case(folder, "used_missing", used_layout, absent, "MISS  used record cannot be read")


# ==================================================================
# Geometry
# ==================================================================
def centred(box, master, scale):
    width, height = (round(size * scale) for size in master.size)
    return ((box[0] + box[2] - width) // 2, (box[1] + box[3] - height) // 2)


def clear_of(box, areas):
    return not any(spare_check.overlaps(box, area) for area in areas)


def main():
    arguments = sys.argv[1:]
    used_path = None
    if arguments[:1] == ["--used"] and len(arguments) > 1:
        used_path = pathlib.Path(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 6:
        sys.exit("usage: make_cases.py [--used USED] DEF RECORD CELL_LEF SRAM_LEF SETTINGS FOLDER")
    arguments = [pathlib.Path(argument) for argument in arguments]
    layout_path, record_path, cell_lef, sram_lef, settings, folder = arguments
    folder.mkdir(parents=True, exist_ok=True)
    try:
        halo_um, channel_um = spare_check.read_settings(settings)
        masters, sites = spare_check.read_lef(cell_lef, "cell LEF")
        sram, _ = spare_check.read_lef(sram_lef, "SRAM LEF")
        record, faults = spare_check.read_record(record_path)
        layout = spare_check.read_def(layout_path)
    except spare_check.Fault as fault:
        sys.exit(f"make_cases: {fault}")
    if faults or len(record) < 10:
        sys.exit(f"make_cases: the record needs 10 groups and every line understood, {len(record)} groups read")
    masters.update(sram)
    scale = layout.scale
    core = spare_check.core_box(layout, sites)
    macros = [component for component in layout.components.values() if component.master == spare_check.MACRO]
    halos, channels = spare_check.keep_outs(macros, masters[spare_check.MACRO], scale, round(halo_um * scale),
                                            round(channel_um * scale), core)
    halos = [box for _, box in halos]
    channels = [box for _, box in channels]
    blockages = layout.blockages
    site = round(sites["CoreSite"][0] * scale)
    text = layout_path.read_text()
    groups = sorted(record)

    def cell(group, label):
        return f"spare_{group}_{label}"

    def net_of(instance, pin):
        for net, pins in layout.nets.items():
            if (instance, pin) in pins:
                return net
        sys.exit(f"make_cases: {instance} {pin} is on no net")

    def outline(name):
        return spare_check.outline(layout.components[name], masters[layout.components[name].master], scale)

    def write_def(name, changed, expected):
        path = folder / f"{name}.def"
        path.write_text(changed)
        write_case(folder, name, path, record_path, expected)

    if used_path:
        write_used_cases(text, layout, layout_path, masters, groups, used_path, folder)
        return

    # A group moved sideways, clear of every keep-out, by the least that takes a cell out of its circle
    members = {group: [name for name in layout.components if name.startswith(f"spare_{group}_")] for group in groups}

    def shifted(group, shift):
        x, y = (value * scale for value in record[group])
        names = members[group]
        boxes = [(box[0] + shift, box[1], box[2] + shift, box[3]) for box in map(outline, names)]
        inside = all(core[0] <= box[0] and box[2] <= core[2] for box in boxes)
        reach = max(spare_check.farthest_corner(box, x, y) for box in boxes)
        clear = all(clear_of(box, halos + channels + blockages) for box in boxes)
        if inside and clear and reach > spare_check.RADIUS_UM * scale:
            return group, names, shift
        return None

    trials = ((group, sign * steps * site)
              for steps in range(1, MAX_SHIFT_SITES) for group in groups for sign in (1, -1))
    moved = next((found for found in (shifted(group, shift) for group, shift in trials) if found), None)
    if moved is None:
        sys.exit("make_cases: no group can be moved clear of the keep-outs")
    group, names, shift = moved
    changed = text
    for name in names:
        component = layout.components[name]
        changed = move(changed, name, component.x + shift, component.y)
    write_def("group_moved", changed, f"MISS  group {group} distance")

    # An input taken off its tie net
    group = groups[1]
    head, statements, tail, index = split_nets(text)
    remove_pin(statements, index, net_of(cell(group, "nand0"), "A"), cell(group, "nand0"), "A")
    write_def("open_input", join_nets(head, statements, tail), "MISS  inputs: none open")

    # A load moved from one tie net to another, which then drives nine
    group = groups[2]
    head, statements, tail, index = split_nets(text)
    first = net_of(cell(group, "tie0"), spare_check.TIE_PIN)
    second = net_of(cell(group, "tie1"), spare_check.TIE_PIN)
    instance, pin = next(load for load in layout.nets[second] if load != (cell(group, "tie1"), spare_check.TIE_PIN))
    remove_pin(statements, index, second, instance, pin)
    add_pin(statements, index, first, instance, pin)
    write_def("tie_fanout", join_nets(head, statements, tail), "MISS  tie fanout")

    # A group without its exclusive-or
    group = groups[3]
    missing = cell(group, "xor")
    emptied = [net for net, pins in layout.nets.items() if pins and all(instance == missing for instance, _ in pins)]
    if emptied:
        sys.exit(f"make_cases: net {emptied[0]} holds only pins of {missing}")
    head, statements, tail, index = split_nets(text)
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance == missing:
                remove_pin(statements, index, net, instance, pin)
    write_def("missing_kind", remove_component(join_nets(head, statements, tail), missing), f"MISS  group {group} cells")

    # A spare output joined to a net of the design
    group = groups[4]
    buffer = cell(group, "buf")
    target = next(net for net, pins in layout.nets.items() if len(pins) >= 2 and
                  not any(instance.startswith("spare_") or instance == "PIN" for instance, _ in pins))
    head, statements, tail, index = split_nets(text)
    for net, pins in layout.nets.items():
        if (buffer, "X") in pins:
            remove_pin(statements, index, net, buffer, "X")
    add_pin(statements, index, target, buffer, "X")
    write_def("driven_output", join_nets(head, statements, tail), "MISS  outputs: every spare output open")

    # Inputs of two groups swapped between their tie nets
    group, other = groups[5], groups[6]
    head, statements, tail, index = split_nets(text)
    nets = [net_of(cell(name, "tie0"), spare_check.TIE_PIN) for name in (group, other)]
    loads = [next(load for load in layout.nets[net] if load[1] != spare_check.TIE_PIN) for net in nets]
    for net, load, into in ((nets[0], loads[0], nets[1]), (nets[1], loads[1], nets[0])):
        remove_pin(statements, index, net, *load)
        add_pin(statements, index, into, *load)
    write_def("foreign_load", join_nets(head, statements, tail), "MISS  tie nets: only inputs of their own group")

    # One cell in a channel, one in a halo and one on a placement blockage, each clear of the other two
    for name, label, areas, others, expected in (
            ("in_channel", "inv0", channels, halos + blockages, "MISS  channels: no spare cell in a macro channel"),
            ("in_halo", "inv1", halos, channels + blockages, "MISS  keep-outs: no spare cell in a macro halo"),
            ("on_blockage", "nand1", blockages, halos + channels, "MISS  blockages: no spare cell on a placement blockage")):
        instance = cell(groups[7], label)
        master = masters[layout.components[instance].master]
        width, height = (round(size * scale) for size in master.size)
        spot = None
        for area in areas:
            # A halo is aimed at along its top and bottom, one of which lies away from the channel.
            middles = [area] if areas is not halos else [
                (area[0], area[1], area[2], area[1] + round(halo_um * scale)),
                (area[0], area[3] - round(halo_um * scale), area[2], area[3])]
            for middle in middles:
                x, y = centred(middle, master, scale)
                x = core[0] + (x - core[0]) // site * site
                box = (x, y, x + width, y + height)
                if not clear_of(box, [area]) and clear_of(box, others):
                    spot = (x, y)
                    break
            if spot:
                break
        if spot is None:
            sys.exit(f"make_cases: no place for case {name}")
        write_def(name, move(text, instance, *spot), expected)

    # A spare cell left unplaced
    write_def("unplaced", unplace(text, cell(groups[8], "mux")), "MISS  placement: every spare cell placed or fixed")

    # Records: a line that is not a group and a record that is missing
    odd = folder / "odd_line.rpt"
    odd.write_text(record_path.read_text() + f"grid {groups[9]} 100.0 200.0\n")
    write_case(folder, "odd_record_line", layout_path, odd, "MISS  record: every line understood")
    absent = folder / "missing.rpt"
    absent.unlink(missing_ok=True)
    write_case(folder, "missing_record", layout_path, absent, "MISS  record cannot be read")


if __name__ == "__main__":
    main()
