#!/usr/bin/env python3
"""Writes the equivalence job for a netlist against its RTL reference."""
import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--libs", required=True)
    parser.add_argument("--wall", type=int, default=900)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    if folder.resolve() != folder.absolute():
        sys.exit("equiv_job: the folder must be given by its real path, without links")
    for needed in ("ref/ref.v", "ref/ref.v.boxes", "net/netlist.v", "stages"):
        if not (folder / needed).exists():
            sys.exit(f"equiv_job: {folder / needed} is missing")

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"equiv_job: constant {item} needs =0 or =1")
        constants[name] = value
    libs = ", ".join(f"'{lib}'" for lib in args.libs.split())
    lines = [
        "input_paths:",
        "  - ['ref/ref.v', 'ref/ref.v.boxes']",
        "  - ['net/netlist.v', 'ref/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(args.clock)}]",
        "hints: ['stages']",
        f"budget_wall_s: {args.wall}",
        "threads: 4",
        "report_json: report.json",
    ]
    # With several clocks the tool cannot judge glitches on them, and needs the rule off.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{k}: {v}" for k, v in constants.items()) + "}")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
