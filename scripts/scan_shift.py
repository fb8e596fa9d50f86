#!/usr/bin/env python3
"""Scan shift simulation through every chain of a final netlist."""
import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

LANE_MODULE = "isu_lane"
MACRO_MODEL = "tb/fakeregfile_64x64.sv"
KIT_CELLS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
VT_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
HELD_HIGH = {"test_mode", "scan_en", "rst_n", "ring_rst_n"}
CLOCKS = {"clk", "ring_clk"}
MARGIN = 64


def fail(message):
    print(f"scan shift: {message}")
    sys.exit(1)


def read_chains(path):
    """Chain number -> instance names from scan_in to scan_out, as the stitching step wrote them."""
    chains = {}
    current = None
    for line_number, line in enumerate(open(path), 1):
        header = re.match(r"chain (\d+)(?: clock \S+)? length (\d+)$", line.strip())
        if header:
            current = int(header.group(1))
            chains[current] = {"length": int(header.group(2)), "flops": []}
        elif line.startswith("  ") and current is not None:
            chains[current]["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            fail(f"{path}:{line_number}: cannot read '{line.strip()}'")
    for number, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            fail(f"{path}: chain {number} lists {len(chain['flops'])} flops against its length {chain['length']}")
    return chains


def read_ports(path, module):
    text = open(path, encoding="utf-8", errors="replace").read()
    body = re.search(rf"^module\s+{module}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not body:
        fail(f"{path} has no module {module}")
    ports = {}
    for direction, low_high, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", body.group(1), re.M):
        width = 1
        if low_high:
            high, low = map(int, re.findall(r"\d+", low_high))
            width = high - low + 1
        ports[name] = (direction, width)
    return ports


def write_cells(folder):
    """The kit models its RVT cells only, so each other threshold gets a renamed copy."""
    models = sorted(KIT_CELLS.glob("asap7sc7p5t_*_RVT_*.v"))
    if not models:
        fail(f"no cell models in {KIT_CELLS}")
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for model in models:
        text = model.read_text()
        for suffix in VT_SUFFIXES:
            target = folder / model.name.replace("_RVT_", f"_{suffix.split('_')[-1]}VT_")
            target.write_text(re.sub(r"_ASAP7_75t_R\b", suffix, text))
            written.append(target)
    return written


def escaped(name):
    return f"\\{name} "


def write_bench(path, module, ports, chain_count, patterns, flop_paths):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines += [f"  logic clock = 1'b0;", f"  logic [{chain_count - 1}:0] scan_in;",
              f"  wire [{chain_count - 1}:0] scan_out;", f"  wire [{len(flop_paths) - 1}:0] flop_qn;", ""]
    connections = []
    for name, (direction, width) in ports.items():
        if name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({{{width}{{1'b{1 if name in HELD_HIGH else 0}}}}})")
    lines.append(f"  {module} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]
    for index, flop in enumerate(flop_paths):
        lines.append(f"  assign flop_qn[{index}] = dut.{flop}.QN;")
    lines += ["", "  initial begin"]
    for cycle, pattern in enumerate(patterns):
        lines.append(f"    scan_in = {chain_count}'b{pattern};")
        lines.append(f"    #4 $display(\"OUT {cycle} %b\", scan_out);")
        lines.append("    #1 clock = 1'b1;")
        lines.append("    #5 clock = 1'b0;")
    lines.append(f"    #4 $display(\"OUT {len(patterns)} %b\", scan_out);")
    lines.append("    $display(\"FLOPS %b\", flop_qn);")
    lines += ["    $display(\"SCAN SHIFT END\");", "    $finish;", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def observed_delay(outputs, inputs, chain):
    """Delay and inversion that explain every known output bit of one chain, if any."""
    for delay in range(1, len(inputs) + 1):
        for inverted in (0, 1):
            known = [(outputs[cycle][chain], str(int(inputs[cycle - delay][chain]) ^ inverted))
                     for cycle in range(delay, len(outputs)) if outputs[cycle][chain] in "01"]
            if len(known) >= MARGIN // 2 and all(seen == expected for seen, expected in known):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the netlist: isu_lane or isu")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the stitching step")
    parser.add_argument("--lane-netlist", help="the lane's netlist, for the top")
    parser.add_argument("--lane-chains", help="the lane's chain list, for the top")
    parser.add_argument("--work", required=True, help="folder for the bench, file list and log")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command that reads WORK/files.f")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        fail("no simulator command given")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # chains of this level, and of every lane below the top
    for path in (args.netlist, args.chains, args.lane_netlist, args.lane_chains):
        if path and not pathlib.Path(path).is_file():
            fail(f"missing {path}")
    ports = read_ports(args.netlist, args.top)
    if "scan_in" not in ports or "scan_out" not in ports:
        fail(f"{args.netlist}: {args.top} has no scan ports")
    chain_count = ports["scan_in"][1]
    chains = {}
    for number, chain in read_chains(args.chains).items():
        chains[number] = {"length": chain["length"], "flops": [escaped(flop) for flop in chain["flops"]]}
    netlists = [args.netlist]
    if args.top != LANE_MODULE:
        if not (args.lane_netlist and args.lane_chains):
            fail("the top needs --lane-netlist and --lane-chains")
        lane_chains = read_chains(args.lane_chains)
        lane_count = len(lane_chains)

        # the lanes' chains take the scan ports below the top's own
        for lane in range(min(chains, default=0) // lane_count):
            for number, chain in lane_chains.items():
                flops = [f"u_lane{lane}.{escaped(flop)}" for flop in chain["flops"]]
                chains[lane_count * lane + number] = {"length": chain["length"], "flops": flops}
        netlists.append(args.lane_netlist)
    missing = sorted(set(range(chain_count)) - set(chains))
    if missing:
        fail(f"no chain list entry for scan ports {missing[:10]}")

    # A random pattern long enough to fill the longest chain and show MARGIN more bits
    longest = max(chain["length"] for chain in chains.values())
    generator = random.Random(1)
    cycles = longest + MARGIN
    inputs = [[generator.randrange(2) for _ in range(chain_count)] for _ in range(cycles)]
    patterns = ["".join(str(bits[chain]) for chain in reversed(range(chain_count))) for bits in inputs]
    flop_paths = []
    for number in range(chain_count):
        flop_paths += chains[number]["flops"]

    cells = write_cells(work / "cells")
    bench = work / "scan_shift_tb.sv"
    write_bench(bench, args.top, ports, chain_count, patterns, flop_paths)
    with open(work / "files.f", "w") as files:
        for cell in cells:
            files.write(f"-v {cell}\n")
        files.write(f"{MACRO_MODEL}\n")
        for netlist in netlists:
            files.write(f"{netlist}\n")
        files.write(f"{bench}\n")

    # simulation
    log = work / "sim.log"
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s, log {log}")
    text = log.read_text(errors="replace")
    outputs = {}
    for cycle, bits in re.findall(r"^OUT (\d+) ([01xzXZ]+)$", text, re.M):
        outputs[int(cycle)] = bits.lower()[::-1]
    flop_line = re.search(r"^FLOPS ([01xzXZ]+)$", text, re.M)
    if status != 0 or "SCAN SHIFT END" not in text or len(outputs) != cycles + 1 or not flop_line:
        fail(f"simulation did not finish (exit {status}, {len(outputs)} of {cycles + 1} samples), log {log}")
    flop_values = flop_line.group(1).lower()[::-1]
    if len(flop_values) != len(flop_paths):
        fail(f"read {len(flop_values)} flop values for {len(flop_paths)} flops, log {log}")
    outputs = [outputs[cycle] for cycle in range(cycles + 1)]

    # Every element drives the next from QN, so a chain of L flops gives
    # scan_out = scan_in of L cycles before, inverted when L is odd, and flop k
    # from scan_in shows on its QN the bit shifted in k cycles before the end,
    # inverted when k is odd.
    broken = []
    flop_index = 0
    flops_in_place = 0
    for number in range(chain_count):
        length = chains[number]["length"]
        inverted = length % 2
        wrong = [cycle for cycle in range(length, cycles + 1)
                 if outputs[cycle][number] != str(inputs[cycle - length][number] ^ inverted)]
        misplaced = []
        for position, flop in enumerate(chains[number]["flops"], 1):
            expected = str(inputs[cycles - position][number] ^ (position % 2))
            if flop_values[flop_index] == expected:
                flops_in_place += 1
            else:
                misplaced.append((position, flop.replace("\\", "").replace(" ", ""), flop_values[flop_index]))
            flop_index += 1
        if wrong or misplaced:
            found = observed_delay(outputs, inputs, number)
            seen = f"shifts in {found[0]} cycles{', inverted' if found[1] else ''}" if found else "matches no delay"
            detail = f"chain {number}: listed {length} flops{', inverting' if inverted else ''}, {seen}"
            if misplaced:
                position, flop, value = misplaced[0]
                detail += f"; {len(misplaced)} flops out of place, first at position {position} ({flop} shows {value})"
            broken.append(detail)

    for line in broken[:20]:
        print(f"scan shift {args.top}: {line}")
    print(f"scan shift {args.top}: {chain_count - len(broken)} of {chain_count} chains shift in exactly their "
          f"listed length and polarity, {flops_in_place} of {len(flop_paths)} flops in listed order "
          f"({cycles} shift cycles, log {log})")
    if broken:
        print(f"scan shift {args.top}: FAILED")
        sys.exit(1)
    print(f"scan shift {args.top}: passed")


if __name__ == "__main__":
    main()
