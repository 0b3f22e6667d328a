# ------------------------------------------------------------------
# scan_chain_break.py
# Netlist copy with three broken scan chains
# ------------------------------------------------------------------
# Usage: python3 scan_chain_break.py NETLIST BROKEN_NETLIST EXPECTED. The copy has one link cut in
# chain 2, one flop bypassed in chain 5 and one link fed from Q_N in chain 7. EXPECTED receives the
# failure that the shift check must print for each chain, one a line.

import pathlib
import re
import sys

import netlist_text

CHAINS = 8
SCAN_IN = "scan_in_buffer_{}"
SCAN_OUT = "scan_out_buffer_{}"

# ==================================================================
# Netlist
# ==================================================================
def read_netlist(text):
    instances = {}
    loads = {}
    for instance in netlist_text.instances(text):
        instances[instance.name] = instance
        for pin, net in instance.pins.items():
            if net:
                loads.setdefault(net, []).append((instance, pin))
    if not instances:
        sys.exit("scan_chain_break: no instances in the netlist")
    return instances, loads


# Buffers and inverters that repair may have put into a chain: cell prefix, input, output, inversion.
PASSING = (
    ("sg13g2_buf_", "A", "X", False),
    ("sg13g2_dlygate", "A", "X", False),
    ("sg13g2_inv_", "A", "Y", True),
)


def passing(instance):
    for prefix, input_pin, output_pin, inverts in PASSING:
        if instance.cell.startswith(prefix):
            return input_pin, output_pin, inverts
    return None


def next_link(net, loads, last_buffer):
    """The scan input (or the chain's output buffer) that a net reaches through buffers and inverters."""
    found = []
    for instance, pin in loads.get(net, []):
        through = passing(instance)
        if instance.name == last_buffer and pin == "A":
            found.append((instance, pin, False))
        elif pin == "SCD":
            found.append((instance, pin, False))
        elif through and pin == through[0]:
            _, output_pin, inverts = through
            for reached, reached_pin, inverted in next_link(instance.pins.get(output_pin, ""), loads, last_buffer):
                found.append((reached, reached_pin, inverted ^ inverts))
    return found


def trace(chain, instances, loads):
    """The flops of one chain, from its input buffer to its output buffer."""
    first_buffer = instances.get(SCAN_IN.format(chain))
    last_buffer = SCAN_OUT.format(chain)
    if last_buffer not in instances:
        sys.exit(f"scan_chain_break: chain {chain} has no output buffer")
    flops = []

    # Repair may remove an input buffer, and the chain then starts at its port.
    if first_buffer is None:
        net = f"dft_si[{chain}]"
    else:
        net = first_buffer.pins.get("X", "")
    while True:
        reached = next_link(net, loads, last_buffer)
        if len(reached) != 1:
            sys.exit(f"scan_chain_break: chain {chain} branches or ends after {len(flops)} flops")
        instance, pin, inverted = reached[0]
        if inverted:
            sys.exit(f"scan_chain_break: chain {chain} is inverted after {len(flops)} flops")
        if pin == "A":
            return flops
        if instance in flops:
            sys.exit(f"scan_chain_break: chain {chain} loops")
        flops.append(instance)
        net = instance.pins.get("Q", "")


# ==================================================================
# Breaks
# ==================================================================
def reconnect(edits, instance, pin, net):
    # An escaped name ends at white space, so one is kept before the parenthesis.
    edits.append((instance, pin, f"{net} " if net.startswith("\\") else net))


def apply(text, edits):
    for instance, pin, net in sorted(edits, key=lambda edit: edit[0].start, reverse=True):
        body = text[instance.pins_start:instance.pins_end]
        body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", lambda _: f".{pin}({net})", body)
        if count != 1:
            sys.exit(f"scan_chain_break: {instance.name} has no single pin {pin}")
        text = text[:instance.pins_start] + body + text[instance.pins_end:]
    return text


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chain_break.py NETLIST BROKEN_NETLIST EXPECTED")
    netlist, broken, expected = (pathlib.Path(argument) for argument in sys.argv[1:])
    text = netlist.read_text()
    instances, loads = read_netlist(text)
    chains = [trace(chain, instances, loads) for chain in range(CHAINS)]

    edits = []
    failures = []

    # Chain 2: the middle flop's scan input is tied low.
    flops = chains[2]
    reconnect(edits, flops[len(flops) // 2], "SCD", "1'b0")
    failures.append("chain 2 does not shift, dft_so[2] stays 0")

    # Chain 5: the middle flop takes the scan data of the flop before it.
    flops = chains[5]
    middle = len(flops) // 2
    reconnect(edits, flops[middle + 1], "SCD", flops[middle - 1].pins["Q"])
    failures.append(f"chain 5 has {len(flops) - 1} flops, not {len(flops)}")

    # Chain 7: one link from the middle on is fed from the inverted output of a flop that has one in use.
    flops = chains[7]
    middle = len(flops) // 2
    source = next((index for index in range(middle - 1, len(flops) - 1) if flops[index].pins.get("Q_N")), None)
    if source is None:
        sys.exit("scan_chain_break: no flop of chain 7 from its middle on has a Q_N net")
    reconnect(edits, flops[source + 1], "SCD", flops[source].pins["Q_N"])
    failures.append(f"chain 7 inverts, {len(flops)} flops")

    broken.write_text(apply(text, edits))
    expected.write_text("".join(f"{failure}\n" for failure in failures))
    for chain, flops in enumerate(chains):
        print(f"chain {chain}  {len(flops):5d} flops traced")
    for failure in failures:
        print(f"broken: {failure}")


if __name__ == "__main__":
    main()
