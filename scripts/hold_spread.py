#!/usr/bin/env python3
"""Set a layout stage's hold slack at each end against sign-off's for the same end.

The stage's figures come from scripts/hold_spread.tcl, sign-off's from the sta.tsv of its
timing runs at the same corner, one file a mode (the worst over the modes counts). Ends
that sign-off did not time in any mode given are counted and left out. The report gives,
over the ends that the stage read under --near ps (those its repair worked on), how much
sign-off read less than the stage: the worst shortfall is the least margin that the
stage's repair needs for every one of them to meet hold at sign-off. Groups of ends named
by a pattern (--ends) are reported whole, near the margin or not.
"""

import argparse
import re
import statistics
import sys

KINDS = {"hold", "output hold", "removal"}


def read_stage(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"hold_spread: {path}:{number}: cannot read '{line.rstrip()}'")
        name, value = fields
        slack = float(value)
        slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        sys.exit(f"hold_spread: {path} holds no end")
    return slacks


def read_signoff(paths):
    slacks = {}
    for path in paths:
        rows = 0
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[0] != "slack" or fields[1] != "min" or fields[2] not in KINDS:
                continue
            # ns in sign-off's tables
            slack = float(fields[4]) * 1000.0
            name = fields[5]
            slacks[name] = min(slack, slacks.get(name, slack))
            rows += 1
        if not rows:
            sys.exit(f"hold_spread: {path} has no hold rows")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, help="output of scripts/hold_spread.tcl")
    parser.add_argument("--signoff", required=True, nargs="+", help="sign-off's sta.tsv, one a mode")
    parser.add_argument("--near", type=float, default=20.0, help="ends under this stage slack, ps")
    parser.add_argument("--label", default="", help="name of the comparison in the report")
    parser.add_argument("--ends", action="append", default=[], metavar="NAME=PATTERN",
                        help="a group of ends to report whole, by a regular expression on the end's name")
    args = parser.parse_args()
    groups = []
    for item in args.ends:
        name, equals, pattern = item.partition("=")
        if not name or not equals or not pattern:
            sys.exit(f"hold_spread: --ends takes NAME=PATTERN, not '{item}'")
        try:
            groups.append((name, re.compile(pattern)))
        except re.error as error:
            sys.exit(f"hold_spread: --ends {name}: {error}")

    stage = read_stage(args.stage)
    signoff = read_signoff(args.signoff)
    both = sorted(name for name in stage if name in signoff)
    missing = len(stage) - len(both)
    if not both:
        sys.exit("hold_spread: no end in common between the stage and sign-off")
    near = [name for name in both if stage[name] < args.near]
    if not near:
        sys.exit(f"hold_spread: no common end under {args.near} ps at the stage")
    shortfall = sorted((stage[name] - signoff[name], name) for name in near)
    values = [value for value, _ in shortfall]
    worst, worst_name = shortfall[-1]
    centile = values[min(len(values) - 1, int(0.99 * len(values)))]
    print(f"hold_spread: {args.label} {len(both)} ends in common, {missing} not timed by sign-off")
    print(f"hold_spread: {args.label} {len(near)} ends under {args.near:.1f} ps at the stage; sign-off reads less by "
          f"median {statistics.median(values):+.1f} ps, 99th percentile {centile:+.1f} ps, "
          f"worst {worst:+.1f} ps at {worst_name} (stage {stage[worst_name]:+.1f}, sign-off {signoff[worst_name]:+.1f})")
    print(f"hold_spread: {args.label} least stage slack {min(stage[n] for n in both):+.1f} ps, "
          f"least sign-off slack {min(signoff[n] for n in both):+.1f} ps")

    # named groups
    for name, pattern in groups:
        members = [end for end in both if pattern.search(end)]
        if not members:
            sys.exit(f"hold_spread: no common end matches --ends {name}")
        shortfall = sorted((stage[end] - signoff[end], end) for end in members)
        worst, worst_name = shortfall[-1]
        near_count = sum(1 for end in members if stage[end] < args.near)
        print(f"hold_spread: {args.label} {name}: {len(members)} ends, {near_count} under {args.near:.1f} ps; "
              f"sign-off reads less by median {statistics.median(v for v, _ in shortfall):+.1f} ps, "
              f"worst {worst:+.1f} ps at {worst_name}; least stage slack {min(stage[e] for e in members):+.1f} ps, "
              f"least sign-off slack {min(signoff[e] for e in members):+.1f} ps")


if __name__ == "__main__":
    main()
