#!/usr/bin/env python3
"""The top's copy of a lane timing view, with the clock insertion of the lane's port registers."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the lane's view of one corner")
    parser.add_argument("--insertion", required=True, help="measured latencies, one 'corner ps count' a line")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--extra", type=float, default=0.0,
                        help="ps of latency added to the measured one at the slow corner")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    measured = {}
    for line in open(args.insertion):
        corner, latency, _ = line.split()
        measured[corner] = float(latency)
    if args.corner not in measured:
        raise SystemExit(f"{args.insertion}: no latency for the {args.corner} corner")
    # The extra latency scales with the tree from corner to corner, as the insertion does.
    target = measured[args.corner] + args.extra * measured[args.corner] / measured["slow"]

    # The view gives the latency of the lane's earliest and latest registers, and the
    # tree builder would balance the top's registers to the latest. Each table of both
    # arcs is moved so that its first entry is the mean latency of the port registers.
    text = open(args.lib).read()
    tables = 0

    def shift(match):
        nonlocal tables
        values = [float(value) for value in match.group(2).split(",")]
        tables += 1
        moved = [value - values[0] + target for value in values]
        return match.group(1) + ",".join(f"{value:.2f}" for value in moved) + match.group(3)

    def arc(match):
        return re.sub(r'(values\(")([^"]*)("\))', shift, match.group(0))

    text = re.sub(r"timing_type : (?:min|max)_clock_tree_path;.*?\n\s*\}\s*\n\s*\}", arc, text, flags=re.S)
    if tables == 0:
        raise SystemExit(f"{args.lib}: clk has no clock tree path tables")
    open(args.output, "w").write(text)
    print(f"lane_views: {args.corner} view, {tables} clock tree path tables moved to {target:.1f} ps")


if __name__ == "__main__":
    main()
