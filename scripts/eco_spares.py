#!/usr/bin/env python3
"""Maps a functional change, written as gates of the spare mix, onto a routed level's spare cells."""
import argparse
import csv
import math
import re
import sys
import tomllib

from check_floorplan import read_def

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}


def fail(message):
    sys.exit(f"eco_spares: {message}")


def read_netlist(path):
    """Instance -> (cell, {pin: net}, span in the text), and the netlist's text."""
    text = open(path, encoding="utf-8").read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins, match.span())
    return instances, text


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True, help="the change, gates of the spare mix (TOML)")
    parser.add_argument("--netlist", required=True, help="the routed level's netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed level's DEF")
    parser.add_argument("--prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--netlist-out", required=True, help="the netlist with the change made")
    parser.add_argument("--tcl-out", required=True, help="the connections, for the layout")
    parser.add_argument("--list-out", required=True, help="the change list (CSV)")
    args = parser.parse_args()

    change = tomllib.load(open(args.change, "rb"))
    instances, text = read_netlist(args.netlist)
    placed = {name.replace("\\", ""): (place["x"], place["y"])
              for name, place in read_def(args.def_path)["components"].items() if place["x"] is not None}
    prefix = change["net_prefix"]

    # spares by cluster and cell: spare_<cluster>_<kind>_<number>
    spares = {}
    for name in sorted(instances):
        if name.startswith(args.prefix):
            cluster = name[len(args.prefix):].split("_")[0]
            spares.setdefault((cluster, instances[name][0]), []).append(name)

    def existing_net(reference):
        instance, _, pin = reference.rpartition("/")
        if instance not in instances:
            fail(f"no instance {instance} in {args.netlist}")
        pins = instances[instance][1]
        if pin not in pins or not pins[pin]:
            fail(f"{instance} has no connected pin {pin}")
        return pins[pin]

    def net_of(name):
        if name in change.get("nets", {}):
            return existing_net(change["nets"][name]), False
        return prefix + name, True

    # clock leaves: net -> driver position
    leaves = {}
    for instance, (cell, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net.startswith("clknet_leaf_") and instance in placed:
                leaves[net] = placed[instance]

    edits = []
    new_nets = set()
    listed = []
    used = set()
    for gate in change["cell"]:
        key = (gate["cluster"], gate["kind"])
        free = [name for name in spares.get(key, []) if name not in used]
        if not free:
            fail(f"no spare {gate['kind']} left in cluster {gate['cluster']} for {gate['name']}")
        spare = free[0]
        used.add(spare)
        if spare not in instances:
            fail(f"spare {spare} of the view is not in {args.netlist}")
        cell, pins, _ = instances[spare]
        if cell != gate["kind"]:
            fail(f"{spare} is a {cell}, not a {gate['kind']}")
        for pin, name in gate["pins"].items():
            if pin not in pins and pin not in OUTPUTS:
                fail(f"{spare} ({cell}) has no pin {pin}")
            net, new = net_of(name)
            if pin not in OUTPUTS and not pins[pin].startswith(args.prefix):
                fail(f"{spare}/{pin} is on {pins[pin]}, not on a spare tie")
            if pin in OUTPUTS and pins.get(pin):
                fail(f"{spare}/{pin} already drives {pins[pin]}")
            if new:
                new_nets.add(net)
            edits.append((spare, pin, net))
        if "clock" in gate:
            x, y = placed[spare]
            candidates = [(math.hypot(x - lx, y - ly), net) for net, (lx, ly) in leaves.items()
                          if net.endswith("_" + gate["clock"])]
            if not candidates:
                fail(f"no leaf of clock {gate['clock']}")
            leaf = min(candidates)[1]
            edits.append((spare, "CLK", leaf))
            clock = (gate["clock"], leaf)
        else:
            clock = ("", pins.get("CLK", ""))
        listed.append((spare, cell, gate["cluster"], gate["name"], gate["function"],
                       " ".join(f"{pin}={net_of(name)[0]}" for pin, name in gate["pins"].items()), *clock,
                       *placed[spare]))

    for rewire in change.get("rewire", []):
        instance, _, pin = rewire["pin"].rpartition("/")
        old = existing_net(rewire["pin"])
        net, new = net_of(rewire["net"])
        if new:
            new_nets.add(net)
        edits.append((instance, pin, net))
        listed.append((instance, instances[instance][0], "", f"{pin} moved from {old}", rewire["function"],
                       f"{pin}={net}", "", "", *placed[instance]))

    # every new net has one driver
    drivers = {}
    for instance, pin, net in edits:
        if pin in OUTPUTS:
            if net in drivers:
                fail(f"{net} is driven by {drivers[net]} and {instance}/{pin}")
            drivers[net] = f"{instance}/{pin}"
    for net in new_nets:
        if net not in drivers:
            fail(f"new net {net} has no driver")

    # the netlist with the change
    edited = {}
    for instance, pin, net in edits:
        edited.setdefault(instance, {})[pin] = net
    pieces = []
    cursor = 0
    for instance in sorted(edited, key=lambda name: instances[name][2][0]):
        start, end = instances[instance][2]
        body = text[start:end]
        for pin, net in edited[instance].items():
            if pin not in instances[instance][1]:
                body = re.sub(r"\)\s*\)\s*;$", f"),\n    .{pin}({escaped(net)}));", body)
                continue
            body, count = re.subn(r"\.%s\([^()]*\)" % pin, f".{pin}({escaped(net)})", body)
            if count != 1:
                fail(f"pin {pin} of {instance} found {count} times")
        pieces += [text[cursor:start], body]
        cursor = end
    pieces.append(text[cursor:])
    result = "".join(pieces)
    declarations = "".join(f" wire {escaped(net)};\n" for net in sorted(new_nets))
    result, count = re.subn(r"(^module\s+\w+\s*\(.*?\);\n)", lambda m: m.group(1) + declarations, result,
                            count=1, flags=re.M | re.S)
    if count != 1:
        fail(f"no module header in {args.netlist}")
    with open(args.netlist_out, "w", encoding="utf-8") as handle:
        handle.write(result)

    with open(args.tcl_out, "w", encoding="utf-8") as handle:
        handle.write(f"# Generated by scripts/eco_spares.py from {args.change}: instance, pin, net, new\n")
        handle.write("set eco_connections {\n")
        for instance, pin, net in edits:
            handle.write(f"  {{{{{instance}}} {pin} {{{net}}} {int(net in new_nets)}}}\n")
        handle.write("}\n")

    with open(args.list_out, "w", encoding="utf-8", newline="") as handle:
        handle.write(f"# Generated by scripts/eco_spares.py from {args.change}\n")
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "cluster", "name", "function", "pins", "clock", "clock_net", "x_um", "y_um"])
        for row in listed:
            writer.writerow(row[:8] + tuple(f"{value:.3f}" for value in row[8:]))
    print(f"eco_spares: {len(used)} spare cells, {len(change.get('rewire', []))} pins moved, "
          f"{len(new_nets)} new nets, {len(edits)} connections")


if __name__ == "__main__":
    main()
