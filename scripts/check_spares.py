#!/usr/bin/env python3
"""Holds a routed level's spare cells to their mix, ties, open outputs, clock, share and reach."""
import argparse
import collections
import csv
import fnmatch
import json
import re
import sys

from check_floorplan import read_def, read_lef_sizes
from check_lane_scan import read_lef_directions

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
CLOCK_PASSING = re.compile(r"^(BUF|INV|CKINV|HB)")


def read_nets(path):
    """Net name -> (instance, pin) pairs, with the DEF's escapes taken out of the names."""
    text = open(path, encoding="utf-8").read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit("check_spares: the DEF has no NETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        header = re.match(r"\s*-\s+(\S+)", statement)
        if header:
            body = re.split(r"\+ (?:ROUTED|FIXED|COVER|USE|SOURCE)", statement)[0]
            nets[header.group(1).replace("\\", "")] = [
                (instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    return nets


def read_chained(path):
    return {line.strip().replace("\\", "") for line in open(path, encoding="utf-8")
            if line.startswith(" ") and line.strip()}


def regions_of(outline_path, names):
    outline = json.load(open(outline_path, encoding="utf-8"))
    boxes = []
    for name in names:
        if name not in outline:
            sys.exit(f"check_spares: {outline_path} has no region {name}")
        boxes.append((name, outline[name]))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="the cells of one cluster")
    parser.add_argument("--tie-cell", required=True)
    parser.add_argument("--tie-fanout", type=int, required=True)
    parser.add_argument("--share", type=float, nargs=2, required=True, metavar=("MIN", "MAX"),
                        help="spare gates, percent of the level's other logic cells")
    parser.add_argument("--distance", type=float, required=True, help="route distance limit to a cluster, um")
    parser.add_argument("--clock", default="clk", help="port whose tree must clock the spare flops")
    parser.add_argument("--chains", help="the level's chain order, which must hold no spare")
    parser.add_argument("--no-flop", default="", help="clusters, by name pattern, that hold no flop")
    parser.add_argument("--outline", help="JSON of the level's regions")
    parser.add_argument("--region", action="append", default=[], help="region of the outline that must be covered")
    parser.add_argument("--step", type=float, default=0.5, help="sampling pitch along the rows, um")
    parser.add_argument("--used", help="change list of a metal-only ECO: the spares it uses, and their clocks")
    args = parser.parse_args()

    layout = read_def(args.def_path)
    nets = read_nets(args.def_path)
    sizes = read_lef_sizes(args.lef)
    directions = read_lef_directions(args.lef)
    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAIL {text}")

    components = {name.replace("\\", ""): part for name, part in layout["components"].items()}
    missing = sorted({part["master"] for part in components.values() if part["master"] not in sizes})
    if missing:
        sys.exit(f"check_spares: no LEF size for {', '.join(missing)}")
    spares = {name: part for name, part in components.items() if name.startswith(args.prefix)}
    if not spares:
        fault(f"count: no cell is named {args.prefix}*")
    naming = re.compile(rf"{re.escape(args.prefix)}([a-z]+\d+)_([a-z]+\d*)_(\d+)$")

    # the pins of every instance, and each net's driver
    pins_of = collections.defaultdict(dict)
    driver = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of[instance][pin] = net
            if instance != "PIN" and directions.get((components.get(instance, {}).get("master"), pin)) == "OUTPUT":
                driver[net] = (instance, pin)
    ports = {net: pin for net, pins in nets.items() for instance, pin in pins if instance == "PIN"}
    master_pins = collections.defaultdict(list)
    for (master, pin), direction in directions.items():
        if pin not in ("VDD", "VSS"):
            master_pins[master].append((pin, direction))

    def clock_port(instance):
        net = pins_of[instance].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in ports:
                return ports[net]
            source = driver.get(net)
            if not source:
                return None
            master = components[source[0]]["master"]
            if master.startswith("ICG"):
                net = pins_of[source[0]].get("CLK")
            elif CLOCK_PASSING.match(master):
                net = pins_of[source[0]].get("A")
            else:
                return None
        return None

    # clusters and their mix
    clusters = collections.defaultdict(list)
    for name, part in sorted(spares.items()):
        match = naming.match(name)
        if not match:
            fault(f"naming: {name} is not {args.prefix}<cluster>_<kind>_<n>")
            continue
        clusters[match.group(1)].append(name)
        if part["status"] not in ("FIXED", "COVER"):
            fault(f"placement: {name} is {part['status']}, not fixed")
    full_mix = collections.Counter(args.cells)
    flop_masters = {master for master in full_mix if master.startswith(("SDF", "DFF"))}
    for cluster, names in sorted(clusters.items()):
        mix = collections.Counter(spares[name]["master"] for name in names if spares[name]["master"] != args.tie_cell)
        wanted = full_mix
        if args.no_flop and fnmatch.fnmatchcase(cluster, args.no_flop):
            wanted = collections.Counter({master: count for master, count in full_mix.items()
                                          if master not in flop_masters})
        if mix != wanted:
            lacking = wanted - mix
            extra = mix - wanted
            fault(f"mix: cluster {cluster} lacks {dict(lacking) or 'nothing'} and has {dict(extra) or 'nothing'} besides")

    gates = {name: part for name, part in spares.items() if part["master"] != args.tie_cell}
    ties = {name: part for name, part in spares.items() if part["master"] == args.tie_cell}
    flops = {name for name, part in gates.items() if part["master"] in flop_masters}

    # Spares that an ECO uses carry logic: their inputs leave the ties and their outputs
    # drive, and a flop may move to the tree of another clock.
    used = {}
    if args.used:
        with open(args.used, encoding="utf-8") as handle:
            rows = [line for line in handle if not line.startswith("#")]
        for row in csv.DictReader(rows):
            if row["instance"].startswith(args.prefix):
                if row["instance"] not in gates:
                    fault(f"used: {row['instance']} of {args.used} is no spare gate of the layout")
                used[row["instance"]] = row["clock"] or args.clock
        print(f"spares: {len(used)} used by the change list {args.used}")
    for name, clock in sorted(used.items()):
        if name not in gates:
            continue
        connected = [pin for pin, direction in master_pins[gates[name]["master"]]
                     if direction == "INPUT" and pin != "CLK"
                     and driver.get(pins_of[name].get(pin), ("",))[0] not in ties]
        if not connected:
            fault(f"used: {name} is listed as used, but every input is still on a spare tie")
        if gates[name]["master"] in flop_masters and clock_port(name) != clock:
            fault(f"clock: {name}/CLK is clocked from {clock_port(name) or 'no port'}, not the tree of {clock}")

    # inputs on the cluster's own ties, clocks on the tree, outputs open
    untied = 0
    for name, part in sorted(gates.items()):
        if name in used:
            continue
        for pin, direction in master_pins[part["master"]]:
            net = pins_of[name].get(pin)
            if direction == "INPUT" and pin == "CLK":
                port = clock_port(name)
                if port != args.clock:
                    fault(f"clock: {name}/CLK is clocked from {port or 'no port'}, not the tree of {args.clock}")
            elif direction == "INPUT":
                source = driver.get(net) if net else None
                tie = components.get(source[0], {}).get("master", "") if source else ""
                if not tie.startswith("TIE") or not source[0].startswith(args.prefix):
                    untied += 1
                    if untied <= 5:
                        fault(f"ties: {name}/{pin} is on {net or 'no net'}, not on a spare tie")
                elif pin == "SE" and not tie.startswith("TIELO"):
                    fault(f"ties: {name}/SE is tied by {tie}, which holds scan enable on")
            elif direction == "OUTPUT" and net is not None and len(nets[net]) > 1:
                fault(f"outputs: {name}/{pin} drives {net}, which has {len(nets[net]) - 1} loads")
    if untied > 5:
        fault(f"ties: {untied} spare inputs in all are not on a spare tie")
    loads_by_tie = {}
    for name in sorted(ties):
        net = next((net for pin, net in pins_of[name].items() if directions.get((ties[name]["master"], pin)) == "OUTPUT"), None)
        loads = [pin for pin in nets.get(net, []) if pin[0] != name] if net else []
        loads_by_tie[name] = len(loads)
        if len(loads) > args.tie_fanout:
            fault(f"ties: {name} feeds {len(loads)} inputs, over {args.tie_fanout}")
        foreign = [instance for instance, _ in loads if not instance.startswith(args.prefix) or instance in used]
        if foreign:
            fault(f"ties: {name} also feeds {foreign[0]}, which is no spare")

    # no spare on a chain
    if args.chains:
        chained = read_chained(args.chains) & set(spares)
        if chained:
            fault(f"scan: {len(chained)} spares on the chains, such as {sorted(chained)[0]}")

    # share of the level's logic cells
    logic = [name for name, part in components.items()
             if KIT_CELL.search(part["master"]) and not PHYSICAL.match(part["master"]) and name not in spares]
    share = 100.0 * len(gates) / max(len(logic), 1)
    print(f"spares: {len(gates)} gates ({len(flops)} flops) and {len(ties)} ties in {len(clusters)} clusters,"
          f" {share:.2f}% of {len(logic)} other logic cells (limits {args.share[0]:g} to {args.share[1]:g}%)")
    kinds = collections.Counter(part["master"] for part in spares.values())
    if kinds:
        print("spares: " + ", ".join(f"{master} {count}" for master, count in sorted(kinds.items())))
    if ties:
        print(f"spares: ties feed {min(loads_by_tie.values())} to {max(loads_by_tie.values())} inputs"
              f" (at most {args.tie_fanout})")
    if not args.share[0] <= share <= args.share[1]:
        fault(f"count: spare gates are {share:.2f}% of the logic cells, outside {args.share[0]:g} to {args.share[1]:g}%")

    # reach: rows sampled along their length, route distance to the middle of the nearest cluster
    centres = {}
    for cluster, names in clusters.items():
        boxes = [(components[name]["x"], components[name]["y"],
                  components[name]["x"] + sizes[components[name]["master"]][0],
                  components[name]["y"] + sizes[components[name]["master"]][1]) for name in names]
        centres[cluster] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    areas = regions_of(args.outline, args.region) if args.region else [("core", None)]
    for area, box in areas:
        farthest = (-1.0, None, None)
        samples = 0
        for _, site, x, y, length in layout["rows"]:
            height = sizes.get(site, (0, 0.27))[1]
            start, end = x, x + length
            if box:
                if not box[1] <= y + height / 2 <= box[3]:
                    continue
                start, end = max(start, box[0]), min(end, box[2])
            point_x = start + args.step / 2
            while point_x < end:
                samples += 1
                nearest = min((abs(point_x - cx) + abs(y + height / 2 - cy), cluster)
                              for cluster, (cx, cy) in centres.items()) if centres else (float("inf"), None)
                if nearest[0] > farthest[0]:
                    farthest = (nearest[0], (point_x, y + height / 2), nearest[1])
                point_x += args.step
        if not samples:
            fault(f"reach: no row lies in {area}")
            continue
        distance, point, cluster = farthest
        print(f"spares: reach over {area}, {samples} points: farthest ({point[0]:.1f}, {point[1]:.1f}) um is"
              f" {distance:.1f} um from {cluster or 'any cluster'} (at most {args.distance:g} um)")
        if distance > args.distance:
            fault(f"reach: ({point[0]:.1f}, {point[1]:.1f}) um in {area} is {distance:.1f} um from a cluster,"
                  f" over {args.distance:g} um")

    if faults:
        print(f"check_spares: {len(faults)} faults")
        sys.exit(1)
    print("check_spares: pass")


if __name__ == "__main__":
    main()
