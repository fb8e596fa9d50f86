#!/usr/bin/env python3
"""Traces the lane's scan chains in its routed DEF, from each scan_in port to its scan_out."""
import argparse
import re
import sys

# Cells that a chain may pass between two flops: hold and repair buffers, and inverter
# pairs that timing repair builds from the flops' functional loads.
PASS_THROUGH = ("BUF", "INV")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[(macro, pin)] = words[1]
    return directions


def read_def(path):
    text = open(path, encoding="utf-8").read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("check_lane_scan: the DEF has no COMPONENTS section")
    masters = {name.replace("\\", ""): master
               for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit("check_lane_scan: the DEF has no NETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        header = re.match(r"\s*-\s+(\S+)", statement)
        if not header:
            continue
        body = statement.split("+ ROUTED")[0]
        nets[header.group(1)] = [(instance.replace("\\", ""), pin)
                                 for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    return masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains that the lane must have")
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--other-chain", type=int, nargs="*", default=[],
                        help="chain lengths of the other level")
    parser.add_argument("--clock", default="clk", help="port that must clock every flop of the chains")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="names of spare cells, whose flops stay off the chains")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    masters, nets = read_def(args.def_path)
    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAIL {text}")

    # drivers and loads of every net, ports included
    loads = {}
    drivers = {}
    net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    loads.setdefault(net, []).append((instance, pin))
                else:
                    drivers[net] = (instance, pin)
                continue
            direction = directions.get((masters.get(instance), pin))
            if direction is None:
                sys.exit(f"check_lane_scan: no LEF direction for {masters.get(instance)}/{pin}")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    def is_flop(instance):
        return re.match(r"(SDF|DFF)", masters.get(instance, "")) is not None

    # The clock source of a flop, traced up through the tree's buffers and clock gates.
    def clock_source(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            driver, pin = drivers[net]
            if driver == "PIN":
                return pin
            net = net_of.get((driver, "CLK" if masters[driver].startswith("ICG") else "A"))
        return None

    # The next flop after a net: through buffers and inverters, into SI or into the scan mux
    # of a flop with reset. Branches that lead to functional logic alone are passed by, and
    # the inverters on the way must come in pairs, so the chain keeps its stitched polarity.
    def next_stage(net):
        stages = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            current, inversions = frontier.pop()
            if (current, inversions) in visited or len(visited) > 256:
                continue
            visited.add((current, inversions))
            for instance, pin in loads.get(current, []):
                master = masters.get(instance, "PIN")
                if instance == "PIN":
                    stages.append(("port", pin, inversions))
                elif pin == "SI" and master.startswith("SDF"):
                    stages.append(("flop", instance, inversions))
                elif pin == "B1" and instance.endswith("_scan_mux"):
                    stages.append(("flop", instance[: -len("_scan_mux")], inversions))
                elif pin == "A" and master.startswith(PASS_THROUGH):
                    frontier.append((net_of.get((instance, "Y")), inversions + master.startswith("INV")))
        if len(stages) != 1:
            return None, f"net {net} feeds {len(stages)} scan stages"
        kind, name, inversions = stages[0]
        if inversions % 2:
            return None, f"net {net} reaches {name} through {inversions} inverters"
        return (kind, name), None

    lengths = []
    port_nets = {pin: net for (instance, pin), net in net_of.items() if instance == "PIN"}
    for chain in range(args.chains):
        port = f"scan_in[{chain}]"
        net = port_nets.get(port)
        if net is None:
            fault(f"scan: port {port} is missing or unconnected")
            continue
        seen = []
        while True:
            stage, problem = next_stage(net)
            if problem:
                fault(f"scan: chain {chain} breaks after {len(seen)} flops: {problem}")
                break
            kind, name = stage
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fault(f"scan: chain {chain} ends at {name}")
                break
            if not is_flop(name) or name in seen:
                fault(f"scan: chain {chain} reaches {name} again or a cell that is no flop")
                break
            seen.append(name)
            net = net_of.get((name, "QN"))
        lengths.append(len(seen))
        foreign = [name for name in seen if clock_source(name) != args.clock]
        if foreign:
            fault(f"scan: chain {chain} holds {len(foreign)} flops not clocked from {args.clock},"
                  f" such as {foreign[0]}")

    extra = sorted(pin for pin in port_nets
                   if re.fullmatch(r"scan_in\[(\d+)\]", pin) and int(pin[8:-1]) >= args.chains)
    if extra:
        fault(f"scan: {len(extra)} scan inputs beyond the {args.chains} chains")
    flops = {name for name in masters if is_flop(name) and not name.startswith(args.spare_prefix)}
    on_chains = sum(lengths)
    if on_chains != len(flops):
        fault(f"scan: {on_chains} flops on chains, {len(flops)} in the layout")
    if lengths and max(lengths) > args.max_length:
        fault(f"scan: a chain of {max(lengths)} flops, over {args.max_length}")
    # Chains of both levels must lie within 10% of each other, so the top's are counted too.
    every_length = lengths + args.other_chain
    if every_length and max(every_length) - min(every_length) > 0.1 * max(every_length):
        fault(f"scan: chains of {min(every_length)} to {max(every_length)} flops, with the other level's,"
              f" are not within 10%")
    print(f"scan {len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops,"
          f" {on_chains} of {len(flops)} flops, clocked from {args.clock}")

    if faults:
        print(f"check_lane_scan: {len(faults)} faults")
        sys.exit(1)
    print("check_lane_scan: pass")


if __name__ == "__main__":
    main()
