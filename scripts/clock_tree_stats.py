#!/usr/bin/env python3
"""Clock buffers by cell and routed clock wire length of a final DEF."""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    masters = {}
    units = None
    section = None
    net = None
    clock_nets = {}
    drivers = collections.Counter()
    with open(arguments.def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "components" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "nets":
                if words[0] == "-":
                    net = {"name": words[1], "text": []}
                if net is not None:
                    net["text"].append(line)
                    if line.rstrip().endswith(";"):
                        text = "".join(net["text"])
                        if "+ USE CLOCK" in text:
                            clock_nets[net["name"]] = text
                        net = None
    if units is None or not clock_nets:
        print(f"clock_tree_stats: no units or no clock net in {arguments.def_file}", file=sys.stderr)
        sys.exit(1)

    length = collections.Counter()
    buffers = collections.Counter()
    for name, text in clock_nets.items():
        head = text.split("+ ROUTED")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            master = masters.get(instance.replace("\\", ""), masters.get(instance))
            if master and pin in ("Y", "GCLK") and instance != "PIN":
                buffers[master] += 1
        for layer, x1, y1, rest in re.findall(r"(M\d)\s+(?:\S+\s+)?\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s*\(\s*([^)]*)\)", text):
            coordinates = rest.split()
            x2 = x1 if coordinates[0] == "*" else coordinates[0]
            y2 = y1 if coordinates[1] == "*" else coordinates[1]
            length[layer] += (abs(float(x2) - float(x1)) + abs(float(y2) - float(y1))) / units
    print(f"clock nets {len(clock_nets)}")
    for master, count in sorted(buffers.items()):
        print(f"driver {master} {count}")
    print(f"clock drivers {sum(buffers.values())}")
    for layer in sorted(length):
        print(f"wire {layer} {length[layer]:.1f} um")
    print(f"wire total {sum(length.values()):.1f} um")


if __name__ == "__main__":
    main()
