#!/usr/bin/env python3
"""Top level outline of Jinzhou-ISU from the lane's real size and the top's cell area."""
import argparse
import json
import math
import re

# ASAP7 grid
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Lane origins sit on a common multiple of the M4 (0.048) and M6 (0.064)
# track pitches, so that the lanes' edge pins lie on the top's own tracks.
LANE_Y_GRID = 0.192

LANES = 8
CHANNEL = 3.0
MIDDLE_CHANNEL = 12.0
EAST_STRIP = 4.0
NORTH_STRIP_MIN = 5.4
TOP_DENSITY = 0.5

# M7 strap pairs: one sits over the lanes' middle, where sign-off draws each
# lane's current from its M6 pins, and the others follow at one pitch into the
# west column, as near its west edge as the pitch allows. A pair of its own
# sits in the middle of the east strip, whose short rows have no other way up.
# Of the pitches near 10.8 um the nearest is taken that keeps every pair 2.5 um
# clear of the lanes' west and east edges: a pair over an edge blocks the
# router's way to the lanes' M4 and M6 pins there, and at 1.9 um its via
# stacks still left a short on M6 beside the west pins. M7 is also the only
# layer on which the top crosses the lanes, and at 5.4 um the dispatch and
# write-back wires that run the full height lost 60 ps to lower layers.
M7_WIDTH = 0.544
M7_SPACING = 0.48
M7_TARGET_PITCH = 10.8
M7_EDGE_CLEARANCE = 2.5


def lef_size(path, macro):
    text = open(path).read()
    block = re.search(rf"MACRO\s+{macro}\b(.*?)END\s+{macro}\b", text, re.S)
    if not block:
        raise SystemExit(f"{path}: no MACRO {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    if not size:
        raise SystemExit(f"{path}: MACRO {macro} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def m7_centres(lane_centre, west, east_x, width, pair):
    """Pair centres at one pitch from the west column across the lanes, with a pair over
    the lanes' middle, and one more pair in the middle of the east strip."""
    clearance = pair / 2 + M7_EDGE_CLEARANCE
    best = None
    for step in range(-300, 301):
        pitch = round(M7_TARGET_PITCH + step * 0.001, 3)
        west_steps = math.floor((lane_centre - pair / 2) / pitch)
        east_steps = math.floor((east_x - clearance - lane_centre) / pitch)
        centres = [round(lane_centre + strap * pitch, 3) for strap in range(-west_steps, east_steps + 1)]
        if any(abs(centre - edge) < clearance for centre in centres for edge in (west, east_x)):
            continue
        if best is None or abs(pitch - M7_TARGET_PITCH) < abs(best[1] - best[0] - M7_TARGET_PITCH):
            best = centres
    if best is None:
        raise SystemExit(f"no M7 pitch near {M7_TARGET_PITCH} um puts a pair over the lanes' middle clear of their edges")
    return best, round((east_x + width) / 2, 3)

def derive(lane_width, lane_height, top_cell_area, aspect):
    # Lane stack, south to north, with the wide channel in the middle
    pitch = up(lane_height + CHANNEL, LANE_Y_GRID)
    middle_pitch = down(lane_height + MIDDLE_CHANNEL, LANE_Y_GRID)
    lane_y = [0.0]
    for lane in range(1, LANES):
        step = middle_pitch if lane == LANES // 2 else pitch
        lane_y.append(lane_y[-1] + step)
    stack_height = lane_y[-1] + lane_height

    # West column: the narrowest that holds the top's cells at the target
    # density, counting the column beside the stack, the north strip and the
    # middle channel. Width steps keep the outline on the row grid at the aspect.
    needed = top_cell_area / TOP_DENSITY
    middle_area = (middle_pitch - lane_height) * lane_width
    west = SITE_WIDTH
    while True:
        width = up(west + lane_width + EAST_STRIP, ROW_HEIGHT)
        height = round(aspect * width, 3)
        north = height - stack_height
        area = west * stack_height + north * width + middle_area
        if north >= NORTH_STRIP_MIN and area >= needed:
            break
        west = round(west + SITE_WIDTH, 3)
    east_x = west + lane_width

    pair = 2 * M7_WIDTH + M7_SPACING
    centres, east_centre = m7_centres(west + lane_width / 2, west, east_x, width, pair)
    pitch = round(centres[1] - centres[0], 3)

    return {
        "die": [0.0, 0.0, round(width, 3), round(height, 3)],
        "lane_size": [lane_width, lane_height],
        "lanes": [{"name": f"u_lane{lane}", "x": round(west, 3), "y": round(y, 3), "orientation": "R0"}
                  for lane, y in enumerate(lane_y)],
        "west_column": [0.0, 0.0, round(west, 3), round(stack_height, 3)],
        "east_strip": [round(east_x, 3), 0.0, round(width, 3), round(stack_height, 3)],
        "north_strip": [0.0, round(stack_height, 3), round(width, 3), round(height, 3)],
        "middle_channel": [round(west, 3), round(lane_y[LANES // 2 - 1] + lane_height, 3),
                           round(east_x, 3), round(lane_y[LANES // 2], 3)],
        "channels": [[round(west, 3), round(lane_y[lane] + lane_height, 3), round(east_x, 3), round(lane_y[lane + 1], 3)]
                     for lane in range(LANES - 1) if lane != LANES // 2 - 1],
        "m7": {"width": M7_WIDTH, "spacing": M7_SPACING, "pitch": pitch, "first": centres[0], "count": len(centres),
               "east": east_centre, "middle": round(west + lane_width / 2, 3),
               "singles": [round(west + lane_width / 2 + sign * 1.5 * (M7_WIDTH + M7_SPACING), 3) for sign in (-1, 1)], "centres": centres + [east_centre]},
        "top_cell_area": top_cell_area,
        "top_density": round(top_cell_area / area, 3),
    }


def frozen_die(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise SystemExit(f"floorplan: {path} has no UNITS or no rectangular DIEAREA")
    return [round(int(value) / int(units.group(1)), 3) for value in die.groups()]


def write_tcl(plan, path):
    lines = ["# Generated by flow/isu/floorplan.py; do not edit"]
    lines.append(f"set die_area {{{' '.join(f'{v:g}' for v in plan['die'])}}}")
    for key in ("west_column", "east_strip", "north_strip", "middle_channel"):
        lines.append(f"set {key} {{{' '.join(f'{v:g}' for v in plan[key])}}}")
    for key in ("width", "spacing", "pitch", "first", "count", "east", "middle"):
        lines.append(f"set m7_{key} {plan['m7'][key]:g}")
    lines.append("set channels {" + " ".join("{" + " ".join(f"{v:g}" for v in box) + "}" for box in plan["channels"]) + "}")
    lines.append("set lane_origins {" + " ".join(f"{{{lane['name']} {lane['x']:g} {lane['y']:g} {lane['orientation']}}}"
                                                 for lane in plan["lanes"]) + "}")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--stats", required=True, help="cell figures of the top's netlist, as scripts/netlist_stats.py writes them")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--aspect", type=int, required=True, help="die height over width")
    parser.add_argument("--frozen", help="DEF whose die the outline must equal")
    args = parser.parse_args()

    lane_width, lane_height = lef_size(args.lane_lef, "isu_lane")
    plan = derive(lane_width, lane_height, json.load(open(args.stats))["cell_area_um2"], args.aspect)
    if args.frozen:
        kept = frozen_die(args.frozen)
        if [round(value, 3) for value in plan["die"]] != kept:
            raise SystemExit(f"floorplan: die {plan['die']} differs from {kept} of {args.frozen}")
    json.dump(plan, open(args.json, "w"), indent=1)
    write_tcl(plan, args.tcl)
    die = plan["die"]
    print(f"die {die[2]:g} x {die[3]:g} um, west column {plan['west_column'][2]:g} um, "
          f"north strip {die[3] - plan['north_strip'][1]:.3f} um, top cells {plan['top_cell_area']:.0f} um2 "
          f"at {plan['top_density']:.2f}")


if __name__ == "__main__":
    main()
