#!/usr/bin/env python3
"""The top's LEF abstract for the chip: obstructions up to M7 open at the pins, supply pins on M9 under the bumps."""
import argparse
import collections
import re
import tomllib

from layout import fail, lef_macro, lef_pins, lef_shapes, metal_level

TOP_OBSTRUCTED = 7
SUPPLY_LAYER = "M9"
# Feed points of one bump lie 2 um apart along a strap, so a wider gap starts
# the next bump.
POINT_GAP = 2.5

# The abstract covers each routing layer whole, the pins too, so a chip router
# would count every wire that reaches a pin as a short. As in the top's copy of
# the lane abstract, each pin gets a hole that only its own wire fits: 80 nm
# wider than the pin on both sides, against the 72 nm that wide metal wants,
# and 100 nm deeper than the pin, past the end-of-line keep-out.
MARGIN = {"M4": 0.08, "M5": 0.08, "M6": 0.08}
REACH = 0.1
EDGE = 0.5


def feed_points(path):
    try:
        sources = tomllib.load(open(path, "rb"))["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: no [power.sources] ({error})")
    points = collections.defaultdict(list)
    for net, entries in sources.items():
        for layer, x, y in entries:
            if layer != SUPPLY_LAYER:
                fail(f"{path}: a {net} feed point lies on {layer}, not {SUPPLY_LAYER}")
            points[net].append((x, y))
    return points


def bump_rects(net, points, straps, height):
    """One rectangle a strap under each bump, from its first feed point to its last."""
    by_strap = collections.defaultdict(list)
    for x, y in points:
        strap = next((rect for rect in straps if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]), None)
        if strap is None:
            fail(f"the {net} feed point ({x}, {y}) lies on none of the abstract's {net} straps")
        by_strap[strap[0], strap[2]].append(y)
    rects = []
    for (x0, x1), ys in sorted(by_strap.items()):
        ys.sort()
        start = ys[0]
        for previous, y in zip(ys, ys[1:] + [None]):
            if y is None or y - previous > POINT_GAP:
                rects.append((x0, max(start, 0.0), x1, min(previous, height)))
                start = y
    return rects


def gaps(holes, low, high):
    """The parts of [low, high] that no hole covers."""
    parts, start = [], low
    for hole_low, hole_high in sorted(holes):
        if hole_low > start:
            parts.append((start, min(hole_low, high)))
        start = max(start, hole_high)
    if start < high:
        parts.append((start, high))
    return [(a, b) for a, b in parts if b > a]


def open_at_pins(layer, pins, width, height):
    """A whole-die obstruction as a middle block and edge strips broken at the pins."""
    margin = MARGIN.get(layer)
    if margin is None:
        fail(f"signal pins on {layer}, which has no hole margin")
    sides = collections.defaultdict(list)
    for name, (x0, y0, x1, y1) in pins:
        if x0 <= EDGE:
            sides["west"].append((name, x0, y0, x1, y1))
        elif x1 >= width - EDGE:
            sides["east"].append((name, x0, y0, x1, y1))
        elif y0 <= EDGE:
            sides["south"].append((name, x0, y0, x1, y1))
        elif y1 >= height - EDGE:
            sides["north"].append((name, x0, y0, x1, y1))
        else:
            fail(f"pin {name} lies inside the block, on no edge")
    west = max((pin[3] for pin in sides["west"]), default=-REACH) + REACH
    east = min((pin[1] for pin in sides["east"]), default=width + REACH) - REACH
    south = max((pin[4] for pin in sides["south"]), default=-REACH) + REACH
    north = min((pin[2] for pin in sides["north"]), default=height + REACH) - REACH

    # North and south strips run the whole width, and the west and east ones
    # fill between them, so a side pin must stay clear of those strips.
    for name, _, y0, _, y1 in sides["west"] + sides["east"]:
        if y0 - margin < south or y1 + margin > north:
            fail(f"pin {name} on {layer} lies in a corner, under the north or south strip")
    rects = [(west, south, east, north)]
    if sides["north"]:
        rects += [(low, north, high, height) for low, high in
                  gaps([(pin[1] - margin, pin[3] + margin) for pin in sides["north"]], 0.0, width)]
    if sides["south"]:
        rects += [(low, 0.0, high, south) for low, high in
                  gaps([(pin[1] - margin, pin[3] + margin) for pin in sides["south"]], 0.0, width)]
    if sides["west"]:
        rects += [(0.0, low, west, high) for low, high in
                  gaps([(pin[2] - margin, pin[4] + margin) for pin in sides["west"]], south, north)]
    if sides["east"]:
        rects += [(east, low, width, high) for low, high in
                  gaps([(pin[2] - margin, pin[4] + margin) for pin in sides["east"]], south, north)]
    return rects, {side: len(found) for side, found in sides.items() if found}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the layout tool's abstract")
    parser.add_argument("--bumps", required=True, help="the sign-off feed points")
    parser.add_argument("--macro", default="isu")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.lef, encoding="utf-8").read()
    macro, (width, height) = lef_macro(text, args.macro)
    body = macro.group(1)
    points = feed_points(args.bumps)

    # supply pins
    written = {}

    def supply(match):
        name, pin = match.group(1), match.group(2)
        if not re.search(r"USE\s+(POWER|GROUND)", pin):
            return match.group(0)
        straps = [shape[1:] for shape in lef_shapes(pin) if shape[0] == SUPPLY_LAYER]
        if not points.get(name):
            fail(f"{args.bumps} has no feed points of {name}")
        rects = bump_rects(name, points[name], straps, height)
        written[name] = len(rects)
        head = pin[:pin.index("PORT")]
        shapes = "".join(f"        RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" for x0, y0, x1, y1 in rects)
        return f"  PIN {name}\n{head}PORT\n      LAYER {SUPPLY_LAYER} ;\n{shapes}    END\n  END {name}\n"

    body = re.sub(r"^  PIN (\S+)\n(.*?)^  END \1\n", supply, body, flags=re.M | re.S)
    missing = set(points) - set(written)
    if missing:
        fail(f"the abstract has no pin for {', '.join(sorted(missing))}")

    # signal pins by layer
    pins = collections.defaultdict(list)
    for name, pin in lef_pins(body).items():
        if pin["use"] not in ("POWER", "GROUND"):
            for layer, *rect in pin["shapes"]:
                pins[layer].append((name, tuple(rect)))

    # obstructions up to M7, inside the outline and open at the pins
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    if not obs:
        fail(f"{args.lef}: no OBS")
    kept = collections.defaultdict(list)
    holes = {}
    for layer, x0, y0, x1, y1 in lef_shapes(obs.group(1)):
        level = metal_level(layer)
        if level is not None and level > TOP_OBSTRUCTED:
            continue
        rect = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
        if layer in pins:
            if rect != (0.0, 0.0, width, height):
                fail(f"the {layer} obstruction is not the whole block, so no holes are cut in it")
            kept[layer], holes[layer] = open_at_pins(layer, pins[layer], width, height)
        else:
            kept[layer].append(rect)
    unobstructed = set(pins) - set(kept)
    if unobstructed:
        fail(f"no obstruction on the pin layers {', '.join(sorted(unobstructed))}")
    lines = []
    for layer, rects in kept.items():
        lines.append(f"    LAYER {layer} ;\n")
        lines += [f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" for x0, y0, x1, y1 in rects]
    body = body[:obs.start(1)] + "".join(lines) + body[obs.end(1):]

    header = f"# Generated by scripts/handoff/chip_abstract.py from {args.lef} and {args.bumps}\n"
    open(args.output, "w", encoding="utf-8").write(header + text[:macro.start(1)] + body + text[macro.end(1):])
    counts = ", ".join(f"{net} {count}" for net, count in sorted(written.items()))
    opened = "; ".join(f"{layer} " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
                       for layer, sides in sorted(holes.items()))
    print(f"chip_abstract: obstructions on {' '.join(kept)}; holes {opened}; {SUPPLY_LAYER} supply shapes {counts}")


if __name__ == "__main__":
    main()
