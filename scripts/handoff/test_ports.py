#!/usr/bin/env python3
"""Test port map of Jinzhou-ISU for the chip: mode pins, scan chains, and the BIST sequence and read-out."""
import argparse
import json
import pathlib
import re
import sys

from layout import fail

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from check_top_scan import Netlist, trace  # noqa: E402

MODES = ("func", "bist", "shift")
MODE_PINS = ("test_mode", "scan_en", "mbist_mode")
CLOCKS = ("clk", "ring_clk")


def package(path):
    """Integer localparams of the RTL package, hexadecimal ones included."""
    values = {}
    for name, expression in re.findall(r"localparam\s+(?:int|logic\s*\[[^]]*\])\s+(\w+)\s*=\s*([^;]+);",
                                       open(path, encoding="utf-8").read()):
        text = re.sub(r"\d+'h([0-9A-Fa-f_]+)", lambda match: str(int(match.group(1).replace("_", ""), 16)), expression)
        text = re.sub(r"[A-Za-z_]\w*", lambda word: str(values.get(word.group(0), "?")), text)
        if re.fullmatch(r"[\d\s+*()-]+", text):
            values[name] = eval(text)
    return values


def read_chains(path):
    """Chain number -> clock and flip-flops from scan_in to scan_out, as the stitching step wrote them."""
    chains, current = {}, None
    for number, line in enumerate(open(path, encoding="utf-8"), 1):
        header = re.fullmatch(r"chain (\d+)(?: clock (\S+))? length (\d+)", line.strip())
        if header:
            current = int(header.group(1))
            chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
        elif line.startswith("  ") and current is not None:
            chains[current]["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    for number, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            fail(f"{path}: chain {number} lists {len(chain['flops'])} flip-flops against its length {chain['length']}")
    return chains


def mode_settings(sdc_dir):
    """Case analysis and clock periods of each mode's hand-off constraints."""
    settings = {}
    for mode in MODES:
        path = pathlib.Path(sdc_dir) / f"isu_{mode}.sdc"
        try:
            text = path.read_text(encoding="utf-8")
        except OSError as error:
            fail(str(error))
        pins = dict((pin, value) for value, pin in
                    re.findall(r"^set_case_analysis (\S+) \[get_ports \{?([\w\[\]]+)\}?\]", text, re.M))
        periods = dict((name, float(period)) for name, period in
                       re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M))
        missing = [clock for clock in CLOCKS if clock not in periods]
        if missing:
            fail(f"{path} creates no clock {missing[0]}")
        settings[mode] = {"pins": pins, "periods": periods, "file": path.name}
    return settings


def traced_order(netlist, chain, outputs, clocks):
    flops, hops, end, fault = trace(netlist, f"scan_in[{chain}]", outputs, clocks)
    if fault:
        fail(f"scan_in[{chain}]: {fault}")
    return [name for name, _ in flops], hops, end


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def period(value):
    return f"{value / 1000:g} ns"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True, help="the RTL package")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-chains", required=True, help="the top's chains from the stitching step")
    parser.add_argument("--lane-chains", required=True, help="the lane's chains from the stitching step")
    parser.add_argument("--top-order", default="scan/isu.chains", help="the top's chain file as handed off")
    parser.add_argument("--lane-order", default="scan/isu_lane.chains", help="the lane's chain file as handed off")
    parser.add_argument("--sdc-dir", required=True, help="folder of the hand-off constraints")
    parser.add_argument("--report", required=True, help="the top's sign-off report, for the bench's BIST cycles")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    constants = package(args.package)
    for name in ("LANES", "LANE_SCAN_CHAINS", "SCAN_CHAINS", "MACROS", "PORTS_PER_BANK", "ADDR_MBIST_FAIL",
                 "RING_OP_READ", "RING_OP_READ_RESP"):
        if name not in constants:
            fail(f"{args.package} has no localparam {name}")
    lanes, lane_chains, chains = constants["LANES"], constants["LANE_SCAN_CHAINS"], constants["SCAN_CHAINS"]
    settings = mode_settings(args.sdc_dir)
    try:
        cycles = json.load(open(args.report, encoding="utf-8"))["figures"]["bench_mbist_cycles"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.report} gives no bench_mbist_cycles ({error})")

    # Chains, each checked against the final netlists' own stitching
    top_chains, lane_order = read_chains(args.top_chains), read_chains(args.lane_chains)
    top, lane = Netlist(args.top_netlist, "isu"), Netlist(args.lane_netlist, "isu_lane")
    top_outputs = {f"scan_out[{chain}]" for chain in range(chains)}
    lane_outputs = {f"scan_out[{chain}]" for chain in range(lane_chains)}
    if sorted(lane_order) != list(range(lane_chains)):
        fail(f"{args.lane_chains} has chains {sorted(lane_order)}, not 0 to {lane_chains - 1}")
    if sorted(top_chains) != list(range(lanes * lane_chains, chains)):
        fail(f"{args.top_chains} has chains {min(top_chains)} to {max(top_chains)}, "
             f"not {lanes * lane_chains} to {chains - 1}")
    for chain, entry in lane_order.items():
        order, _, end = traced_order(lane, chain, lane_outputs, {"clk"})
        if end != f"scan_out[{chain}]" or order != entry["flops"]:
            fail(f"lane chain {chain} of {args.lane_netlist} differs from {args.lane_chains}")
    rows = []
    for chain in range(chains):
        order, hops, end = traced_order(top, chain, top_outputs, set(CLOCKS))
        if end != f"scan_out[{chain}]":
            fail(f"scan_in[{chain}] of {args.top_netlist} ends at {end}")
        if chain < lanes * lane_chains:
            number, inner = divmod(chain, lane_chains)
            if order or hops != [f"u_lane{number}/scan_in[{inner}]"]:
                fail(f"scan_in[{chain}] should pass u_lane{number} chain {inner} alone, and passes {hops}")
            rows.append([chain, "lane", f"u_lane{number}", "clk", lane_order[inner]["length"],
                         f"``{args.lane_order}`` chain {inner}"])
        else:
            entry = top_chains[chain]
            if order != entry["flops"]:
                fail(f"chain {chain} of {args.top_netlist} differs from {args.top_chains}")
            rows.append([chain, "top", "isu", entry["clock"], entry["length"], f"``{args.top_order}`` chain {chain}"])

    # Macros by their bit in a lane's fail register
    macros = sorted((int(index), name.strip().lstrip("\\")) for name, index in re.findall(
        r"^\s*fakeregfile_64x64\s+(\\?g_macro\[(\d+)\]\S*)\s*\(", open(args.lane_netlist, encoding="utf-8").read(), re.M))
    if [index for index, _ in macros] != list(range(constants["MACROS"])):
        fail(f"{args.lane_netlist} holds macros {[index for index, _ in macros]}, not 0 to {constants['MACROS'] - 1}")

    lines = [
        ".. Generated by scripts/handoff/test_ports.py from the chain files of the scan stitching step,",
        "   the final netlists of both levels, the hand-off constraints, the RTL package and the top's",
        "   sign-off report; do not edit.",
        "",
        "Jinzhou-ISU test ports",
        "======================",
        "",
        f"Jinzhou-ISU has full scan in {chains} chains and a memory BIST controller that tests its",
        f"{lanes * constants['MACROS']} register-file macros at speed. This page gives the chip's test team the static",
        "pins of each mode, every scan chain with the file that orders its flip-flops, and the BIST",
        "sequence with the read-out of a failing macro over the register ring. The ports themselves",
        "are described in *Jinzhou-ISU interface*, section Ports.",
        "",
        "Modes",
        "-----",
        "",
        "Each mode has its own constraints file in the hand-off, which holds these pins by case",
        "analysis.",
        "",
    ]
    mode_rows = []
    for mode in MODES:
        entry = settings[mode]
        pins = [entry["pins"].get(pin, "free") for pin in MODE_PINS]
        mode_rows.append([f"``{mode}``", *pins, period(entry["periods"]["clk"]), period(entry["periods"]["ring_clk"]),
                          f"``sdc/{entry['file']}``"])
    lines += table(["Mode", *[f"``{pin}``" for pin in MODE_PINS], "``clk`` period", "``ring_clk`` period", "Constraints"],
                   mode_rows)
    lines += [
        "``mbist_mode`` changes only while ``rst_n`` is low. In scan test ``test_mode`` bypasses the",
        "reset synchronisers, so ``rst_n`` and ``ring_rst_n`` reach the flip-flops' resets directly and",
        "must be held high while the chains shift.",
        "",
        "Scan chains",
        "-----------",
        "",
        f"Chain *i* shifts from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to {lanes * lane_chains - 1} run through the",
        f"lanes, {lane_chains} in each, and the top passes them from its pins straight to the lane's own",
        f"scan ports. Chains {lanes * lane_chains} to {chains - 1} hold the top's own flip-flops, and every chain holds the",
        "flip-flops of one clock only. The order files list each chain's flip-flops from",
        "``scan_in`` to ``scan_out`` by their instance names within their level, so flip-flop *F* of",
        "lane chain *c* in ``u_lane3`` is ``u_lane3/F``. Every listed order was traced through the",
        "final netlists when this page was written.",
        "",
    ]
    longest = max(row[4] for row in rows)
    lines += table(["Chain", "``scan_in``", "``scan_out``", "Level", "Instance", "Clock", "Length", "Order"],
                   [[chain, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", level, instance, clock, length, order]
                    for chain, level, instance, clock, length, order in rows])
    lines += [
        f"The longest chain holds {longest} flip-flops, so a full load takes {longest} shift cycles.",
        "",
        "Memory BIST",
        "-----------",
        "",
        "The controller in the top runs March C- twice over all macros at once, at the",
        "functional clock, and each macro's collar keeps a sticky fail bit. A run goes as follows.",
        "",
        "1. Hold ``rst_n`` low and set ``mbist_mode`` to 1, with ``test_mode`` and ``scan_en`` at 0.",
        "2. Release ``rst_n``.",
        "3. Raise ``mbist_start`` for at least three ``clk`` cycles, then hold it low for at least",
        "   three. It is synchronised inside, so it needs no timing to ``clk``.",
        f"4. ``mbist_done`` rises {cycles:.0f} ``clk`` cycles after the rising edge of ``mbist_start``, as",
        "   the sign-off bench measures, within the 1,400 that *Jinzhou-ISU interface*, section Memory",
        "   BIST, allows. ``mbist_pass`` is 1 with it when no macro failed. Both hold until the next",
        "   run or a core reset.",
        "5. Read the fail registers over the ring to find the failing macros, as below.",
        "6. Leave BIST mode through a core reset: lower ``rst_n``, then ``mbist_mode``.",
        "",
        "Reading a failing macro",
        "~~~~~~~~~~~~~~~~~~~~~~~",
        "",
        "A ring read is a message of three bytes: ``{op, hop}`` with op "
        f"{constants['RING_OP_READ']} and the number of cores",
        "between the ring's controller and this one as hop, then the register's address, then a",
        f"data byte that is ignored. The response comes back with op {constants['RING_OP_READ_RESP']}, hop 0, the same address",
        "and the register's value as data (*Jinzhou-ISU interface*, section Register ring).",
        "Lane *L* has its own fail register, and bit *m* of it is set when macro *m* of the lane failed.",
        "",
    ]
    lines += table(["Lane", "Instance", "Fail register"],
                   [[number, f"``u_lane{number}``", f"0x{constants['ADDR_MBIST_FAIL'] + number:02X}"]
                    for number in range(lanes)])
    ports = constants["PORTS_PER_BANK"]
    lines += [
        f"Bit *m* stands for macro *m* = {ports} x bank + port. Port 0 of a bank stands in the lane's south",
        "half and port 1 in its north half.",
        "",
    ]
    lines += table(["Bit", "Macro in the lane", "Bank", "Port"],
                   [[index, f"``{name}``", index // ports, index % ports] for index, name in macros])
    lines += [
        f"For example, a fail register 0x{constants['ADDR_MBIST_FAIL'] + 7:02X} that reads 0x80 means that "
        f"``u_lane7/{macros[-1][1]}``",
        "failed and every other macro of lane 7 passed.",
    ]
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n", encoding="utf-8")
    print(f"test_ports: {chains} chains traced and matched to their order files, longest {longest}; "
          f"BIST {cycles:.0f} cycles; {len(macros)} macros a lane")


if __name__ == "__main__":
    main()
