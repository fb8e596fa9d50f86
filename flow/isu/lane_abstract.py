#!/usr/bin/env python3
"""The top's copy of the lane's LEF, with its edge pins cut out of the obstructions."""
import argparse
import collections
import re

# The abstract covers each routing layer of the lane whole, its own pins too, so
# the router counts every wire that reaches a pin as a short with the lane. The
# copy leaves a hole in the obstruction at each edge pin, through which only the
# pin's own wire fits. The obstruction counts as wide metal, which wants 72 nm to
# any wire on M4 and M6, so each hole is 80 nm wider than its pin on both sides
# and reaches 100 nm past the pin's inner end, beyond the end-of-line keep-out.
MARGIN = {"M4": 0.08, "M6": 0.08}
REACH = 0.1
EDGE = 0.5


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def gaps(holes, low, high):
    """The parts of [low, high] that no hole covers."""
    parts, start = [], low
    for hole_low, hole_high in merge(holes):
        if hole_low > start:
            parts.append((start, min(hole_low, high)))
        start = max(start, hole_high)
    if start < high:
        parts.append((start, high))
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    macro = re.search(r"MACRO\s+isu_lane\b(.*?)END\s+isu_lane\b", text, re.S)
    if not macro:
        raise SystemExit(f"{args.lef}: no MACRO isu_lane")
    body = macro.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())

    # Signal pin shapes by layer and edge
    holes = collections.defaultdict(lambda: {"west": [], "east": []})
    reach = collections.defaultdict(lambda: {"west": 0.0, "east": width})
    for name, pin in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1(?=\s)", body, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        for layer, shapes in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", pin):
            for x0, y0, x1, y1 in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shapes):
                x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
                margin = MARGIN.get(layer)
                if margin is None:
                    raise SystemExit(f"{args.lef}: pin {name} on {layer}, which has no margin")
                if x0 <= EDGE:
                    holes[layer]["west"].append((y0 - margin, y1 + margin))
                    reach[layer]["west"] = max(reach[layer]["west"], x1 + REACH)
                elif x1 >= width - EDGE:
                    holes[layer]["east"].append((y0 - margin, y1 + margin))
                    reach[layer]["east"] = min(reach[layer]["east"], x0 - REACH)
                else:
                    raise SystemExit(f"{args.lef}: pin {name} lies inside the lane, not on an edge")

    # Each obstruction of a pin layer becomes the middle of the lane, and strips
    # along both edges broken at the pins.
    def obstruction(match):
        layer = match.group(1)
        rect = tuple(map(float, match.group(2, 3, 4, 5)))
        if layer not in holes:
            return match.group(0)
        if rect != (0.0, 0.0, width, height):
            raise SystemExit(f"{args.lef}: the {layer} obstruction is not the whole lane")
        west, east = reach[layer]["west"], reach[layer]["east"]
        rects = [(west, 0.0, east, height)]
        rects += [(0.0, low, west, high) for low, high in gaps(holes[layer]["west"], 0.0, height)]
        rects += [(east, low, width, high) for low, high in gaps(holes[layer]["east"], 0.0, height)]
        lines = "".join(f"     RECT  {x0:.4f} {max(y0, 0):.4f} {x1:.4f} {min(y1, height):.4f} ;\n"
                        for x0, y0, x1, y1 in rects if x1 > x0 and min(y1, height) > max(y0, 0))
        return f"    LAYER {layer} ;\n{lines}"

    obs = re.search(r"(\n  OBS\n)(.*?)(\n  END)", text, re.S)
    if not obs:
        raise SystemExit(f"{args.lef}: no OBS")
    changed = re.sub(r"    LAYER (\S+) ;\n\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\n", obstruction, obs.group(2) + "\n")
    text = text[:obs.start(2)] + changed.rstrip("\n") + text[obs.end(2):]
    open(args.output, "w").write(text)
    counts = ", ".join(f"{layer} {len(merge(edges['west']))} west and {len(merge(edges['east']))} east holes"
                       for layer, edges in sorted(holes.items()))
    print(f"lane_abstract: {counts}")


if __name__ == "__main__":
    main()
