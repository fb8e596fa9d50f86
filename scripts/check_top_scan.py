#!/usr/bin/env python3
"""Traces every scan chain of the top and the lane through their final netlists."""
import argparse
import collections
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PASSING = re.compile(r"^(BUF|INV|HB|CKINV)")


def clean(name):
    return name.strip().lstrip("\\")


class Netlist:
    def __init__(self, path, module):
        text = open(path, encoding="utf-8", errors="replace").read()
        body = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.M | re.S)
        if not body:
            sys.exit(f"check_top_scan: {path} has no module {module}")
        self.cells = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for master, name, connections in INSTANCE.findall(body.group(1)):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    # A bus pin joined to a concatenation, most significant bit first
                    bits = [clean(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            name = clean(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS or (master.startswith("isu_lane") and pin.startswith(("scan_out", "opnd", "mbist_fail"))):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for net, port in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body.group(1), re.M):
            self.loads[clean(port)].append(("assign", clean(net)))

    def scan_loads(self, net, ports):
        """Scan inputs that a net reaches through buffers and inverters alone."""
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ports:
                found.append(("port", current))
            for name, pin in self.loads.get(current, []):
                if name == "assign":
                    queue.append(pin)
                    continue
                master, pins = self.cells[name]
                if PASSING.match(master) and pin == "A":
                    queue.append(pins.get("Y", ""))
                elif master.startswith("SDF") and pin == "SI":
                    found.append(("flop", name))
                elif name.endswith("_scan_mux") and pin == "B1":
                    found.append(("flop", name[: -len("_scan_mux")]))
                elif master == "isu_lane" and pin.startswith("scan_in"):
                    found.append(("lane", f"{name}/{pin}"))
        return found

    def clock_port(self, flop, ports):
        net = self.cells[flop][1].get("CLK")
        for _ in range(40):
            if net is None:
                break
            if net in ports:
                return net
            if net not in self.driver:
                break
            name, _ = self.driver[net]
            master, pins = self.cells[name]
            net = pins.get("CLK") if master.startswith("ICG") else pins.get("A")
        return None


def trace(netlist, start, outputs, clocks):
    """The flops of one chain in order, and the port or lane pin where it ends."""
    flops, net, lane_hops = [], start, []
    for _ in range(100000):
        found = netlist.scan_loads(net, outputs)
        if len(found) != 1:
            return flops, lane_hops, None, f"{net} reaches {len(found)} scan inputs ({found[:3]})"
        kind, name = found[0]
        if kind == "port":
            return flops, lane_hops, name, None
        if kind == "lane":
            lane, pin = name.split("/")
            lane_hops.append(name)
            net = next((other_net for other_pin, other_net in netlist.cells[lane][1].items()
                        if other_pin == pin.replace("scan_in", "scan_out")), None)
            if net is None:
                return flops, lane_hops, None, f"{name} has no scan output"
            continue
        clock = netlist.clock_port(name, clocks)
        flops.append((name, clock))
        net = netlist.cells[name][1].get("QN")
    return flops, lane_hops, None, "the chain does not end"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--lane", required=True, help="the lane's final netlist")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--lane-chains", type=int, default=15)
    parser.add_argument("--top-chains", default="clk:21,ring_clk:1", help="clock:count in port order after the lanes'")
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--balance", type=float, default=10.0, help="percent of the longest chain")
    parser.add_argument("--no-end", default="*.meta*", help="flops that may not end a chain")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="names of spare cells, whose flops stay off the chains")
    args = parser.parse_args()
    faults = []

    # The lane's own chains, from its scan inputs to its scan outputs
    lane = Netlist(args.lane, "isu_lane")
    lane_lengths = {}
    for chain in range(args.lane_chains):
        flops, _, end, fault = trace(lane, f"scan_in[{chain}]", {f"scan_out[{other}]" for other in range(args.lane_chains)}, {"clk"})
        if fault:
            faults.append(f"lane chain {chain}: {fault}")
            continue
        if end != f"scan_out[{chain}]":
            faults.append(f"lane chain {chain} ends at {end}")
        foreign = [name for name, clock in flops if clock != "clk"]
        if foreign:
            faults.append(f"lane chain {chain}: {len(foreign)} flops not on clk, such as {foreign[0]}")
        lane_lengths[chain] = len(flops)

    # The top's ports: the lanes' chains pass through, then the top's own by clock
    top = Netlist(args.top, "isu")
    plan = []
    for lane_number in range(args.lanes):
        for chain in range(args.lane_chains):
            plan.append(("lane", f"u_lane{lane_number}/scan_in[{chain}]", chain))
    for entry in args.top_chains.split(","):
        clock, count = entry.split(":")
        plan += [("top", clock, None)] * int(count)
    ports = len(plan)
    outputs = {f"scan_out[{port}]" for port in range(ports)}
    extra = [name for name in top.loads if re.fullmatch(r"scan_in\[(\d+)\]", name) and int(name[8:-1]) >= ports]
    if extra:
        faults.append(f"the top has more scan inputs than the {ports} planned")

    lengths = []
    for port, (kind, expected, lane_chain) in enumerate(plan):
        flops, hops, end, fault = trace(top, f"scan_in[{port}]", outputs, {"clk", "ring_clk"})
        if fault:
            faults.append(f"chain {port}: {fault}")
            continue
        if end != f"scan_out[{port}]":
            faults.append(f"chain {port} ends at {end}")
        if kind == "lane":
            if flops or hops != [expected]:
                faults.append(f"chain {port} should pass only {expected}, and passes {hops} and {len(flops)} top flops")
                continue
            if lane_chain in lane_lengths:
                lengths.append((port, lane_lengths[lane_chain], "clk"))
            continue
        if hops:
            faults.append(f"chain {port} of the top runs through {hops}")
        clocks = {clock for _, clock in flops}
        if clocks != {expected}:
            faults.append(f"chain {port} should hold {expected} flops only, and holds {sorted(map(str, clocks))}")
        if flops and fnmatch.fnmatchcase(flops[-1][0], args.no_end):
            faults.append(f"chain {port} ends on {flops[-1][0]}, a synchroniser's first stage")
        lengths.append((port, len(flops), expected))

    if lengths:
        longest = max(length for _, length, _ in lengths)
        shortest = min(length for _, length, _ in lengths)
        spread = 100.0 * (longest - shortest) / longest
        print(f"scan: {len(lengths)} chains traced, {shortest} to {longest} flops, spread {spread:.1f}% "
              f"(at most {args.balance}%), {sum(length for _, length, _ in lengths)} flops in all")
        if longest > args.max_length:
            faults.append(f"the longest chain holds {longest} flops, over {args.max_length}")
        if spread > args.balance:
            faults.append(f"chain lengths spread {spread:.1f}%, over {args.balance}%")
    # Every flop on a chain
    top_flops = sum(1 for name, (master, _) in top.cells.items()
                    if master.startswith(("SDF", "DFF")) and not name.startswith(args.spare_prefix))
    top_chained = sum(length for port, length, _ in lengths if plan[port][0] == "top")
    if top_chained != top_flops:
        faults.append(f"{top_flops - top_chained} of the top's {top_flops} flops are on no chain")
    lane_flops = sum(1 for name, (master, _) in lane.cells.items()
                     if master.startswith(("SDF", "DFF")) and not name.startswith(args.spare_prefix))
    if sum(lane_lengths.values()) != lane_flops:
        faults.append(f"{lane_flops - sum(lane_lengths.values())} of the lane's {lane_flops} flops are on no chain")

    for fault in faults:
        print(f"check_top_scan: {fault}")
    if faults:
        sys.exit(f"check_top_scan: FAIL, {len(faults)} faults")
    print("check_top_scan: PASS")


if __name__ == "__main__":
    main()
