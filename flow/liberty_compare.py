#!/usr/bin/env python3
# ------------------------------------------------------------------
# liberty_compare.py
# Differences between two standard-cell Liberty revisions
# ------------------------------------------------------------------
"""Compare two revisions of the standard-cell Liberty at each corner.

Pin capacitance, the timing, power and leakage tables and every other attribute are compared, and
the differences are written as one reStructuredText section.
"""

import argparse
import concurrent.futures
import itertools
import pathlib
import re
import statistics
import sys

from rst_table import table

TOLERANCE = 1e-6
PATTERN = "sg13g2_stdcell_{corner}.lib"
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
UNITS = ("time_unit", "capacitive_load_unit", "voltage_unit", "current_unit", "leakage_power_unit",
         "pulling_resistance_unit")


class LibertyError(Exception):
    pass


def fail(message):
    print(f"liberty compare: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# ==================================================================
# Parser
# ==================================================================
TOKEN = re.compile(r"""
    (?P<newline>\n)
  | (?P<space>[ \t\r\f]+|\\[ \t]*\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<bad>/\*|")
  | (?P<punct>[{}():;,])
  | (?P<word>[^\s{}():;,"]+)
""", re.S | re.X)


class Token:
    __slots__ = ("kind", "text", "line", "fresh")

    def __init__(self, kind, text, line, fresh):
        self.kind, self.text, self.line, self.fresh = kind, text, line, fresh

    def value(self):
        return self.text[1:-1] if self.kind == "string" else self.text


class Group:
    __slots__ = ("kind", "args", "line", "simple", "complex", "groups")

    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.simple, self.complex, self.groups = [], [], []


def tokenize(text, name):
    tokens = []
    pos, line, fresh = 0, 1, True
    while pos < len(text):
        found = TOKEN.match(text, pos)
        if not found:
            raise LibertyError(f"{name}:{line}: unreadable text {text[pos:pos + 20]!r}")
        kind, value = found.lastgroup, found.group()
        if kind == "newline":
            line += 1
            fresh = True
        elif kind in ("space", "comment"):
            line += value.count("\n")
        elif kind == "bad":
            what = "comment" if value == "/*" else "string"
            raise LibertyError(f"{name}:{line}: {what} never closed")
        else:
            tokens.append(Token(kind, value, line, fresh))
            line += value.count("\n")
            fresh = False
        pos = found.end()
    return tokens


class Parser:
    def __init__(self, tokens, name):
        self.tokens, self.name, self.pos = tokens, name, 0

    def error(self, message, token=None):
        if token is None:
            token = self.tokens[min(self.pos, len(self.tokens) - 1)] if self.tokens else None
        line = token.line if token else 0
        return LibertyError(f"{self.name}:{line}: {message}")

    def peek(self):
        return self.tokens[self.pos] if self.pos < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise self.error("file ends inside a statement")
        self.pos += 1
        return token

    def is_punct(self, token, text):
        return token is not None and token.kind == "punct" and token.text == text

    def ends_statement(self, token):
        # A missing semicolon is accepted where the next statement starts on a new line.
        return token is None or token.fresh or self.is_punct(token, "}")

    def body(self, group, top=False):
        while True:
            token = self.peek()
            if token is None:
                if top:
                    return
                raise self.error(f"file ends inside {group.kind} ({', '.join(group.args)}) "
                                 f"opened at line {group.line}")
            if self.is_punct(token, "}"):
                if top:
                    raise self.error("unmatched }", token)
                self.pos += 1
                return
            self.statement(group)

    def statement(self, group):
        name = self.take()
        if name.kind != "word":
            raise self.error(f"expected an attribute or group name, found {name.text!r}", name)
        mark = self.take()

        if self.is_punct(mark, ":"):
            values = []
            while True:
                token = self.peek()
                if token is None or token.kind not in ("word", "string") or (values and token.fresh):
                    break
                values.append(self.take().value())
            if not values:
                raise self.error(f"attribute {name.text} has no value", name)
            if self.is_punct(self.peek(), ";"):
                self.pos += 1
            elif not self.ends_statement(self.peek()):
                raise self.error(f"attribute {name.text} is not closed by ;", self.peek())
            group.simple.append((name.text, " ".join(values)))
            return

        if not self.is_punct(mark, "("):
            raise self.error(f"expected : or ( after {name.text}, found {mark.text!r}", mark)
        args, words = [], []
        while True:
            token = self.take()
            if self.is_punct(token, ")") or self.is_punct(token, ","):
                if words:
                    args.append(" ".join(words))
                elif self.is_punct(token, ","):
                    raise self.error(f"empty argument in {name.text}", token)
                words = []
                if token.text == ")":
                    break
            elif token.kind in ("word", "string"):
                words.append(token.value())
            else:
                raise self.error(f"unexpected {token.text!r} in the arguments of {name.text}", token)

        token = self.peek()
        if self.is_punct(token, "{"):
            self.pos += 1
            child = Group(name.text, args, name.line)
            self.body(child)
            group.groups.append(child)
        elif self.is_punct(token, ";"):
            self.pos += 1
            group.complex.append((name.text, args))
        elif self.ends_statement(token):
            group.complex.append((name.text, args))
        else:
            raise self.error(f"{name.text} (...) is followed by {token.text!r}", token)


def parse(path):
    text = path.read_text(errors="strict")
    parser = Parser(tokenize(text, str(path)), str(path))
    top = Group(None, [], 0)
    parser.body(top, top=True)
    if top.simple or top.complex or len(top.groups) != 1 or top.groups[0].kind != "library":
        raise LibertyError(f"{path}: expected exactly one library group and nothing outside it")
    return top.groups[0]


# ==================================================================
# Library model
# ==================================================================
IDENTITY = ("related_pin", "related_pg_pin", "timing_type", "when")
TABLE_INDEX = ("index_1", "index_2", "index_3")


def numbers(text, where):
    text = re.sub(r"\\\s*\n", " ", text)
    try:
        return [float(word) for word in re.split(r"[,\s]+", text.strip()) if word]
    except ValueError:
        raise LibertyError(f"{where}: a table holds a word that is not a number: {text[:40]!r}") from None


class Table:
    __slots__ = ("kind", "template", "index", "rows", "context")

    def __init__(self, group, context, where):
        self.kind = group.kind
        self.template = group.args[0] if group.args else ""
        self.context = context
        self.index = {}
        values = None
        for name, args in group.complex:
            if name in TABLE_INDEX:
                self.index[name] = numbers(" ".join(args), where)
            elif name == "values":
                values = args
        self.rows = [numbers(row, where) for row in values]
        widths = {len(row) for row in self.rows}
        if len(widths) != 1:
            raise LibertyError(f"{where}: rows of unequal length in {self.kind}")


class Library:
    def __init__(self, root, path):
        self.path = path
        self.name = root.args[0] if root.args else ""
        self.attrs = {}
        self.tables = {}
        self.groups = {}
        self.templates = {}
        self.cells = []
        for group in root.groups:
            if group.kind in ("lu_table_template", "power_lut_template") and group.args:
                variables = dict(group.simple)
                self.templates[group.args[0]] = (variables.get("variable_1"), variables.get("variable_2"))
            if group.kind == "cell":
                if not group.args:
                    raise LibertyError(f"{path}:{group.line}: cell without a name")
                self.cells.append(group.args[0])
        if len(set(self.cells)) != len(self.cells):
            raise LibertyError(f"{path}: a cell is defined twice")
        self.flatten(root, ("library",), {})
        self.revision = self.attrs.get((("library",), "revision"), "")
        match = re.search(r"Revision:\s*(\S+)", self.revision)
        if match:
            self.revision = match.group(1)

    def flatten(self, group, path, context):
        seen = {}
        for name, value in group.simple:
            seen[name] = seen.get(name, 0) + 1
            key = name if seen[name] == 1 else f"{name}#{seen[name]}"
            self.attrs[(path, key)] = value
        is_table = any(name == "values" for name, _ in group.complex)
        for name, args in group.complex:
            if is_table and (name in TABLE_INDEX or name == "values"):
                continue
            seen[name] = seen.get(name, 0) + 1
            key = name if seen[name] == 1 else f"{name}#{seen[name]}"
            self.attrs[(path, key)] = tuple(args)
        if is_table:
            self.tables[path] = Table(group, context, f"{self.path}:{group.line}")

        used = {}
        for child in group.groups:
            if child.args:
                label = ", ".join(child.args)
            else:
                values = dict(child.simple)
                label = ", ".join(f"{values[name]}" for name in IDENTITY if name in values)
            label = f"{child.kind}({label})"
            used[label] = used.get(label, 0) + 1
            if used[label] > 1:
                label += f"#{used[label]}"
            inner = dict(context)
            if child.kind == "cell":
                inner["cell"] = child.args[0]
            elif child.kind == "pin" and group.kind == "cell":
                inner["pin"] = child.args[0] if child.args else ""
            elif child.kind in ("timing", "internal_power", "leakage_power"):
                inner["arc"] = path + (label,)
                inner["group"] = child.kind
                inner.update((name, value) for name, value in child.simple if name in IDENTITY)
            child_path = path + (label,)
            self.groups[child_path] = child.kind
            self.flatten(child, child_path, inner)


def load(path):
    return Library(parse(path), path)


# ==================================================================
# Boolean expressions
# ==================================================================
LOGIC_ATTRS = ("function", "clear", "preset", "next_state", "enable", "data_in", "clocked_on",
               "clocked_on_also", "state_function", "three_state", "when", "sdf_cond")
LOGIC_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\].]*)|([01])|(\S))")


def expression(text):
    """Return (evaluate, names) for a Liberty Boolean expression."""
    tokens = []
    for name, constant, symbol in LOGIC_TOKEN.findall(text.strip()):
        tokens.append(("name", name) if name else ("const", constant) if constant else ("op", symbol))
    pos = 0
    names = set()

    def peek():
        return tokens[pos] if pos < len(tokens) else (None, None)

    def either():
        nonlocal pos
        terms = [both()]
        while peek() in (("op", "+"), ("op", "|")):
            pos += 1
            terms.append(both())
        return lambda env: any(term(env) for term in terms)

    def both():
        nonlocal pos
        factors = [exclusive()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                pos += 1
            elif not (token[0] in ("name", "const") or token in (("op", "("), ("op", "!"))):
                break
            factors.append(exclusive())
        return lambda env: all(factor(env) for factor in factors)

    def exclusive():
        nonlocal pos
        first = unary()
        while peek() == ("op", "^"):
            pos += 1
            second, before = unary(), first
            first = lambda env, a=before, b=second: a(env) != b(env)
        return first

    def unary():
        nonlocal pos
        if peek() == ("op", "!"):
            pos += 1
            inner = unary()
            return lambda env: not inner(env)
        result = primary()
        while peek() == ("op", "'"):
            pos += 1
            result = lambda env, inner=result: not inner(env)
        return result

    def primary():
        nonlocal pos
        kind, value = peek()
        pos += 1
        if kind == "name":
            names.add(value)
            return lambda env: env[value]
        if kind == "const":
            return lambda env: value == "1"
        if (kind, value) == ("op", "("):
            inner = either()
            if peek() != ("op", ")"):
                raise ValueError("unbalanced parenthesis")
            pos += 1
            return inner
        raise ValueError(f"unexpected {value!r}")

    result = either()
    if pos != len(tokens):
        raise ValueError("trailing text")
    return result, names


def verilog_condition(text):
    text = re.sub(r"(\w+)\s*==\s*1'b1", r"\1", text)
    text = re.sub(r"(\w+)\s*==\s*1'b0", r"!\1", text)
    return text.replace("&&", "&").replace("||", "|").replace("~", "!")


def same_logic(name, old, new):
    """True or False, or None where an expression cannot be evaluated."""
    if name == "sdf_cond":
        old, new = verilog_condition(old), verilog_condition(new)
    try:
        first, first_names = expression(old)
        second, second_names = expression(new)
    except (ValueError, IndexError):
        return None
    names = sorted(first_names | second_names)
    if len(names) > 14:
        return None
    for bits in itertools.product((False, True), repeat=len(names)):
        env = dict(zip(names, bits))
        if first(env) != second(env):
            return False
    return True


# ==================================================================
# Comparison
# ==================================================================
CAPACITANCE = ("capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range",
               "fall_capacitance_range")
LEAKAGE = ("cell_leakage_power",)
TIMING = ("Delay", "Transition", "Setup and hold", "Recovery and removal", "Pulse width", "Other timing")
CATEGORIES = TIMING + ("Any timing table", "Internal power", "Leakage", "Other tables")


def differs(old, new):
    return abs(new - old) > TOLERANCE * max(abs(old), abs(new))


def percent(old, new):
    return 100.0 * (new - old) / old if old else float("inf")


def category(table):
    if table.context.get("group") == "internal_power":
        return "Internal power"
    if table.context.get("group") != "timing":
        return None
    if table.kind in ("cell_rise", "cell_fall"):
        return "Delay"
    if table.kind in ("rise_transition", "fall_transition"):
        return "Transition"
    timing_type = table.context.get("timing_type", "combinational")
    if table.kind in ("rise_constraint", "fall_constraint"):
        if re.match(r"(non_seq_)?(setup|hold)_", timing_type):
            return "Setup and hold"
        if re.match(r"(recovery|removal)_", timing_type):
            return "Recovery and removal"
        if timing_type in ("min_pulse_width", "minimum_period"):
            return "Pulse width"
    return "Other timing"


def arc_name(context):
    pin = context.get("pin", "?")
    related = context.get("related_pin")
    text = f"{related} to {pin}" if related else pin
    timing_type = context.get("timing_type")
    if timing_type and timing_type != "combinational":
        text += f" {timing_type}"
    if context.get("when"):
        text += f" when {context['when']}"
    return text


def index_text(library, table, row, column):
    names = {"input_net_transition": "slew", "total_output_net_capacitance": "load",
             "constrained_pin_transition": "data slew", "related_pin_transition": "clock slew",
             "input_transition_time": "slew"}
    variables = library.templates.get(table.template, (None, None))
    index = [table.index.get("index_1"), table.index.get("index_2")]
    if len(table.rows) == 1 and index[1] is None:
        positions = [column]
    else:
        positions = [row, column]
    parts = []
    for number, position in enumerate(positions):
        values = index[number]
        label = names.get(variables[number], variables[number] or f"index_{number + 1}")
        value = f"{values[position]:g}" if values and position < len(values) else f"#{position}"
        parts.append(f"{label} {value}")
    return ", ".join(parts)


def capacitance_pins(library):
    pins = {}
    for (path, name), value in library.attrs.items():
        if len(path) == 3 and path[1].startswith("cell(") and path[2].startswith("pin(") and name in CAPACITANCE:
            where = f"{library.path}, {path[1]}/{path[2]}"
            if isinstance(value, tuple):
                found = numbers(", ".join(value), where)
                if len(found) != 2:
                    raise LibertyError(f"{where}: {name} needs two values")
            else:
                found = numbers(value, where)[0]
            pins.setdefault((path[1][5:-1], path[2][4:-1]), {})[name] = found
    return pins


def compare_capacitance(old, new):
    before, after = capacitance_pins(old), capacitance_pins(new)
    found = {}
    for pin in sorted(set(before) | set(after)):
        first, second = before.get(pin, {}), after.get(pin, {})
        for name in CAPACITANCE:
            nominal = "capacitance" if name == "capacitance" else name.replace("_range", "")
            if name in first and name in second:
                a, b = first[name], second[name]
                if name.endswith("_range"):
                    moves = [(abs(y - x), x, y, end) for x, y, end in zip(a, b, ("low", "high")) if differs(x, y)]
                    if not moves:
                        continue
                    _, x, y, end = max(moves)
                else:
                    if not differs(a, b):
                        continue
                    x, y, end = a, b, ""
                change = "changed"
            elif name in second:
                if not name.endswith("_range"):
                    x, y, end = None, second[name], ""
                else:
                    base = first.get(nominal, first.get("capacitance"))
                    x, y, end = base, max(second[name], key=lambda value: abs(value - (base or 0))), ""
                change = "added"
            elif name in first:
                if not name.endswith("_range"):
                    x, y, end = first[name], None, ""
                else:
                    base = second.get(nominal, second.get("capacitance"))
                    y, x, end = base, max(first[name], key=lambda value: abs(value - (base or 0))), ""
                change = "removed"
            else:
                continue
            found.setdefault((name, change), []).append((pin, end, x, y))

    # largest change of each kind
    rows = []
    for (name, change), pins in sorted(found.items(), key=lambda item: (CAPACITANCE.index(item[0][0]), item[0][1])):
        sized = [entry for entry in pins if entry[2] is not None and entry[3] is not None]
        largest = max(sized, key=lambda entry: abs(entry[3] - entry[2]), default=None)
        rows.append({"name": name, "change": change, "pins": len(pins),
                     "cells": len({entry[0][0] for entry in pins}), "largest": largest})
    changed = {entry[0] for pins in found.values() for entry in pins}

    # range shape
    below, above, single_before, brackets, inverted, ranges = [], [], 0, 0, 0, 0
    untouched = {}
    for name in ("rise_capacitance_range", "fall_capacitance_range"):
        nominal = name.replace("_range", "")
        moved = {pin for pin, *_ in found.get((name, "changed"), [])}
        for pin in moved:
            low, high = after[pin][name]
            base = after[pin].get(nominal, after[pin].get("capacitance"))
            ranges += 1
            single_before += not differs(*before[pin][name])
            inverted += low > high
            if base:
                below.append(100.0 * (base - low) / base)
                above.append(100.0 * (high - base) / base)
                brackets += low <= base <= high
        for pin in after:
            if name in after[pin] and pin not in moved:
                untouched.setdefault(pin, []).append(name.split("_")[0])

    # nominal values
    nominal_moved = {}
    for pin in changed:
        for name in ("capacitance", "rise_capacitance", "fall_capacitance"):
            a, b = before.get(pin, {}).get(name), after.get(pin, {}).get(name)
            if a is not None and b is not None and differs(a, b):
                nominal_moved[pin] = max(nominal_moved.get(pin, 0.0), abs(percent(a, b)))
    range_moved = {pin for key, pins in found.items() if key[0].endswith("_range") for pin, *_ in pins}
    shape = {"ranges": ranges, "single_before": single_before, "brackets": brackets, "inverted": inverted,
             "below": below, "above": above, "untouched": untouched}
    return {"rows": rows, "pins": len(changed), "cells": len({pin[0] for pin in changed}), "shape": shape,
            "nominal_moved": nominal_moved, "nominal_and_range": len(set(nominal_moved) & range_moved)}


def compare_tables(old, new, others):
    stats = {name: {"cells": set(), "arcs": set(), "entries": 0, "all_arcs": set()}
             for name in CATEGORIES}
    delay = {"relative": [], "zero": 0, "largest_absolute": None, "largest_relative": None}
    constraint = None

    for path in sorted(set(old.tables) & set(new.tables)):
        first, second = old.tables[path], new.tables[path]
        kind = category(second) or "Other tables"
        cell = second.context.get("cell", "")
        stat = stats[kind]
        arc = second.context.get("arc", path)
        stat["all_arcs"].add(arc)
        if kind in TIMING:
            stats["Any timing table"]["all_arcs"].add(arc)
        shape_same = [len(row) for row in first.rows] == [len(row) for row in second.rows]
        index_same = first.index.keys() == second.index.keys() and all(
            len(first.index[name]) == len(second.index[name])
            and not any(differs(a, b) for a, b in zip(first.index[name], second.index[name]))
            for name in first.index)
        if not (shape_same and index_same):
            others.append(("table", "index or size", "changed", f"{cell} {first.kind} {arc_name(first.context)}",
                           None))
            stat["cells"].add(cell)
            stat["arcs"].add(arc)
            if kind in TIMING:
                stats["Any timing table"]["cells"].add(cell)
                stats["Any timing table"]["arcs"].add(arc)
            continue

        changed = 0
        for row, (a_row, b_row) in enumerate(zip(first.rows, second.rows)):
            for column, (a, b) in enumerate(zip(a_row, b_row)):
                moved = differs(a, b)
                changed += moved
                entry = (cell, second, row, column, a, b)
                if kind == "Delay":
                    if a == 0:
                        delay["zero"] += 1
                    else:
                        relative = (b - a) / abs(a)
                        delay["relative"].append(relative)
                        best = delay["largest_relative"]
                        if moved and (best is None or abs(relative) > abs(best[5] - best[4]) / abs(best[4])):
                            delay["largest_relative"] = entry
                    best = delay["largest_absolute"]
                    if moved and (best is None or abs(b - a) > abs(best[5] - best[4])):
                        delay["largest_absolute"] = entry
                if kind == "Setup and hold" and moved:
                    if constraint is None or abs(b - a) > abs(constraint[5] - constraint[4]):
                        constraint = entry
        if changed:
            stat["cells"].add(cell)
            stat["arcs"].add(arc)
            stat["entries"] += changed
            if kind in TIMING:
                every = stats["Any timing table"]
                every["cells"].add(cell)
                every["arcs"].add(arc)
                every["entries"] += changed

    # leakage states and cell totals
    leakage = stats["Leakage"]
    for key in sorted(set(old.attrs) & set(new.attrs)):
        path, name = key
        is_state = name == "value" and path[-1].startswith("leakage_power(")
        if not (is_state or (name in LEAKAGE and path[-1].startswith("cell("))):
            continue
        cell = path[1][5:-1]
        leakage["all_arcs"].add(path if is_state else (path, name))
        a, b = numbers(old.attrs[key], cell)[0], numbers(new.attrs[key], cell)[0]
        if differs(a, b):
            leakage["cells"].add(cell)
            leakage["arcs"].add(path if is_state else (path, name))
            leakage["entries"] += 1
    return stats, delay, constraint


def consumed(key):
    """True for attributes that the capacitance and table comparisons account for."""
    path, name = key
    if len(path) == 3 and path[2].startswith("pin(") and name in CAPACITANCE:
        return True
    if name in LEAKAGE and path[-1].startswith("cell("):
        return True
    return name == "value" and path[-1].startswith("leakage_power(")


def scope(path):
    return path[-1].split("(", 1)[0]


def same_value(old, new):
    first = old if isinstance(old, tuple) else (old,)
    second = new if isinstance(new, tuple) else (new,)
    if len(first) != len(second):
        return False
    for a, b in zip(first, second):
        if a == b:
            continue
        try:
            if differs(float(a), float(b)):
                return False
        except ValueError:
            return False
    return True


def shown(value):
    return f"({', '.join(value)})" if isinstance(value, tuple) else value


def compare_others(old, new, others):
    for key in sorted(set(old.attrs) | set(new.attrs)):
        if consumed(key):
            continue
        path, name = key
        name = name.split("#", 1)[0]
        if key not in new.attrs:
            others.append((scope(path), name, "removed", shown(old.attrs[key]), None))
        elif key not in old.attrs:
            others.append((scope(path), name, "added", shown(new.attrs[key]), None))
        elif not same_value(old.attrs[key], new.attrs[key]):
            a, b = old.attrs[key], new.attrs[key]
            logic = same_logic(name, a, b) if name in LOGIC_ATTRS and isinstance(a, str) else None
            others.append((scope(path), name, "changed", f"{shown(a)} to {shown(b)}", logic))
    for path in sorted(set(old.groups) | set(new.groups)):
        if path in old.groups and path in new.groups:
            continue
        if path[:-1] in old.groups and path[:-1] in new.groups or len(path) == 2:
            kind = old.groups.get(path) or new.groups.get(path)
            change = "removed" if path in old.groups else "added"
            others.append((kind, "(group)", change, "/".join(path[1:]), None))


def compare_corner(corner, old_path, new_path):
    old, new = load(old_path), load(new_path)

    # cell lists
    only_old = sorted(set(old.cells) - set(new.cells))
    only_new = sorted(set(new.cells) - set(old.cells))
    if only_old or only_new:
        parts = []
        if only_old:
            parts.append(f"only in {old_path}: {', '.join(only_old)}")
        if only_new:
            parts.append(f"only in {new_path}: {', '.join(only_new)}")
        raise LibertyError(f"{corner}: cells differ ({'; '.join(parts)})")

    # Entries are compared as read, so the units must agree.
    for name in UNITS:
        a, b = old.attrs.get((("library",), name)), new.attrs.get((("library",), name))
        if a != b:
            raise LibertyError(f"{corner}: {name} is {a} in {old_path} but {b} in {new_path}")

    others = []
    capacitance = compare_capacitance(old, new)
    stats, delay, constraint = compare_tables(old, new, others)
    compare_others(old, new, others)

    def entry(item, library):
        if item is None:
            return None
        cell, table, row, column, a, b = item
        return {"cell": cell, "arc": arc_name(table.context), "table": table.kind,
                "index": index_text(library, table, row, column), "old": a, "new": b}

    for stat in stats.values():
        for name in ("cells", "arcs", "all_arcs"):
            stat[name] = len(stat[name])
    relative = delay.pop("relative")
    delay.update(entries=len(relative), mean=statistics.fmean(relative) if relative else 0.0,
                 mean_absolute=statistics.fmean(abs(value) for value in relative) if relative else 0.0,
                 largest_absolute=entry(delay["largest_absolute"], new),
                 largest_relative=entry(delay["largest_relative"], new))
    return {"corner": corner, "old_revision": old.revision,
            "new_revision": new.revision, "cells": len(new.cells), "capacitance": capacitance, "tables": stats,
            "delay": delay, "constraint": entry(constraint, new), "others": others}


# ==================================================================
# Report
# ==================================================================


def short(text, size=44):
    text = str(text)
    return text if len(text) <= size else text[:size - 3] + "..."


def signed(value, digits=6):
    return f"{value:+.{digits}g}"


def section(title, mark):
    return [title, mark * len(title), ""]


def capacitance_section(results):
    rows = []
    for result in results:
        for row in result["capacitance"]["rows"]:
            largest = row["largest"]
            if largest:
                (cell, pin), end, a, b = largest
                where = f"{cell}/{pin}" + (f" ({end})" if end else "")
                rows.append([result["corner"], row["name"], row["change"], row["pins"], row["cells"], where,
                             f"{a:.6g}", f"{b:.6g}", signed(b - a, 4), f"{percent(a, b):+.1f}"])
            else:
                rows.append([result["corner"], row["name"], row["change"], row["pins"], row["cells"],
                             "-", "-", "-", "-", "-"])
        capacitance = result["capacitance"]
        rows.append([result["corner"], "any of these", "", capacitance["pins"], capacitance["cells"],
                     "", "", "", "", ""])

    text = ["The pins whose capacitance or capacitance range changed are counted below, each kind with the "
            "pin that moved most (for a range, the end that moved most).", ""]
    text += [table(["Corner", "Attribute", "Kind", "Pins", "Cells", "Largest at", "Old (pF)", "New (pF)",
                    "Change (pF)", "Change (%)"], rows), ""]

    notes = []
    shapes = [result["capacitance"]["shape"] for result in results]
    ranges = sum(shape["ranges"] for shape in shapes)
    single = sum(shape["single_before"] for shape in shapes)
    brackets = sum(shape["brackets"] for shape in shapes)
    old_revision, new_revision = results[0]["old_revision"], results[0]["new_revision"]
    if ranges:
        if single == brackets == ranges:
            notes.append(f"All {ranges} changed ranges at the {len(results)} corners were a single value in "
                         f"{old_revision} and bracket the nominal value in {new_revision}.")
        else:
            notes.append(f"Of the {ranges} changed ranges at the {len(results)} corners, {single} were a single "
                         f"value in {old_revision} and {brackets} bracket the nominal value in {new_revision}.")
        spans = []
        for result, shape in zip(results, shapes):
            if shape["below"]:
                spans.append(f"{statistics.median(shape['below']):.1f}% below and "
                             f"{statistics.median(shape['above']):.1f}% above at {result['corner']} "
                             f"(at most {max(shape['below']):.1f}% and {max(shape['above']):.1f}%)")
        notes.append("Measured from the nominal value, the median range reaches " + ", ".join(spans) + ".")
        inverted = sum(shape["inverted"] for shape in shapes)
        if inverted:
            notes.append(f"{inverted} ranges have their low end above the high end.")
    untouched = shapes[0]["untouched"]
    if untouched:
        names = []
        for (cell, pin), edges in sorted(untouched.items()):
            names.append(f"{cell}/{pin}" + ("" if len(edges) == 2 else f" ({edges[0]} only)"))
        notes.append(f"At {results[0]['corner']} a single-value range is kept on {len(untouched)} pins: "
                     + ", ".join(names) + ".")
    moved = [result["capacitance"]["nominal_moved"] for result in results]
    counts = ", ".join(f"{len(pins)}{' pins' if number == 0 else ''} at {result['corner']}"
                       for number, (result, pins) in enumerate(zip(results, moved)))
    large = sorted({f"{cell}/{pin}" for pins in moved for (cell, pin), size in pins.items() if size > 0.1})
    notes.append(f"The nominal capacitance moved on {counts}, all of them pins with a changed range"
                 if all(result["capacitance"]["nominal_and_range"] == len(pins) for result, pins in zip(results, moved))
                 else f"The nominal capacitance moved on {counts}")
    notes[-1] += (f", and by more than 0.1% only on {', '.join(large)}." if large else
                  ", by no more than 0.1%.")
    text += [" ".join(notes), ""]
    return text


def tables_section(results):
    rows = []
    for name in CATEGORIES:
        row = [name]
        for result in results:
            stat = result["tables"][name]
            row += [stat["cells"], f"{stat['arcs']} of {stat['all_arcs']}", stat["entries"]]
        if any(result["tables"][name]["all_arcs"] for result in results):
            rows.append(row)
    header = ["Tables"]
    for result in results:
        prefix = result["corner"].split("_")[0]
        header += [f"{prefix} cells", f"{prefix} arcs", f"{prefix} entries"]
    text = ["Cells, arcs and table entries that differ by more than "
            f"{TOLERANCE:g} of the larger value (for leakage, the states and cell totals take the place of "
            "arcs).", ""]
    text += [table(header, rows), ""]
    return text


def largest_section(results):
    rows = []
    for result in results:
        delay = result["delay"]
        for label, item in (("delay, absolute", delay["largest_absolute"]),
                            ("delay, relative", delay["largest_relative"]),
                            ("setup or hold", result["constraint"])):
            if item is None:
                rows.append([result["corner"], label, "-", "-", "-", "-", "-", "-", "-", "-"])
                continue
            rows.append([result["corner"], label, item["cell"], item["arc"], item["table"], item["index"],
                         f"{item['old']:.6g}", f"{item['new']:.6g}", signed(item["new"] - item["old"], 4),
                         f"{percent(item['old'], item['new']):+.2f}"])
        rows.append([result["corner"], "delay, mean", f"{delay['entries']} entries", "", "", "", "", "",
                     "", f"{100 * delay['mean']:+.4f}"])
    text = ["The largest change of a delay entry (cell_rise or cell_fall) and of a setup or hold entry at "
            "each corner, and the mean relative change over every delay entry (ns, index in ns and pF).", ""]
    text += [table(["Corner", "Measure", "Cell", "Arc", "Table", "Index", "Old", "New", "Change", "%"], rows),
             ""]
    means = ", ".join(f"{100 * result['delay']['mean_absolute']:.4f}% at {result['corner']}" for result in results)
    text += [f"The mean size of the relative change of a delay entry, sign ignored, is {means}.", ""]
    zero = sum(result["delay"]["zero"] for result in results)
    if zero:
        text += [f"{zero} delay entries are zero in the older revision and are left out of the relative "
                 "figures.", ""]
    return text


def others_section(results):
    grouped = {}
    for result in results:
        for kind, name, change, example, logic in result["others"]:
            entry = grouped.setdefault((kind, name, change), {"counts": {}, "example": example, "logic": []})
            entry["counts"][result["corner"]] = entry["counts"].get(result["corner"], 0) + 1
            if name in LOGIC_ATTRS and change == "changed":
                entry["logic"].append(logic)
    rows = []
    for (kind, name, change), entry in sorted(grouped.items()):
        logic = entry["logic"]
        if not logic:
            note = ""
        elif all(value is True for value in logic):
            note = "same logic"
        elif None in logic:
            note = f"{logic.count(None)} not evaluated"
        else:
            note = f"{logic.count(False)} differ in logic"
        rows.append([kind, name, change] + [entry["counts"].get(result["corner"], 0) for result in results]
                    + [f"``{short(entry['example'])}``", note])
    header = ["Scope", "Attribute", "Change"] + [result["corner"].split("_")[0] for result in results] \
        + ["Example", "Note"]
    text = ["Every other attribute or group that differs, with the number of places at each corner and an "
            "example (a group is named by its arguments or its related pin, timing type and condition).", ""]
    text += [table(header, rows) if rows else "No other attribute differs.", ""]

    listed = {(kind, name) for kind, name, _ in grouped}
    checks = (("the cell areas", {("cell", "area")}),
              ("the pin limits", {("pin", "max_capacitance"), ("pin", "max_transition"), ("pin", "min_capacitance")}),
              ("the pin functions", {("pin", "function"), ("pin", "direction")}),
              ("the operating conditions", {("operating_conditions", name) for name in ("process", "temperature",
                                                                                        "voltage")}),
              ("the library defaults", {(kind, name) for kind, name in listed
                                        if kind == "library" and name.startswith(("default_", "nom_"))}),
              ("the table templates", {(kind, name) for kind, name in listed if kind.endswith("_template")}))
    quiet = [label for label, names in checks if not names & listed]
    agree = ", ".join(quiet[:-1]) + f" and {quiet[-1]}" if len(quiet) > 1 else "".join(quiet)
    text += [f"The units agree at every corner" + (f", as do {agree}" if quiet else "") + ".", ""]
    return text


def write_report(results, path, older, newer):
    first = results[0]
    for side in ("old_revision", "new_revision"):
        first[side] = "/".join(sorted({result[side] for result in results}))
    title = f"Standard-cell Liberty {first['old_revision']} and {first['new_revision']}"
    text = section(title, "=")
    text += [f"The standard-cell Liberty of revision {first['old_revision']} (``{older}``) is compared with "
             f"revision {first['new_revision']} (``{newer}``) at the corners "
             f"{', '.join(result['corner'] for result in results)}. Both hold the same "
             f"{first['cells']} cells. A value is taken as changed when it differs by more than "
             f"{TOLERANCE:g} of the larger of the two.", ""]
    text += section("1 Pin capacitance", "-") + capacitance_section(results)
    text += section("2 Changed tables", "-") + tables_section(results)
    text += section("3 Largest changes", "-") + largest_section(results)
    text += section("4 Other differences", "-") + others_section(results)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text).rstrip() + "\n")


def summary(result):
    capacitance = result["capacitance"]
    timing = result["tables"]["Any timing table"]
    delay = result["delay"]
    largest = delay["largest_absolute"]
    text = (f"liberty compare: {result['corner']}: capacitance changed on {capacitance['pins']} pins of "
            f"{capacitance['cells']} cells, timing tables on {timing['cells']} cells ({timing['arcs']} arcs), "
            f"internal power on "
            f"{result['tables']['Internal power']['cells']} cells, leakage on {result['tables']['Leakage']['cells']}"
            f" cells")
    if largest:
        text += (f", largest delay change {signed(largest['new'] - largest['old'], 3)} ns "
                 f"({percent(largest['old'], largest['new']):+.2f}%) at {largest['cell']} {largest['arc']}")
    text += f", mean delay change {100 * delay['mean']:+.4f}%, {len(result['others'])} other differences"
    return text


# ==================================================================
# Main
# ==================================================================
def resolve(paths, corners, side):
    for path in paths:
        if not path.is_dir() and not any(corner in path.name for corner in corners):
            fail(f"{path} names none of the corners {', '.join(corners)}")
    chosen = []
    for corner in corners:
        candidates = [path / PATTERN.format(corner=corner) if path.is_dir() else path for path in paths]
        candidates = [path for path in candidates if corner in path.name]
        if not candidates:
            fail(f"no {side} Liberty file is given for {corner}")
        if len(candidates) > 1:
            fail(f"more than one {side} Liberty file for {corner}: {', '.join(map(str, candidates))}")
        if not candidates[0].is_file():
            fail(f"{candidates[0]} is missing")
        chosen.append(candidates[0])
    return chosen


def run(corner, old_path, new_path):
    try:
        return compare_corner(corner, old_path, new_path)
    except LibertyError as error:
        return str(error)
    except (OSError, UnicodeDecodeError) as error:
        return f"{corner}: {error}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--older", type=pathlib.Path, nargs="+", required=True,
                        help=f"folder holding {PATTERN}, or the files themselves")
    parser.add_argument("--newer", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    # one worker per corner
    older = resolve(args.older, args.corners, "older")
    newer = resolve(args.newer, args.corners, "newer")
    with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, min(args.jobs, len(args.corners)))) as pool:
        results = list(pool.map(run, args.corners, older, newer))
    errors = [result for result in results if isinstance(result, str)]
    if errors:
        fail("; ".join(errors))

    write_report(results, args.out, args.older[0] if len(args.older) == 1 else older[0].parent,
                 args.newer[0] if len(args.newer) == 1 else newer[0].parent)
    for result in results:
        print(summary(result))


if __name__ == "__main__":
    main()
