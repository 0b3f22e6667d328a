#!/usr/bin/env python3
# ------------------------------------------------------------------
# metal_splice.py
# Changed nets' wiring spliced into the start DEF
# ------------------------------------------------------------------

import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_nets(path):
    with open(path) as file:
        lines = file.readlines()
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS\s+\d+\s*;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        raise SystemExit(f"metal splice: FAIL, {path} has no NETS section")
    entries = []
    current = None
    for line in lines[start + 1:end]:
        match = NET_START.match(line)
        if current is None:
            if not match:
                raise SystemExit(f"metal splice: FAIL, {path}: unexpected line in NETS: {line.strip()[:80]}")
            current = [plain(match.group(1)), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            entries.append((current[0], "".join(current[1])))
            current = None
    if current is not None:
        raise SystemExit(f"metal splice: FAIL, {path}: the last net has no end")
    declared = int(lines[start].split()[1])
    if declared != len(entries):
        raise SystemExit(f"metal splice: FAIL, {path} declares {declared} nets and holds {len(entries)}")
    return lines, start, end, entries


def connections(text):
    head = text.split("+", 1)[0]
    return {(plain(inst), pin) for inst, pin in PIN.findall(head)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed DEF of the start")
    parser.add_argument("--changed-def", required=True, help="DEF whose changed nets carry the new wiring")
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.changed) as file:
        changed = [plain(line.strip()) for line in file if line.strip()]
    if not changed:
        raise SystemExit("metal splice: FAIL, the list of changed nets is empty")

    lines, start, end, entries = read_nets(arguments.start)
    _, _, _, new_entries = read_nets(arguments.changed_def)
    new_text = dict(new_entries)
    missing = [name for name in changed if name not in new_text]
    if missing:
        raise SystemExit(f"metal splice: FAIL, {len(missing)} changed nets are not in {arguments.changed_def}: {missing[:4]}")
    unrouted = [name for name in changed if "ROUTED" not in new_text[name] and connections(new_text[name])]
    if unrouted:
        raise SystemExit(f"metal splice: FAIL, {len(unrouted)} changed nets have no wiring: {unrouted[:4]}")

    # Every pin stays on one net, and no pin comes or goes
    wanted = set(changed)
    spliced = []
    seen = set()
    for name, text in entries:
        spliced.append(new_text[name] if name in wanted else text)
        seen.add(name)
    added = [name for name in changed if name not in seen]
    spliced += [new_text[name] for name in added]

    owner = {}
    for text in spliced:
        name = plain(NET_START.match(text).group(1))
        for pin in connections(text):
            if pin in owner:
                raise SystemExit(f"metal splice: FAIL, pin {pin[0]}/{pin[1]} is on {owner[pin]} and {name}")
            owner[pin] = name
    before = set().union(*(connections(text) for _, text in entries))
    lost = sorted(before - set(owner))
    if lost:
        raise SystemExit(f"metal splice: FAIL, {len(lost)} pins lost their net, such as {lost[:4]}")

    # A pin that no net held before, such as an unused Q_N, may join a changed net only.
    for pin in sorted(set(owner) - before):
        if owner[pin] not in wanted:
            raise SystemExit(f"metal splice: FAIL, pin {pin[0]}/{pin[1]} joined the unchanged net {owner[pin]}")

    out = lines[:start] + [f"NETS {len(spliced)} ;\n"] + spliced + lines[end:]
    with open(arguments.out, "w") as file:
        file.writelines(out)
    print(f"metal splice: {len(changed)} nets spliced, {len(added)} of them new, {len(spliced)} nets in all")


if __name__ == "__main__":
    sys.exit(main())
