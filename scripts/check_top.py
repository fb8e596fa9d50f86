#!/usr/bin/env python3
"""Checks of the routed top that sign-off does not make: channels, SLVT share, east pin order, IR sum."""
import argparse
import json
import re
import sys

from check_floorplan import read_def, read_lef_sizes

LANES = 8
LANE_BITS = 64
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DATAPATH = re.compile(r"^(opnd_\w+|wb_\w+_data)\[(\d+)\]$")


def lanes_of(design, sizes):
    """The lanes' boxes, by number: x0, y0, x1, y1 in um."""
    width, height = sizes["isu_lane"]
    boxes = {}
    for name, component in design["components"].items():
        match = re.fullmatch(r"u_lane(\d+)", name)
        if match and component["master"] == "isu_lane":
            if component["orient"] not in ("N", "FS", "S", "FN"):
                sys.exit(f"check_top: {name} is turned ({component['orient']})")
            boxes[int(match.group(1))] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    if sorted(boxes) != list(range(LANES)):
        sys.exit(f"check_top: the DEF has lanes {sorted(boxes)}, not 0 to {LANES - 1}")
    return boxes


def check_channels(design, sizes, limit, grid):
    faults = []
    boxes = lanes_of(design, sizes)
    # Lane origins on the grid that M4 and M6 tracks share keep every edge pin on the top's tracks.
    for lane, box in sorted(boxes.items()):
        steps = box[1] / grid
        state = "ok" if abs(steps - round(steps)) < 1e-6 else "FAIL"
        print(f"channels: u_lane{lane} at y {box[1]:.3f} um, {steps:.2f} steps of {grid} um {state}")
        if state != "ok":
            faults.append(f"u_lane{lane} at y {box[1]:.3f} um is off the {grid} um grid")
    for lane in range(LANES - 1):
        below, above = boxes[lane], boxes[lane + 1]
        gap = above[1] - below[3]
        state = "ok" if 0 <= gap <= limit else "FAIL"
        print(f"channels: u_lane{lane} to u_lane{lane + 1}: {gap:.3f} um {state}")
        if state != "ok":
            faults.append(f"channel above u_lane{lane} is {gap:.3f} um (0 to {limit} um)")
    return faults


def check_slvt(design, limit):
    cells = [component["master"] for component in design["components"].values()
             if component["master"].endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R"))
             and not PHYSICAL.match(component["master"])]
    if not cells:
        return ["no standard cells in the DEF"]
    slvt = sum(master.endswith("_SL") for master in cells)
    share = 100.0 * slvt / len(cells)
    state = "ok" if share <= limit else "FAIL"
    print(f"slvt: {slvt} of {len(cells)} cells, {share:.1f}% (at most {limit}%) {state}")
    return [] if state == "ok" else [f"SLVT share {share:.1f}% over {limit}%"]


def check_east_pins(design, sizes, order_path):
    """The top's east pins of each lane lie in the lane's own order, lane 0 at the south."""
    order = [line.strip() for line in open(order_path, encoding="utf-8")
             if line.strip() and not line.startswith("#") and DATAPATH.match(line.strip())]
    if len(order) != 14 * LANE_BITS:
        return [f"{order_path} lists {len(order)} datapath pins, not {14 * LANE_BITS}"]
    die_east = design["die"][2]
    boxes = lanes_of(design, sizes)
    faults = []
    previous_top = None
    for lane in range(LANES):
        names = []
        for name in order:
            port, bit = DATAPATH.match(name).groups()
            names.append(f"{port}[{lane * LANE_BITS + int(bit)}]")
        missing = [name for name in names if name not in design["pins"]]
        if missing:
            faults.append(f"lane {lane}: {len(missing)} east pins missing, such as {missing[0]}")
            continue
        pins = [design["pins"][name] for name in names]
        off_edge = [name for name, pin in zip(names, pins) if abs(pin["x"] - die_east) > 1.0]
        ys = [pin["y"] for pin in pins]
        inverted = [names[index] for index in range(1, len(ys)) if ys[index] <= ys[index - 1]]
        outside = [name for name, y in zip(names, ys) if not boxes[lane][1] <= y <= boxes[lane][3]]
        state = "ok"
        if off_edge or inverted or outside or (previous_top is not None and min(ys) <= previous_top):
            state = "FAIL"
            faults.append(f"lane {lane}: {len(off_edge)} pins off the east edge, {len(inverted)} out of order, "
                          f"{len(outside)} beside another lane")
        print(f"east pins: lane {lane}: {len(names)} pins from {min(ys):.3f} to {max(ys):.3f} um {state}")
        previous_top = max(ys)
    return faults


def drops(report_path):
    """Static drop of each supply net, percent of the supply, from a sign-off report."""
    try:
        report = json.load(open(report_path, encoding="utf-8"))
    except (OSError, ValueError) as error:
        sys.exit(f"check_top: {report_path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") == "not run":
        sys.exit(f"check_top: {report_path} has no ir check")
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*([\d.]+(?:e-?\d+)?) %", item.get("text", ""))
        if match and value:
            found[match.group(1)] = float(value.group(1))
    if not found:
        sys.exit(f"check_top: {report_path}: no drop per net in the ir check")
    return found


def check_ir(top_report, lane_report, limit):
    top, lane = drops(top_report), drops(lane_report)
    faults = []
    if set(top) != set(lane):
        return [f"the levels name different supply nets: {sorted(top)} and {sorted(lane)}"]
    for net in sorted(top):
        total = top[net] + lane[net]
        state = "ok" if total <= limit else "FAIL"
        print(f"ir: {net}: top {top[net]:.3f}% + lane {lane[net]:.3f}% = {total:.3f}% (at most {limit}%) {state}")
        if state != "ok":
            faults.append(f"{net} drops {total:.3f}% over both levels")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["channels", "slvt", "east-pins", "ir"])
    parser.add_argument("--def", dest="def_file", help="the routed top")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the lane's size")
    parser.add_argument("--max-channel", type=float, default=12.0)
    parser.add_argument("--lane-grid", type=float, default=0.192, help="grid of the lanes' origins, um")
    parser.add_argument("--slvt-max", type=float, default=35.0)
    parser.add_argument("--east-order", help="the lane's east pins, south to north")
    parser.add_argument("--top-report", help="sign-off report of the top")
    parser.add_argument("--lane-report", help="sign-off report of the lane")
    parser.add_argument("--ir-max", type=float, default=3.0)
    args = parser.parse_args()

    if args.check == "ir":
        if not args.top_report or not args.lane_report:
            sys.exit("check_top: ir needs --top-report and --lane-report")
        faults = check_ir(args.top_report, args.lane_report, args.ir_max)
    else:
        if not args.def_file:
            sys.exit(f"check_top: {args.check} needs --def")
        design = read_def(args.def_file)
        sizes = read_lef_sizes(args.lef)
        if args.check != "slvt" and "isu_lane" not in sizes:
            sys.exit("check_top: no LEF gives the size of isu_lane")
        if args.check == "channels":
            faults = check_channels(design, sizes, args.max_channel, args.lane_grid)
        elif args.check == "slvt":
            faults = check_slvt(design, args.slvt_max)
        else:
            if not args.east_order:
                sys.exit("check_top: east-pins needs --east-order")
            faults = check_east_pins(design, sizes, args.east_order)

    for fault in faults:
        print(f"check_top: {fault}")
    if faults:
        sys.exit(f"check_top: {args.check} FAIL")
    print(f"check_top: {args.check} PASS")


if __name__ == "__main__":
    main()
