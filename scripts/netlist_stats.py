#!/usr/bin/env python3
"""Cell counts, area and threshold mix of a gate netlist."""
import argparse
import collections
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\\?[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\(", re.M)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def kind(cell):
    if re.match(r"(BUF|HB)", cell):
        return "buffers"
    if re.match(r"(INV|CKINV)", cell):
        return "inverters"
    if re.match(r"(DFF|SDF|ASYNC)", cell):
        return "flops"
    if cell.startswith("ICG"):
        return "clock_gates"
    if cell.startswith("TIE"):
        return "ties"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = open(args.netlist, encoding="utf-8").read()
    cells = collections.Counter()
    for cell, _ in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cells[cell] += 1
    unknown = sorted(cell for cell in cells if cell not in sizes)
    if unknown:
        sys.exit(f"netlist_stats: no LEF size for {', '.join(unknown)}")

    figures = collections.Counter()
    for cell, count in cells.items():
        if cell.endswith("_ASAP7_75t_L") or cell.endswith("_ASAP7_75t_SL") or cell.endswith("_ASAP7_75t_R"):
            figures["cells"] += count
            figures[kind(cell)] += count
            figures["cell_area_um2"] += count * sizes[cell]
            if cell.endswith("_SL"):
                figures["slvt"] += count
            if cell.endswith("_R"):
                figures["rvt"] += count
        else:
            figures["macros"] += count
            figures["macro_area_um2"] += count * sizes[cell]
    figures["cells_without_buffers"] = figures["cells"] - figures["buffers"]
    figures["slvt_pct"] = 100.0 * figures["slvt"] / max(figures["cells"], 1)

    order = ["cells", "cells_without_buffers", "buffers", "inverters", "logic", "flops",
             "clock_gates", "ties", "slvt", "slvt_pct", "rvt", "cell_area_um2", "macros", "macro_area_um2"]
    for name in order:
        value = figures[name]
        print(f"{name:24s} {value:.1f}" if isinstance(value, float) else f"{name:24s} {value}")
    if args.json:
        json.dump({name: figures[name] for name in order}, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
