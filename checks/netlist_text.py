# ------------------------------------------------------------------
# netlist_text.py
# Instances of a written gate-level netlist
# ------------------------------------------------------------------

import re

INSTANCE = re.compile(r"^ (\w+) +(\\\S+|\w+) +\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class Instance:
    """One cell instance, with the text spans of its master, its pins and the whole statement."""

    def __init__(self, match):
        self.cell = match[1]
        self.name = match[2]
        self.cell_start = match.start(1)
        self.cell_end = match.end(1)
        self.pins_start = match.start(3)
        self.pins_end = match.end(3)
        self.start = match.start()
        self.end = match.end() + match.string.startswith("\n", match.end())
        self.pins = dict(CONNECTION.findall(match[3]))


def instances(text):
    return [Instance(match) for match in INSTANCE.finditer(text)]
