# ------------------------------------------------------------------
# eco_cones.py
# Changed endpoints and their new cones, as Tcl data
# ------------------------------------------------------------------
# Usage: python3 flow/eco_cones.py --start START.v --target TARGET.v --liberty LIB [--liberty LIB]
#                                  --skip-port NAME --out PATCH.tcl --report REPORT
#
# START is the netlist of the routed database, TARGET the synthesized netlist of the changed RTL.
# Both are simulated at once on the same random values of every register output, macro output and
# input port, which are matched by name. An endpoint (a register, clock-gate or macro input, or an
# output port) whose net takes other values in the two netlists has changed. Its cone is rebuilt
# from the target netlist down to the first nets whose values some net of the start netlist takes,
# and those nets are offered as candidates. Registers that only the target holds are new.

import argparse
import hashlib
import pathlib
import random
import re
import sys

import z3

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "checks"))
from netlist_copy import OPERATORS, TOKEN, bare, read_library  # noqa: E402


def fail(message):
    sys.exit(f"eco_cones: FAIL, {message}")


# ==================================================================
# Netlists
# ==================================================================
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout"}


def name_of(text):
    return bare(text.strip()).strip()


def bits_of(expression):
    """The nets of a connection, lowest bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part for part in expression.strip("{}").split(",")]
        return [name_of(part) for part in reversed(parts)]
    return [name_of(expression)]


class Netlist:
    def __init__(self, path, library):
        text = pathlib.Path(path).read_text()
        self.library = library
        self.cells = {}
        self.inputs = []
        self.outputs = []
        for match in PORT.finditer(text):
            names = [match[4]] if match[2] is None else \
                [f"{match[4]}[{bit}]" for bit in range(int(match[3]), int(match[2]) + 1)]
            (self.inputs if match[1] == "input" else self.outputs).extend(names)
        self.aliases = {name_of(left): name_of(right) for left, right in ASSIGN.findall(text)}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            if match[1] in KEYWORDS:
                continue
            cell, name = match[1], name_of(match[2])
            if cell not in library:
                fail(f"{path}: cell {cell} of {name} is not in the libraries")
            pins = {}
            for pin, expression in CONNECTION.findall(match[3]):
                nets = bits_of(expression)
                for bit, net in enumerate(nets):
                    key = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    pins[key] = net
                    if self.direction(cell, key) == "output":
                        if net in self.driver:
                            fail(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, key)
                    else:
                        self.loads.setdefault(net, []).append((name, key))
            self.cells[name] = (cell, pins)
        if not self.cells:
            fail(f"{path}: no cell instances were read")

    def direction(self, cell, pin):
        pins = self.library[cell].pins
        base = pin.split("[")[0]
        if pin in pins:
            return pins[pin][0]
        if base in pins:
            return pins[base][0]
        # The macro's buses are not read from its Liberty: its only outputs are A_DOUT.
        return "output" if base == "A_DOUT" else "input"

    def resolve(self, net):
        seen = 0
        while net in self.aliases and net not in self.driver and seen < 16:
            net = self.aliases[net]
            seen += 1
        return net


# ==================================================================
# Simulation
# ==================================================================
# Each leaf takes values in blocks of different bias, so that decodes of several bits also see ones.
BLOCK = 2048
BIASES = (1, 2, -2, 3, -3)
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1
compiled = {}


def compile_function(expression):
    if expression in compiled:
        return compiled[expression]
    parts = []
    previous = ""
    position = 0
    names = set()
    while position < len(expression.rstrip()):
        token = TOKEN.match(expression, position)
        if not token:
            fail(f"the function '{expression}' cannot be read")
        position = token.end()
        name, operator = token[1], token[2]
        if (name or operator in "!(") and previous in ("name", ")"):
            parts.append("&")
        if name in ("0", "1"):
            parts.append("0" if name == "0" else "MASK")
            previous = "name"
        elif name:
            names.add(name)
            parts.append(f"values[{name!r}]")
            previous = "name"
        else:
            parts.append(OPERATORS[operator])
            previous = operator
    code = eval(f"lambda values: ({' '.join(parts)}) & MASK", {"__builtins__": {}, "MASK": MASK})
    compiled[expression] = (code, names)
    return compiled[expression]


def leaf_value(key, seed):
    draw = random.Random(f"{seed}:{key}")
    value = 0
    for index, bias in enumerate(BIASES):
        block = draw.getrandbits(BLOCK)
        for _ in range(abs(bias) - 1):
            block = block & draw.getrandbits(BLOCK) if bias > 0 else block | draw.getrandbits(BLOCK)
        value |= block << (index * BLOCK)
    return value


def is_boundary(netlist, cell):
    entry = netlist.library[cell]
    return entry.state is not None or cell.startswith("RM_") or "gcp" in cell


class Simulation:
    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.seed = seed
        self.values = {}
        self.inputs = set(netlist.inputs)

    def leaf_key(self, net):
        """The name by which a leaf net is matched across netlists, or None for a gate output."""
        netlist = self.netlist
        net = netlist.resolve(net)
        if net in ("1'b0", "1'h0"):
            return "constant 0"
        if net in ("1'b1", "1'h1"):
            return "constant 1"
        if net not in netlist.driver:
            if net in self.inputs:
                return f"port {net}"
            return f"floating {net}"
        name, pin = netlist.driver[net]
        cell = netlist.cells[name][0]
        if is_boundary(netlist, cell):
            return f"pin {name}/{pin}"
        return None

    def value(self, net):
        netlist = self.netlist
        stack = [netlist.resolve(net)]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key == "constant 0":
                    self.values[current] = 0
                elif key == "constant 1":
                    self.values[current] = MASK
                elif key.startswith("floating"):
                    fail(f"{current} has no driver")
                elif key.endswith("/Q_N"):
                    self.values[current] = MASK ^ leaf_value(key[:-2], self.seed)
                else:
                    self.values[current] = leaf_value(key, self.seed)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            cell, pins = netlist.cells[name]
            expression = netlist.library[cell].pins[pin][1]
            if not expression:
                fail(f"{cell}/{pin} has no function")
            code, variables = compile_function(expression)
            missing = [netlist.resolve(pins[variable]) for variable in variables
                       if netlist.resolve(pins[variable]) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = code({variable: self.values[netlist.resolve(pins[variable])]
                                         for variable in variables})
            stack.pop()
        return self.values[netlist.resolve(net)]


def trusted(value):
    """A value with too few ones or zeros is no proof of a match."""
    ones = bin(value).count("1")
    return WIDTH // 512 <= ones <= WIDTH - WIDTH // 512


# ==================================================================
# Proof
# ==================================================================
# Random values miss a change that shows only under a rare input, such as the decode of one
# register index, so every match that the values suggest is proved before it is taken.
PATTERNS = [int("".join("1" if (row >> bit) & 1 else "0" for row in reversed(range(64))), 2)
            for bit in range(6)]


def structural_key(code, operand_keys):
    """The cell's truth table over its operands in the order of their keys, so that swapped pins and
    cells of another drive or form give the same key. A buffer takes its operand's key."""
    order = sorted(set(operand_keys.values()))
    if len(order) > len(PATTERNS):
        fail(f"a cell has {len(order)} distinct operands")
    values = {variable: PATTERNS[order.index(key)] for variable, key in operand_keys.items()}
    table = code(values) & ((1 << (1 << len(order))) - 1 if order else 1)
    if len(order) == 1 and table == 0b10:
        return order[0]
    text = f"{len(order)}:{table:x}|" + "|".join(order)
    return "g" + hashlib.blake2b(text.encode(), digest_size=12).hexdigest()


class Prover:
    """Structural keys and solver terms of both netlists over shared leaves. A target net whose key
    a start net has is equal to it. Otherwise, where a start net takes the same random values, the
    solver proves the two equal, and the target net then takes the start net's key, so that the
    logic above it matches again by structure and later proofs stay small."""

    def __init__(self, start_sim, target_sim):
        self.start_sim = start_sim
        self.target_sim = target_sim
        self.leaves = {}
        self.terms = {id(start_sim): {}, id(target_sim): {}}
        self.keys = {id(start_sim): {}, id(target_sim): {}}
        self.by_key = {}
        self.by_value = {}
        self.proofs = 0
        self.cuts = 0

    def index(self, nets):
        for net in nets:
            value = self.start_sim.value(net)
            if trusted(value):
                self.by_value.setdefault(value, []).append(net)
            self.by_key.setdefault(self.key(self.start_sim, net), net)

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = z3.BitVec(key, 1)
        return self.leaves[key]

    def key(self, simulation, net):
        """A structural key in which buffers are transparent and drive strengths are left out."""
        netlist = simulation.netlist
        keys = self.keys[id(simulation)]
        is_target = simulation is self.target_sim
        stack = [netlist.resolve(net)]
        while stack:
            current = stack[-1]
            if current in keys:
                stack.pop()
                continue
            leaf = simulation.leaf_key(current)
            if leaf is not None:
                keys[current] = leaf
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            cell, pins = netlist.cells[name]
            expression = netlist.library[cell].pins[pin][1]
            code, variables = compile_function(expression)
            operands = {variable: netlist.resolve(pins[variable]) for variable in sorted(variables)}
            missing = [operand for operand in operands.values() if operand not in keys]
            if missing:
                stack.extend(missing)
                continue
            built = structural_key(code, {variable: keys[operand] for variable, operand in operands.items()})
            keys[current] = built
            if is_target and built not in self.by_key:
                keys[current] = self.sweep(current, built)
            stack.pop()
        return keys[netlist.resolve(net)]

    def term(self, simulation, net):
        netlist = simulation.netlist
        terms = self.terms[id(simulation)]
        stack = [netlist.resolve(net)]
        while stack:
            current = stack[-1]
            if current in terms:
                stack.pop()
                continue
            if simulation is self.target_sim:
                match = self.by_key.get(self.key(simulation, current))
                if match is not None:
                    terms[current] = self.term(self.start_sim, match)
                    stack.pop()
                    continue
            leaf = simulation.leaf_key(current)
            if leaf is not None:
                if leaf == "constant 0":
                    terms[current] = z3.BitVecVal(0, 1)
                elif leaf == "constant 1":
                    terms[current] = z3.BitVecVal(1, 1)
                elif leaf.endswith("/Q_N"):
                    terms[current] = ~self.leaf(leaf[:-2])
                else:
                    terms[current] = self.leaf(leaf)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            cell, pins = netlist.cells[name]
            code, variables = compile_function(netlist.library[cell].pins[pin][1])
            operands = {variable: netlist.resolve(pins[variable]) for variable in variables}
            missing = [operand for operand in operands.values() if operand not in terms]
            if missing:
                stack.extend(missing)
                continue
            built = code({variable: terms[operand] for variable, operand in operands.items()}) & 1
            terms[current] = z3.BitVecVal(built, 1) if isinstance(built, int) else built
            stack.pop()
        return terms[netlist.resolve(net)]

    def prove(self, left, right, limit_ms=None):
        if z3.eq(left, right):
            return True
        self.proofs += 1
        solver = z3.Then("simplify", "bit-blast", "sat").solver()
        solver.set("timeout", limit_ms or PROOF_MS)
        solver.add(left != right)
        verdict = solver.check()
        if verdict == z3.unknown:
            return None
        return verdict == z3.unsat

    def sweep(self, net, built):
        value = self.target_sim.value(net)
        for candidate in self.by_value.get(value, [])[:SWEEP_CANDIDATES]:
            if self.prove(self.term(self.target_sim, net), self.term(self.start_sim, candidate), SWEEP_MS):
                self.cuts += 1
                return self.key(self.start_sim, candidate)
        return built

    def equal(self, start_net, target_net):
        if self.key(self.start_sim, start_net) == self.key(self.target_sim, target_net):
            return True
        return self.prove(self.term(self.start_sim, start_net), self.term(self.target_sim, target_net))


SWEEP_CANDIDATES = 4
SWEEP_MS = 1000
PROOF_MS = 10000


# ==================================================================
# Endpoints
# ==================================================================
def endpoints(netlist, skip_ports):
    """{(instance or 'port', pin or port name): net} of every data input of the boundary cells and
    every output port, clock pins aside."""
    found = {}
    for name, (cell, pins) in netlist.cells.items():
        if not is_boundary(netlist, cell):
            continue
        for pin, net in pins.items():
            if netlist.direction(cell, pin) != "input" or pin in ("CLK", "SCD", "SCE") and "gcp" not in cell:
                continue
            if "gcp" in cell and pin == "CLK":
                continue
            found[(name, pin)] = net
    for port in netlist.outputs:
        if any(port.startswith(f"{skip}[") or port == skip for skip in skip_ports):
            continue
        found[("port", port)] = netlist.resolve(port)
    return found


# ==================================================================
# Scope
# ==================================================================
# Only the registers of a module whose RTL changed can take a new function that random values
# miss, since every other module and its connections are as before. Their matches are proved, and
# the others are taken on their values. Sign-off's equivalence check of the changed layout against
# the new synthesis proves the whole result.
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
INSTANTIATION = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:.*?)\)\s*)?(\w+)\s*\(", re.S | re.M)


def read_modules(folder):
    modules = {}
    for path in sorted(pathlib.Path(folder).glob("*.sv")):
        for match in MODULE.finditer(path.read_text()):
            modules[match[1]] = match[2]
    if not modules:
        fail(f"no modules in {folder}")
    return modules


class Scope:
    """An endpoint is in the changed logic when it lies in the top itself, in an instance whose
    statement in the top changed, or below an instance of a changed module, wrappers included."""

    def __init__(self, start_folder, target_folder):
        start, target = read_modules(start_folder), read_modules(target_folder)
        self.changed = {name for name in target if start.get(name) != target[name]}
        instantiated = set()
        self.instances = {}
        for body in target.values():
            for match in INSTANTIATION.finditer(body):
                if match[1] in target:
                    self.instances[match[2]] = match[1]
                    instantiated.add(match[1])
        tops = [name for name in target if name not in instantiated]
        if len(tops) != 1:
            fail(f"the RTL has {len(tops)} top modules")
        self.top = tops[0]
        self.changed.discard(self.top)
        self.changed_statements = set(
            name for name, text in statements(target[self.top], target).items()
            if statements(start.get(self.top, ""), start).get(name) != text)

    def covers(self, path):
        parts = [part.split("[")[0] for part in path.split(".")[:-1]]
        instances = [part for part in parts if part in self.instances]
        if not instances or instances[0] in self.changed_statements:
            return True
        return any(self.instances[part] in self.changed for part in instances)


def statements(body, modules):
    """Each instantiation statement of a module body, by instance name."""
    found = {}
    for match in INSTANTIATION.finditer(body):
        if match[1] not in modules:
            continue
        end = body.find(");", match.end())
        found[match[2]] = body[match.start():end]
    return found


def support(simulation, net, memo):
    netlist = simulation.netlist
    stack = [netlist.resolve(net)]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key = simulation.leaf_key(current)
        if key is not None:
            memo[current] = frozenset([key[:-2] if key.endswith("/Q_N") else key])
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        cell, pins = netlist.cells[name]
        inputs = [netlist.resolve(pins[variable]) for variable in compile_function(netlist.library[cell].pins[pin][1])[1]]
        missing = [operand for operand in inputs if operand not in memo]
        if missing:
            stack.extend(missing)
            continue
        memo[current] = frozenset().union(*[memo[operand] for operand in inputs])
        stack.pop()
    return memo[netlist.resolve(net)]


# ==================================================================
# Patch
# ==================================================================
class Patch:
    def __init__(self, start, target, start_sim, target_sim, prover):
        self.prover = prover
        self.start = start
        self.target = target
        self.start_sim = start_sim
        self.target_sim = target_sim
        self.ties = {0: [], 1: []}
        for net, (name, pin) in start.driver.items():
            cell = start.cells[name][0]
            if cell.startswith("sg13g2_tie"):
                self.ties[1 if pin == "L_HI" else 0].append(net)
        self.cells = {}
        self.order = []
        self.new_registers = set(name for name, (cell, _) in target.cells.items()
                                 if is_boundary(target, cell) and name not in start.cells)

    def reference(self, net):
        """Where the start netlist already has the target net's value, or how to build it."""
        target = self.target
        net = target.resolve(net)
        key = self.target_sim.leaf_key(net)
        if key == "constant 0":
            return ["tie", "0"]
        if key == "constant 1":
            return ["tie", "1"]
        if key is not None and key.startswith("pin "):
            name = key.split()[1].split("/")[0]
            if name in self.new_registers:
                return ["new", f"eco_{net}"]
        value = self.target_sim.value(net)
        proved = [candidate for candidate in sorted(self.prover.by_value.get(value, []))[:CANDIDATES]
                  if self.prover.equal(candidate, net)]
        if proved:
            return ["start"] + proved
        if key is not None and key.startswith("pin "):
            name, pin = key.split()[1].rsplit("/", 1)
            return ["pin", name, pin]
        if key is not None:
            fail(f"the target's leaf {key} has no net in the start netlist")
        name, pin = target.driver[net]
        self.copy_cell(name)
        return ["new", f"eco_{net}"]

    def copy_cell(self, name):
        if name in self.cells:
            return
        cell, pins = self.target.cells[name]
        self.cells[name] = None
        connections = []
        for pin, net in sorted(pins.items()):
            if self.target.direction(cell, pin) == "output":
                connections.append([pin, ["new", f"eco_{self.target.resolve(net)}"]])
            elif pin == "CLK" or (pin == "GATE" and False):
                connections.append([pin, self.clock_reference(net)])
            else:
                connections.append([pin, self.reference(net)])
        self.cells[name] = [f"eco_{name}" if name not in self.new_registers else name, cell, connections]
        self.order.append(name)

    def clock_reference(self, net):
        """The clock-gate instance or clock port that drives a clock pin in the target."""
        target = self.target
        net = target.resolve(net)
        for _ in range(16):
            if net not in target.driver:
                return ["clock", "port", net]
            name, pin = target.driver[net]
            cell, pins = target.cells[name]
            if "gcp" in cell:
                return ["clock", "gate", name]
            inputs = [other for other in pins if target.direction(cell, other) == "input"]
            if len(inputs) != 1:
                fail(f"the clock of {net} passes {name}, which has {len(inputs)} inputs")
            net = target.resolve(pins[inputs[0]])
        fail(f"no clock source found behind {net}")


CANDIDATES = 64


def tcl_list(items):
    out = []
    for item in items:
        if isinstance(item, list):
            out.append("{" + tcl_list(item) + "}")
        else:
            text = str(item)
            if any(ch in text for ch in "{}\\ \""):
                fail(f"the name {text} cannot be written as Tcl data")
            out.append("{" + text + "}" if any(ch in text for ch in "[]$;") else text)
    return " ".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--skip-port", action="append", default=[])
    parser.add_argument("--rtl-start", required=True)
    parser.add_argument("--rtl-target", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = {}
    for path in arguments.liberty:
        read_library(pathlib.Path(path), library)
    start = Netlist(arguments.start, library)
    target = Netlist(arguments.target, library)
    start_sim = Simulation(start, arguments.seed)
    target_sim = Simulation(target, arguments.seed)

    start_ends = endpoints(start, arguments.skip_port)
    target_ends = endpoints(target, arguments.skip_port)
    missing = sorted(key for key in start_ends if key not in target_ends and key[0] in target.cells)
    gone = sorted({key[0] for key in start_ends if key[0] != "port" and key[0] not in target.cells
                   and is_boundary(start, start.cells[key[0]][0])})
    if gone:
        fail(f"{len(gone)} registers, gates or macros of the start are not in the target, such as {gone[:5]}")
    if missing:
        fail(f"{len(missing)} endpoints of the start are not in the target, such as {missing[:5]}")

    prover = Prover(start_sim, target_sim)
    prover.index(list(start.driver) + start.inputs)
    patch = Patch(start, target, start_sim, target_sim, prover)
    scope = Scope(arguments.rtl_start, arguments.rtl_target)
    start_support = {}
    target_support = {}
    counts = {}
    changed = []
    undecided = []
    verdicts = {}
    for key in sorted(target_ends):
        if key[0] in patch.new_registers:
            continue
        if key not in start_ends:
            fail(f"the target's endpoint {key[0]}/{key[1]} is not in the start")
        pair = (start.resolve(start_ends[key]), target.resolve(target_ends[key]))
        in_scope = key[0] == "port" or scope.covers(key[0])
        if (pair, in_scope) not in verdicts:
            if start_sim.value(pair[0]) != target_sim.value(pair[1]):
                verdict = False
            elif not in_scope:
                verdict = "values"
            else:
                verdict = prover.equal(pair[0], pair[1])
                if verdict is None and support(start_sim, pair[0], start_support) == \
                        support(target_sim, pair[1], target_support):
                    verdict = "support"
            verdicts[(pair, in_scope)] = verdict
        verdict = verdicts[(pair, in_scope)]
        counts[str(verdict)] = counts.get(str(verdict), 0) + 1
        if verdict is None:
            undecided.append(key)
        elif verdict is False:
            changed.append(key)
    if undecided:
        fail(f"{len(undecided)} endpoints undecided within {PROOF_MS} ms each: "
             + ", ".join(f"{a}/{b}" for a, b in undecided[:20]))
    for name in sorted(patch.new_registers):
        patch.copy_cell(name)

    reconnect = []
    for key in changed:
        reconnect.append([key[0], key[1], patch.reference(target_ends[key])])

    lines = [
        "# ------------------------------------------------------------------",
        "# eco_patch.tcl",
        "# Generated by flow/eco_cones.py: changed endpoints and new cells",
        "# ------------------------------------------------------------------",
        f"set eco_patch(start)  {{{arguments.start}}}",
        f"set eco_patch(target) {{{arguments.target}}}",
        "set eco_patch(cells) {",
    ]
    for name in patch.order:
        instance, cell, connections = patch.cells[name]
        kind = "register" if name in patch.new_registers else "gate"
        lines.append("    {" + tcl_list([kind, instance, cell, connections]) + "}")
    lines.append("}")
    lines.append("set eco_patch(endpoints) {")
    for instance, pin, reference in reconnect:
        lines.append("    {" + tcl_list([instance, pin, reference]) + "}")
    lines.append("}")
    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")

    gates = sum(1 for name in patch.order if name not in patch.new_registers)
    report = [f"start   {arguments.start}: {len(start.cells)} cells, {len(start_ends)} endpoints",
              f"target  {arguments.target}: {len(target.cells)} cells, {len(target_ends)} endpoints",
              f"values  {WIDTH} random values a leaf, biases {BIASES}",
              f"modules changed in the RTL below the top: {', '.join(sorted(scope.changed))}; "
              f"changed instance statements of the top: {', '.join(sorted(scope.changed_statements))}",
              f"endpoints by verdict: proved {counts.get('True', 0)}, changed {counts.get('False', 0)}, "
              f"equal values outside the changed modules {counts.get('values', 0)}, "
              f"equal values and support where the proof was undecided {counts.get('support', 0)}",
              f"proofs  {prover.proofs} by the solver, {prover.cuts} cut points, {len(verdicts)} endpoint nets compared",
              f"changed {len(changed)} endpoints, {len(patch.new_registers)} new registers, {gates} new gates",
              ""]
    for instance, pin, reference in reconnect:
        report.append(f"endpoint  {instance}/{pin}  <- {reference[0]} {' '.join(reference[1:4])}"
                      + (" ..." if len(reference) > 4 else ""))
    for name in patch.order:
        instance, cell, connections = patch.cells[name]
        report.append(f"{'register' if name in patch.new_registers else 'gate':9s} {instance}  {cell}")
    pathlib.Path(arguments.report).write_text("\n".join(report) + "\n")
    print(f"eco cones: {len(changed)} changed endpoints, {len(patch.new_registers)} new registers, {gates} new gates")


if __name__ == "__main__":
    main()
