#!/usr/bin/env python3
"""The top's copy of the lane's LEF, with its edge pins cut out of the obstructions."""
import argparse
import collections
import math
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

# With --close-free-tracks the tracks inside a hole that carry no pin keep a strip of
# obstruction as wide as a wire. The lane routes its own wires on them up to its edge, and
# a top wire that ends on such a track at the edge comes closer to the lane's wire end
# than the layer's end-to-end spacing allows. Offset, pitch and wire width of each layer.
TRACKS = {"M4": (0.012, 0.048, 0.024), "M6": (0.016, 0.064, 0.032)}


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
    parser.add_argument("--close-free-tracks", action="store_true",
                        help="keep the tracks inside each hole that carry no pin obstructed")
    args = parser.parse_args()

    text = open(args.lef).read()
    macro = re.search(r"MACRO\s+isu_lane\b(.*?)END\s+isu_lane\b", text, re.S)
    if not macro:
        raise SystemExit(f"{args.lef}: no MACRO isu_lane")
    body = macro.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())

    # Signal pin shapes by layer and edge
    holes = collections.defaultdict(lambda: {"west": [], "east": []})
    pins = collections.defaultdict(lambda: {"west": [], "east": []})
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
                    pins[layer]["west"].append((y0, y1))
                    reach[layer]["west"] = max(reach[layer]["west"], x1 + REACH)
                elif x1 >= width - EDGE:
                    holes[layer]["east"].append((y0 - margin, y1 + margin))
                    pins[layer]["east"].append((y0, y1))
                    reach[layer]["east"] = min(reach[layer]["east"], x0 - REACH)
                else:
                    raise SystemExit(f"{args.lef}: pin {name} lies inside the lane, not on an edge")

    closed = collections.Counter()

    def free_tracks(layer, edge, x0, x1):
        if layer not in TRACKS:
            raise SystemExit(f"{args.lef}: no tracks known for {layer}")
        offset, pitch, wire = TRACKS[layer]
        strips = []
        for low, high in merge(holes[layer][edge]):
            track = offset + pitch * math.ceil(round((low + wire / 2 - offset) / pitch, 6))
            while track + wire / 2 <= high:
                if not any(pin_low < track + wire / 2 and track - wire / 2 < pin_high
                           for pin_low, pin_high in pins[layer][edge]):
                    strips.append((x0, track - wire / 2, x1, track + wire / 2))
                track += pitch
        closed[layer] += len(strips)
        return strips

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
        if args.close_free_tracks:
            rects += free_tracks(layer, "west", 0.0, west) + free_tracks(layer, "east", east, width)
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
    closed_text = "".join(f", {count} free {layer} tracks closed" for layer, count in sorted(closed.items()))
    print(f"lane_abstract: {counts}{closed_text}")


if __name__ == "__main__":
    main()
