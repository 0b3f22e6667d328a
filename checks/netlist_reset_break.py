# ------------------------------------------------------------------
# netlist_reset_break.py
# Netlist copy whose write response register lacks reset
# ------------------------------------------------------------------
# Usage: python3 netlist_reset_break.py NETLIST COPY EXPECTED. Ties the reset pin of the b_full_q
# register of the AXI slave high in a copy of NETLIST, as reset_break.py does in the RTL, and writes
# the failure that the four-state check must print to EXPECTED.

import pathlib
import re
import sys

REGISTER = r"\\u_axi_regs\.b_full_q\S*"
EXPECTED = "axi_bvalid is x"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: netlist_reset_break.py NETLIST COPY EXPECTED")
    netlist, copy, expected = (pathlib.Path(argument) for argument in sys.argv[1:])
    text = netlist.read_text()

    instance = re.compile(r"(^ sg13g2_sdfrbp\w* " + REGISTER + r" +\()(.*?)(\);)", re.S | re.M)
    found = instance.findall(text)
    if len(found) != 1:
        sys.exit(f"netlist_reset_break: {len(found)} instances of b_full_q in {netlist}, not one")

    def untie(match):
        pins, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", match[2])
        if count != 1:
            sys.exit("netlist_reset_break: b_full_q has no single RESET_B connection")
        return match[1] + pins + match[3]

    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(instance.sub(untie, text))
    expected.write_text(EXPECTED + "\n")
    print(f"netlist_reset_break: {copy} has b_full_q without reset")


if __name__ == "__main__":
    main()
