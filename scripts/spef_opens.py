"""Nets of a SPEF file whose pins the extracted resistors do not join into one.

Prints one net name a line and exits 1 when it finds any, or when a net section
cannot be read.
"""

import argparse
import sys


def read_nets(path):
    """Yield (name, pins, resistors) for each *D_NET section."""
    names = {}
    name = None
    section = None
    pins = []
    resistors = []
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
            elif section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif words[0] == "*D_NET":
                name = names.get(words[1], words[1])
                section = "net"
                pins = []
                resistors = []
            elif name is None:
                continue
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                yield name, pins, resistors
                name = None
                section = None
            elif section == "*CONN" and words[0] in ("*I", "*P"):
                pins.append(words[1])
            elif section == "*RES":
                if len(words) < 4:
                    sys.exit(f"{path}: cannot read resistor '{line.strip()}' of {name}")
                resistors.append((words[1], words[2]))
    if name is not None:
        sys.exit(f"{path}: net {name} has no *END")


def joined(pins, resistors):
    """True when the resistors join every pin into one part."""
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in resistors:
        parent[root(first)] = root(second)
    return len({root(pin) for pin in pins}) <= 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    arguments = parser.parse_args()
    nets = 0
    opens = []
    for name, pins, resistors in read_nets(arguments.spef):
        nets += 1
        if len(pins) > 1 and resistors and not joined(pins, resistors):
            opens.append(name)
    if nets == 0:
        sys.exit(f"{arguments.spef}: no net sections")
    for name in opens:
        print(name)
    print(f"spef_opens: {len(opens)} of {nets} nets not joined", file=sys.stderr)
    sys.exit(1 if opens else 0)


if __name__ == "__main__":
    main()
