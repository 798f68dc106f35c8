"""Nets whose extracted resistor network leaves a pin apart from the others.

A routed net is extracted as resistors between its pins and the nodes of its wires. Where the router joins two
wires through a cell's pin shape alone, the extraction can leave the net in pieces: the net is connected in the
layout (LVS passes) but its parasitics are partial, and timing on it is not what the layout does (the spare tie
net spare_frame_0_low_0 in run 26). This lists every net of a SPEF file whose pins do not all lie in one piece of
its resistor network, one name a line, so that the flow can route them again.

usage: spef_split_nets.py FILE.spef OUT.txt
Names are written as the database spells them, without SPEF's escapes. The exit status is 1 on a file that cannot be
read as SPEF (no *D_NET, a resistor line with too few fields, a net left open at the end of the file).
"""
import re
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def split_nets(lines):
    names = {}
    split = []
    section = None
    net = None
    pins = []
    parent = {}
    nets = 0

    def close():
        if net is None or len(pins) < 2:
            return
        roots = {find(parent, pin) for pin in pins}
        if len(roots) > 1:
            split.append(re.sub(r"\\(.)", r"\1", names.get(net, net)))

    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "*NAME_MAP":
            section = "map"
        elif key == "*D_NET":
            close()
            net, pins, parent, section = fields[1], [], {}, None
            nets += 1
        elif key in ("*CONN", "*CAP", "*RES"):
            section = key
        elif key == "*END":
            close()
            net, section = None, None
        elif key in ("*I", "*P") and section == "*CONN":
            pins.append(fields[1])
        elif section == "map" and key.startswith("*"):
            names[key] = fields[1] if len(fields) > 1 else key
        elif section == "*RES":
            if len(fields) < 4:
                raise ValueError(f"line {number}: resistor with {len(fields)} fields")
            a, b = find(parent, fields[1]), find(parent, fields[2])
            parent[a] = b
    if nets == 0:
        raise ValueError("no *D_NET in the file")
    if net is not None:
        raise ValueError(f"the net {names.get(net, net)} has no *END")
    return nets, split


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        with open(sys.argv[1]) as channel:
            nets, split = split_nets(channel)
    except (OSError, ValueError) as error:
        print(f"FAIL spef_split_nets: {error}")
        sys.exit(1)
    with open(sys.argv[2], "w") as channel:
        for name in split:
            channel.write(name + "\n")
    print(f"{len(split)} of {nets} extracted nets in pieces")


if __name__ == "__main__":
    main()
