#!/usr/bin/env python3
"""Finds every synchroniser first stage of a netlist from its structure and checks
that the scan flow's name pattern for first stages names exactly those flops.

A flop is a first stage when its data input reaches, through logic alone, an
asynchronous input or a register of another clock, or when its asynchronous reset
comes from an asynchronous input through buffers alone and its data comes from no
flop that is reset so (the first flop of a reset synchroniser). Data read from a
register that the constraints treat as a qualified crossing (a handshake's holding
register) does not count. The scan path (SI and SE of a scan flop) is not
followed, and cells named under --follow pass only the input named there: the
multiplexer ahead of a scan flop with a reset its functional data, and a reset
synchroniser's test bypass, which passes the reset pin only while test_mode is
high, its synchronised release.

The check fails when a first stage does not match the pattern, when a flop that
matches it is no first stage, when the count differs from the one expected, and
when an input port has no class.
"""
import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_top_scan import Netlist  # noqa: E402

SEQUENTIAL = ("DFF", "SDF", "ASYNC_DFF", "ICG", "DHL", "DLL")
# Data pins of each kind of sequential cell; the rest are clock, reset or scan
DATA_PINS = {"ICG": ("ENA",)}
RESET_PINS = ("RESETN", "SETN", "RESET", "SET")
CLOCK_PINS = ("CLK",)
PASSING = ("BUF", "INV", "HB", "CKINV")
TIES = ("TIEHI", "TIELO")
# Memory macros: master prefix, clock pin of the read port, output buses
MACROS = {"fakeregfile": ("rclk", ("rdata_out",))}
INPUT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def declared_inputs(path, module):
    text = open(path, encoding="utf-8", errors="replace").read()
    body = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.M | re.S).group(1)
    ports = set()
    for high, low, name in INPUT.findall(body):
        if high:
            ports |= {f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)}
        else:
            ports.add(name)
    return ports


def port_class(port, classes):
    """The class of an input port: a clock name, 'async', 'static' or 'clock'."""
    base = port.split("[")[0]
    for pattern, value in classes:
        if fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(base, pattern):
            return value
    return None


class Stages:
    def __init__(self, netlist, inputs, classes, qualified, clocks, follow):
        self.follow = follow
        self.netlist = netlist
        # The netlist reader takes a macro's outputs for loads
        for name, (master, pins) in netlist.cells.items():
            for prefix, (_, outputs) in MACROS.items():
                if master.startswith(prefix):
                    for pin, net in pins.items():
                        if pin.startswith(outputs):
                            netlist.driver[net] = (name, pin)
                            netlist.loads[net] = [load for load in netlist.loads[net] if load != (name, pin)]
        self.classes = classes
        self.qualified = qualified
        self.clocks = clocks
        self.memo = {}
        self.faults = []
        # assign statements: the net on the left is the net on the right
        self.alias = {}
        for net, loads in netlist.loads.items():
            for name, pin in loads:
                if name == "assign":
                    self.alias[pin] = net
        self.inputs = inputs

    def is_sequential(self, name):
        master = self.netlist.cells[name][0]
        return master.startswith(SEQUENTIAL) or self.macro(master) is not None

    @staticmethod
    def macro(master):
        return next((value for prefix, value in MACROS.items() if master.startswith(prefix)), None)

    def clock(self, name):
        master, pins = self.netlist.cells[name]
        if master.startswith("isu_lane"):
            return self.trace_clock(pins.get("clk"))
        if self.macro(master):
            return self.trace_clock(pins.get(self.macro(master)[0]))
        return self.netlist.clock_port(name, self.clocks)

    def trace_clock(self, net):
        for _ in range(40):
            if net is None:
                return None
            if net in self.clocks:
                return net
            if net not in self.netlist.driver:
                return None
            name, _ = self.netlist.driver[net]
            master, pins = self.netlist.cells[name]
            net = pins.get("CLK") if master.startswith("ICG") else pins.get("A")
        return None

    def reset_port(self, name):
        """The asynchronous input that drives the flop's reset through buffers alone."""
        pins = self.netlist.cells[name][1]
        for pin in RESET_PINS:
            net = pins.get(pin)
            for _ in range(40):
                if net is None:
                    break
                if net in self.inputs:
                    if port_class(net, self.classes) == "async":
                        return net
                    break
                if net not in self.netlist.driver:
                    break
                driver, _ = self.netlist.driver[net]
                master, driver_pins = self.netlist.cells[driver]
                if not master.startswith(PASSING):
                    break
                net = driver_pins.get("A")
        return None

    def data_pins(self, name):
        master, pins = self.netlist.cells[name]
        for prefix, data in DATA_PINS.items():
            if master.startswith(prefix):
                return [pins[pin] for pin in data if pin in pins]
        return [pins["D"]] if "D" in pins else []

    def source_label(self, name):
        """What a sequential cell or a lane gives to the logic that it drives."""
        labels = set()
        master = self.netlist.cells[name][0]
        if master.startswith("isu_lane"):
            labels.add(("clock", self.clock(name)))
            return labels
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in self.qualified):
            labels.add(("qualified", name))
            return labels
        labels.add(("clock", self.clock(name)))
        if self.reset_port(name):
            labels.add(("pin_reset", name))
        return labels

    def sources(self, net):
        """Labels of everything that a net reaches backwards through logic."""
        if net in self.memo:
            return self.memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            if current is None or current.startswith(("1'b", "1'h")):
                self.memo[current] = frozenset()
                continue
            if current in self.alias:
                other = self.alias[current]
                if other in self.memo:
                    self.memo[current] = self.memo[other]
                else:
                    stack.append((current, False))
                    stack.append((other, False))
                continue
            if current not in self.netlist.driver:
                if current in self.inputs:
                    value = port_class(current, self.classes)
                    if value is None:
                        self.faults.append(f"input {current} has no class")
                        self.memo[current] = frozenset()
                    elif value in ("static", "clock"):
                        self.memo[current] = frozenset()
                    elif value == "async":
                        self.memo[current] = frozenset({("async", current)})
                    else:
                        self.memo[current] = frozenset({("clock", value)})
                else:
                    self.faults.append(f"net {current} has no driver")
                    self.memo[current] = frozenset()
                continue
            name, _ = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            if master.startswith(TIES):
                self.memo[current] = frozenset()
                continue
            if self.is_sequential(name) or master.startswith("isu_lane"):
                self.memo[current] = frozenset(self.source_label(name))
                continue
            passed = next((pin for pattern, pin in self.follow if fnmatch.fnmatchcase(name, pattern)), None)
            if passed:
                if passed not in pins:
                    self.faults.append(f"{name} has no pin {passed}")
                inputs = [pins.get(passed)]
            else:
                inputs = [other for pin, other in pins.items() if pin not in ("Y", "CON", "SN", "H", "L")]
            if not expanded:
                stack.append((current, True))
                stack.extend((other, False) for other in inputs if other not in self.memo)
                continue
            labels = set()
            for other in inputs:
                labels |= self.memo.get(other, frozenset())
            self.memo[current] = frozenset(labels)
        return self.memo[net]

    def first_stages(self):
        found = {}
        for name, (master, _) in self.netlist.cells.items():
            if not master.startswith(SEQUENTIAL):
                continue
            own = self.clock(name)
            labels = set()
            for net in self.data_pins(name):
                labels |= self.sources(net)
            reasons = sorted({f"asynchronous input {value}" for kind, value in labels if kind == "async"} |
                             {f"data of {value}" for kind, value in labels
                              if kind == "clock" and value is not None and value != own})
            reset = self.reset_port(name)
            if reset and not any(kind == "pin_reset" for kind, _ in labels):
                reasons.append(f"released by asynchronous input {reset}")
            if reasons:
                found[name] = (own, reasons)
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--clocks", default="clk ring_clk", help="clock ports")
    parser.add_argument("--ports", required=True,
                        help="input port classes, pattern:class, first match first; a class is a clock, "
                             "'async', 'static' or 'clock'")
    parser.add_argument("--follow", default="*_scan_mux:A1 *.u_bypass:B2",
                        help="cells that pass one input alone, pattern:pin")
    parser.add_argument("--qualified", default="", help="registers whose data crosses under a handshake")
    parser.add_argument("--no-end", default="*.meta*", help="the scan flow's pattern for first stages")
    parser.add_argument("--expect", type=int, required=True, help="first stages the design holds")
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.module)
    inputs = declared_inputs(args.netlist, args.module)
    classes = [tuple(entry.rsplit(":", 1)) for entry in args.ports.split()]
    follow = [tuple(entry.rsplit(":", 1)) for entry in args.follow.split()]
    stages = Stages(netlist, inputs, classes, args.qualified.split(), set(args.clocks.split()), follow)
    found = stages.first_stages()
    faults = list(stages.faults)
    protected = {name for name, (master, _) in netlist.cells.items()
                 if master.startswith(SEQUENTIAL) and fnmatch.fnmatchcase(name, args.no_end)
                 and not name.startswith(args.spare_prefix)}
    for name in sorted(found):
        own, reasons = found[name]
        mark = "protected" if name in protected else "NOT MATCHED"
        print(f"first stage on {own}: {name} ({'; '.join(reasons)}) {mark} by {args.no_end}")
        if name not in protected:
            faults.append(f"{name} is a first stage ({'; '.join(reasons)}) that {args.no_end} does not match")
    for name in sorted(protected - set(found)):
        faults.append(f"{name} matches {args.no_end} but is no synchroniser's first stage")
    if len(found) != args.expect:
        faults.append(f"{len(found)} first stages found, {args.expect} expected")
    print(f"check_sync_stages: {args.module}: {len(found)} first stages, {len(protected)} flops match {args.no_end}")
    for fault in faults:
        print(f"check_sync_stages: {fault}")
    if faults:
        sys.exit(f"check_sync_stages: FAIL, {len(faults)} faults")
    print("check_sync_stages: PASS")


if __name__ == "__main__":
    main()
