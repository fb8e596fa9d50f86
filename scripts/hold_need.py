#!/usr/bin/env python3
"""Hold buffers that each padded endpoint needs at both corners, with its chain bypassed and its
bare slack moved by a shift, from the outputs of scripts/hold_paths.tcl."""

import argparse
import collections
import math

from hold_groups import classify, hold_span, read_checks


def endpoints(folder, level):
    """Group, bare slack and chain of the worst hold path of every padded endpoint."""
    found = {}
    for check in read_checks(f"{folder}/endpoints.json"):
        names, removed = hold_span(check)
        if not names:
            continue
        found[check["endpoint"]] = (classify(check, level), check["slack"] * 1e12 - removed, names, removed)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fast", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--level", required=True, choices=["isu", "isu_lane"])
    parser.add_argument("--margin", type=float, action="append", required=True)
    parser.add_argument("--shift", type=float, action="append", required=True)
    arguments = parser.parse_args()

    corners = {"FF": endpoints(arguments.fast, arguments.level), "SS": endpoints(arguments.slow, arguments.level)}

    # Delay of one hold buffer at each corner, over every chain
    per_buffer = {}
    for corner, found in corners.items():
        delay = sum(removed for _, _, _, removed in found.values())
        count = sum(len(names) for _, _, names, _ in found.values())
        per_buffer[corner] = delay / count
        print(f"{corner}: {delay / count:.1f} ps a hold buffer over {count} buffers on worst paths")

    groups = collections.defaultdict(lambda: {"endpoints": 0, "buffers": set()})
    needs = collections.defaultdict(collections.Counter)
    for end, (group, _, names, _) in corners["FF"].items():
        groups[group]["endpoints"] += 1
        groups[group]["buffers"].update(names)
        for margin in arguments.margin:
            for shift in arguments.shift:
                need = 0
                for corner, found in corners.items():
                    if end in found:
                        bare = found[end][1] + shift
                        need = max(need, math.ceil(max(0.0, margin - bare) / per_buffer[corner]))
                needs[group][(margin, shift)] += need
                needs[group][(margin, shift, "endpoints")] += need > 0
    print("group, padded endpoints, buffers on their paths, then buffers/endpoints needed at "
          + ", ".join(f"margin {margin:g} shift {shift:+g}" for margin in arguments.margin for shift in arguments.shift))
    for group, entry in sorted(groups.items(), key=lambda item: -len(item[1]["buffers"])):
        cells = [f"{needs[group][(margin, shift)]}/{needs[group][(margin, shift, 'endpoints')]}"
                 for margin in arguments.margin for shift in arguments.shift]
        print(f"{group:28s} {entry['endpoints']:5d} {len(entry['buffers']):5d}  " + " ".join(f"{cell:>10s}" for cell in cells))


if __name__ == "__main__":
    main()
