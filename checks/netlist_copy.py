# ------------------------------------------------------------------
# netlist_copy.py
# Netlist copies for the equivalence check
# ------------------------------------------------------------------
# Usage: python3 netlist_copy.py NETLIST COPY [--remove-port NAME]... [--break PORT --record FILE]
#            [--merge-copies --lib FILE... [--held PORT=0|1]...]
# --remove-port turns an output port into an inner wire of the same name. --break changes exactly one
# gate in the logic that loads the register behind PORT, and writes what it changed to FILE.
# --merge-copies removes each register copy NAME_cloneN and hands its loads to NAME, once both are
# shown to capture the same data on the same clock and clear.

import argparse
import itertools
import pathlib
import re
import sys

from netlist_text import CONNECTION, instances

ASSIGN = re.compile(r"^ assign (\S+) = (\S+);", re.M)

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
PASS_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")

# Each pair has the same pins and another function.
SWAPS = {
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nor2_1": "sg13g2_nand2_1",
    "sg13g2_and2_1": "sg13g2_or2_1",
    "sg13g2_or2_1": "sg13g2_and2_1",
    "sg13g2_nand3_1": "sg13g2_nor3_1",
    "sg13g2_nor3_1": "sg13g2_nand3_1",
    "sg13g2_a21oi_1": "sg13g2_o21ai_1",
    "sg13g2_o21ai_1": "sg13g2_a21oi_1",
}


def fail(message):
    sys.exit(f"netlist_copy: {message}")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def written(name):
    return name + " " if name.startswith("\\") else name


# ==================================================================
# Cell library
# ==================================================================
GROUP = re.compile(r"^\s*(\w+)\s*\(([^()]*)\)\s*\{\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
STATE_GROUPS = {"ff", "latch", "statetable"}
STATE_FUNCTIONS = ("clocked_on", "next_state", "clear", "preset")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.state = None

    def inputs(self):
        return sorted(pin for pin, (direction, _) in self.pins.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, (direction, _) in self.pins.items() if direction == "output")

    def signature(self):
        return sorted(self.pins.items()), sorted((self.state or {}).items())


def read_library(path, cells):
    if not path.is_file():
        fail(f"no cell library {path}")
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment[0].count("\n"), path.read_text(), flags=re.S)
    stack = []
    for number, line in enumerate(text.splitlines(), 1):
        group = GROUP.match(line)
        if group:
            kind, name = group[1], group[2].strip().strip('"')
            stack.append(kind)
            if stack == ["library", "cell"]:
                cell = cells[name] = Cell(name)
            elif stack == ["library", "cell", "pin"]:
                pin = cell.pins[name] = ["", ""]
            elif len(stack) == 3 and stack[1] == "cell" and kind in STATE_GROUPS:
                cell.state = {kind: name}
            continue
        if line.strip() == "}":
            if not stack:
                fail(f"{path}, line {number}: a group is closed that was never opened")
            stack.pop()
            continue
        if "{" in line or "}" in line:
            fail(f"{path}, line {number} cannot be read: {line.strip()}")
        attribute = ATTRIBUTE.match(line)
        if not attribute:
            continue
        key, value = attribute[1], attribute[2].strip('"')
        if stack == ["library", "cell", "pin"] and key in ("direction", "function"):
            pin[0 if key == "direction" else 1] = value
        elif len(stack) == 3 and stack[2] in STATE_GROUPS and cell.state is not None:
            cell.state[key] = value
    if stack:
        fail(f"{path} ends inside a group")
    if not cells:
        fail(f"{path} holds no cells")


# ==================================================================
# Cell functions
# ==================================================================
TOKEN = re.compile(r"\s*(?:(\w+)|([!*+^()']))")
OPERATORS = {"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")"}
compiled = {}


def function(expression):
    """The Liberty function as a Python function of a dict of 0 and 1, with its variables."""
    if expression in compiled:
        return compiled[expression]
    parts = []
    names = set()
    position = 0
    previous = ""
    while position < len(expression.rstrip()):
        token = TOKEN.match(expression, position)
        if not token:
            fail(f"the function '{expression}' cannot be read")
        position = token.end()
        name, operator = token[1], token[2]
        # A quote after an operand or a group inverts it, as some libraries write the functions.
        if operator == "'":
            if previous == "name":
                parts[-1] = f"(~{parts[-1]})"
            elif previous == ")":
                depth = 0
                for index in range(len(parts) - 1, -1, -1):
                    depth += {")": 1, "(": -1}.get(parts[index], 0)
                    if depth == 0:
                        break
                parts[index:] = ["(~"] + parts[index:] + [")"]
            else:
                fail(f"the function '{expression}' cannot be read")
            continue
        # A space between two operands is an AND.
        if (name or operator in "!(") and previous in ("name", ")"):
            parts.append("&")
        if name in ("0", "1"):
            parts.append(name)
            previous = "name"
        elif name:
            names.add(name)
            parts.append(f"values[{name!r}]")
            previous = "name"
        else:
            parts.append(OPERATORS[operator])
            previous = operator
    if not parts:
        fail(f"the function '{expression}' is empty")
    # Bitwise operators on 0 and 1 give the answer in the lowest bit.
    code = eval(f"lambda values: ({' '.join(parts)}) & 1", {"__builtins__": {}})
    compiled[expression] = (code, names)
    return compiled[expression]


def depends(expression, pin, fixed):
    code, names = function(expression)
    if pin not in names:
        return False
    others = sorted(names - {pin} - set(fixed))
    for bits in itertools.product((0, 1), repeat=len(others)):
        values = dict(fixed, **dict(zip(others, bits)))
        if code(dict(values, **{pin: 0})) != code(dict(values, **{pin: 1})):
            return True
    return False


def pass_gates(library):
    """Cells of one input and one output that repeat or invert it."""
    gates = {}
    for cell in library.values():
        inputs, outputs = cell.inputs(), cell.outputs()
        if cell.state or len(inputs) != 1 or len(outputs) != 1 or not cell.pins[outputs[0]][1]:
            continue
        code, names = function(cell.pins[outputs[0]][1])
        if names != set(inputs):
            continue
        table = (code({inputs[0]: 0}), code({inputs[0]: 1}))
        if table in ((0, 1), (1, 0)):
            gates[cell.name] = (inputs[0], outputs[0], table == (1, 0))
    return gates


# ==================================================================
# Netlist
# ==================================================================
def read_drivers(text):
    drivers = {}
    for instance in instances(text):
        for pin, net in instance.pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = instance
    aliases = {left: right for left, right in ASSIGN.findall(text)}
    if not drivers:
        fail("no cell instances were read")
    return drivers, aliases


# ==================================================================
# Port removal
# ==================================================================
def remove_port(text, port):
    header = re.search(r"^module \w+ \((.*?)\);", text, re.S | re.M)
    if not header:
        fail("no module header")
    ports = [name.strip() for name in header[1].split(",")]
    if port not in ports:
        fail(f"the module has no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^ output (\[\d+:\d+\] )?{re.escape(port)};", rf" wire \g<1>{port};", text,
                          count=1, flags=re.M)
    if count != 1:
        fail(f"{port} is no output")
    return text


# ==================================================================
# Gate change
# ==================================================================
def driver_through(net, drivers, aliases):
    """The cell behind net, past assignments, buffers and inverters."""
    for _ in range(256):
        net = aliases.get(net, net)
        instance = drivers.get(net)
        if instance is None or not PASS_CELLS.match(instance.cell):
            return instance
        net = instance.pins.get("A")
    fail(f"no end to the buffers behind {net}")


def pick_gate(port, drivers, aliases):
    register = driver_through(port, drivers, aliases)
    if register is None or "D" not in register.pins:
        fail(f"{port} is not driven by a register through buffers")
    queue = [register.pins["D"]]
    seen = set()
    while queue:
        net = queue.pop(0)
        instance = driver_through(net, drivers, aliases)
        if instance is None or instance.name in seen or "D" in instance.pins:
            continue
        seen.add(instance.name)
        if instance.cell in SWAPS:
            return register, instance
        queue.extend(net for pin, net in sorted(instance.pins.items()) if pin not in OUTPUT_PINS)
    fail(f"no gate of {sorted(SWAPS)} loads {bare(register.name)}")


def break_gate(text, port, record):
    drivers, aliases = read_drivers(text)
    register, gate = pick_gate(port, drivers, aliases)
    changed = SWAPS[gate.cell]
    text = text[:gate.cell_start] + changed + text[gate.cell_end:]
    record.write_text(f"{bare(gate.name)} {gate.cell} {changed} {bare(register.name)} {port}\n")
    print(f"netlist_copy: {bare(gate.name)} changed from {gate.cell} to {changed}, "
          f"in the data logic of {bare(register.name)} behind {port}")
    return text


# ==================================================================
# Register copies
# ==================================================================
COPY = re.compile(r"^(.+)_clone\d+$")
PORTS = re.compile(r"^ (input|output|inout) (\[\d+:\d+\] )?(\S+) ?;", re.M)
WIRE = re.compile(r"^ wire (\S+) ?;\n", re.M)


class Nets:
    """Each net traced back through buffers, inverters and assignments to the net that decides it."""

    def __init__(self, instances, aliases, library, held):
        gates = pass_gates(library)
        self.aliases = aliases
        self.steps = {}
        for instance in instances:
            if instance.cell in gates:
                given, out, inverts = gates[instance.cell]
                if instance.pins.get(out) and instance.pins.get(given):
                    self.steps[instance.pins[out]] = (instance.pins[given], inverts)
        self.held = held

    def root(self, net):
        inverted = False
        for _ in range(256):
            net = self.aliases.get(net, net)
            if net not in self.steps:
                return net, inverted
            net, inverts = self.steps[net]
            inverted ^= inverts
        fail(f"no end to the buffers behind {net}")

    def constant(self, net):
        source, inverted = self.root(net)
        if source not in self.held:
            return None
        return self.held[source] ^ inverted


def same_register(copy, source, library, nets):
    """Fails unless both registers take the same value at every clock edge and clear, and returns the
    inputs that neither reads."""
    names = f"{bare(copy.name)} ({copy.cell}) and {bare(source.name)} ({source.cell})"
    cell = library.get(copy.cell)
    if cell is None or library.get(source.cell) is None:
        fail(f"{names}: a cell that the library lacks")
    if not cell.state or "ff" not in cell.state:
        fail(f"{names}: {copy.cell} is no flip-flop")
    if cell.signature() != library[source.cell].signature():
        fail(f"{names} differ in function")

    # Inputs that both hold at the same constant
    fixed = {}
    for pin in cell.inputs():
        value = nets.constant(copy.pins.get(pin) or "")
        if value is not None and value == nets.constant(source.pins.get(pin) or ""):
            fixed[pin] = value

    read = set()
    for attribute in STATE_FUNCTIONS:
        expression = cell.state.get(attribute)
        if not expression:
            continue
        for pin in sorted(function(expression)[1] - set(fixed)):
            if pin not in cell.inputs():
                fail(f"{names}: {attribute} of {copy.cell} reads {pin}, which is no input")
            if not depends(expression, pin, fixed):
                continue
            read.add(pin)
            ours, theirs = copy.pins.get(pin), source.pins.get(pin)
            if not ours or not theirs or nets.root(ours) != nets.root(theirs):
                fail(f"{names} differ at {pin} ({ours or 'open'} against {theirs or 'open'})")
    return sorted(set(cell.inputs()) - set(fixed) - read)


def merge_copies(text, library, held):
    ports = {bare(match[3]) for match in PORTS.finditer(text)}
    for port in held:
        if port not in ports:
            fail(f"the held input {port} is no port")
    found = instances(text)
    by_name = {bare(instance.name): instance for instance in found}
    nets = Nets(found, dict(ASSIGN.findall(text)), library, held)

    renamed = {}
    removed = []
    for copy in found:
        match = COPY.match(bare(copy.name))
        if not match:
            continue
        source = by_name.get(match[1])
        if source is None:
            fail(f"{bare(copy.name)} has no source register {match[1]}")
        ignored = same_register(copy, source, library, nets)
        for pin in library[copy.cell].outputs():
            net = copy.pins.get(pin)
            if not net:
                continue
            if not source.pins.get(pin):
                fail(f"{bare(copy.name)} drives {pin}, which {bare(source.name)} leaves open")
            if bare(net) in ports:
                fail(f"{bare(copy.name)} drives the port {bare(net)}")
            renamed[net] = source.pins[pin]
        removed.append(copy)
        unread = f", {', '.join(ignored)} not read" if ignored else ""
        print(f"netlist_copy: {bare(copy.name)} merged into {bare(source.name)} "
              f"(same function and inputs{unread})")

    def final(net):
        while net in renamed:
            net = renamed[net]
        return net

    for copy in sorted(removed, key=lambda instance: instance.start, reverse=True):
        text = text[:copy.start] + text[copy.end:]
    text = WIRE.sub(lambda match: "" if match[1] in renamed else match[0], text)
    text = CONNECTION.sub(lambda match: f".{match[1]}({written(final(match[2]))})"
                          if match[2] in renamed else match[0], text)
    text = ASSIGN.sub(lambda match: f" assign {written(final(match[1]))} = {written(final(match[2]))};"
                      if renamed.keys() & {match[1], match[2]} else match[0], text)
    left = [net for net in renamed if re.search(rf"[(\s]{re.escape(net)}[\s)]", text)]
    if left:
        fail(f"{left[0]} is still read after the merge")
    if removed:
        sources = len({final(net) for net in renamed})
        print(f"netlist_copy: merged {len(removed)} register copies into {sources} source registers")
    return text


# ==================================================================
# Main
# ==================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("copy", type=pathlib.Path)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--break", dest="break_port")
    parser.add_argument("--record", type=pathlib.Path)
    parser.add_argument("--merge-copies", action="store_true")
    parser.add_argument("--lib", type=pathlib.Path, action="append", default=[])
    parser.add_argument("--held", action="append", default=[])
    arguments = parser.parse_args()
    if bool(arguments.break_port) != bool(arguments.record):
        fail("--break and --record go together")
    if arguments.merge_copies and not arguments.lib:
        fail("--merge-copies needs the cell library (--lib)")
    held = {}
    for setting in arguments.held:
        port, _, value = setting.partition("=")
        if value not in ("0", "1") or not port:
            fail(f"--held takes PORT=0 or PORT=1, not '{setting}'")
        held[port] = int(value)

    if not arguments.netlist.is_file():
        fail(f"{arguments.netlist} cannot be read")
    text = arguments.netlist.read_text()
    for port in arguments.remove_port:
        text = remove_port(text, port)
    if arguments.break_port:
        text = break_gate(text, arguments.break_port, arguments.record)
    if arguments.merge_copies:
        library = {}
        for path in arguments.lib:
            read_library(path, library)
        text = merge_copies(text, library, held)

    arguments.copy.parent.mkdir(parents=True, exist_ok=True)
    partial = arguments.copy.with_name(arguments.copy.name + ".new")
    partial.write_text(text)
    partial.replace(arguments.copy)


if __name__ == "__main__":
    main()
