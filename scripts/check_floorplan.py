#!/usr/bin/env python3
"""Holds a placed lane and the flow's settings to the floorplan and scan targets."""
import argparse
import re
import sys


def statements(text, section):
    """The ';'-terminated statements of one DEF section."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        sys.exit(f"check_floorplan: the DEF has no {section} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path, encoding="utf-8").read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]

    rows = []
    for name, site, x, y, count, step in re.findall(
            r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        rows.append((name, site, int(x) / units, int(y) / units, int(count) * int(step) / units))

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins[words[1]] = {
            "layers": sorted({layer[0] for layer in layers}),
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    wire_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)\b", text))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "wire_layers": wire_layers}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(path):
    settings = {}
    for name, value in re.findall(r"^(\w+) := ?(.*)$", open(path, encoding="utf-8").read(), re.M):
        settings[name] = value.strip()
    return settings


def read_chains(path):
    chains = []
    for line in open(path, encoding="utf-8"):
        if line.startswith("chain "):
            chains.append([])
        elif line.strip():
            if not chains:
                sys.exit(f"check_floorplan: {path} lists a flop before its chain")
            chains[-1].append(line.strip())
    return chains


def package_value(path, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", open(path, encoding="utf-8").read())
    if not match:
        sys.exit(f"check_floorplan: {path} has no {name}")
    return int(match.group(1))


def layer_number(name):
    return int(name[1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--east-pins", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--package", default="rtl/isu_pkg.sv")
    parser.add_argument("--macro", default="fakeregfile_64x64")
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("--slvt-max", type=float, default=35.0)
    parser.add_argument("--other-chain", type=int, nargs="*", default=[],
                        help="chain lengths of the other level")
    parser.add_argument("--stage", default="placed", help="name of the stage, for the report")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="names of spare cells, whose flops stay off the chains")
    parser.add_argument("--band", type=float,
                        help="utilisation must lie within this many points of the target, below as well as above")
    args = parser.parse_args()

    layout = read_def(args.def_path)
    sizes = read_lef_sizes(args.lef)
    settings = read_settings(args.settings)
    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAIL {text}")

    # utilisation of the core by cells, taps and macros
    if not layout["rows"]:
        sys.exit("check_floorplan: the DEF has no rows")
    core_x0 = min(row[2] for row in layout["rows"])
    core_y0 = min(row[3] for row in layout["rows"])
    core_x1 = max(row[2] + row[4] for row in layout["rows"])
    site_height = sizes.get(layout["rows"][0][1], (0, 0.27))[1]
    core_y1 = max(row[3] for row in layout["rows"]) + site_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    missing = sorted({part["master"] for part in layout["components"].values() if part["master"] not in sizes})
    if missing:
        sys.exit(f"check_floorplan: no LEF size for {', '.join(missing)}")
    unplaced = [name for name, part in layout["components"].items() if part["status"] == "UNPLACED"]
    if unplaced:
        fault(f"placement: {len(unplaced)} instances unplaced, such as {unplaced[0]}")
    used = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in layout["components"].values()
               if not part["master"].startswith(("FILLER", "DECAP")))
    utilisation = used / core_area
    target = float(settings["LANE_UTILISATION"])
    print(f"{args.stage} utilisation {100 * utilisation:.1f}% of a {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um core"
          f" (target {100 * target:.0f}% of the routed content)")
    if args.band is not None:
        if abs(utilisation - target) > args.band / 100:
            fault(f"utilisation: {100 * utilisation:.1f}% is outside {100 * target:.0f}% +/- {args.band:g} points")
    elif utilisation > target + 0.01:
        fault(f"utilisation: {100 * utilisation:.1f}% is over the {100 * target:.0f}% target")

    # macros: orientation, staggered rows, apart in x, and free of cells in their halo
    macros = {name: part for name, part in layout["components"].items() if part["master"] == args.macro}
    expected = int(settings["LANE_MACROS"])
    if len(macros) != expected:
        fault(f"macros: {len(macros)} found, {expected} expected")
    pattern = re.compile(settings["LANE_MACRO_PATTERN"])
    halo_x, halo_y = (float(value) for value in settings["LANE_MACRO_HALO"].split())
    boxes = {}
    for name, part in macros.items():
        width, height = sizes[part["master"]]
        box = (part["x"], part["y"], part["x"] + width, part["y"] + height)
        boxes[name] = box
        if part["status"] not in ("FIXED", "FIRM", "COVER"):
            fault(f"macro {name}: status {part['status']}, not fixed")
        if part["orient"] != "FN":
            fault(f"macro {name}: orientation {part['orient']}, its pins must face east (FN)")
        number = pattern.search(name)
        if not number:
            fault(f"macro {name}: no macro number in its name")
            continue
        south = box[1] + box[3] < core_y0 + core_y1
        if south != (int(number.group(1)) % 2 == 0):
            fault(f"macro {name}: port {int(number.group(1)) % 2} belongs in the {'south' if not south else 'north'} row")
    # No x range may be blocked over the lane's full height: the macros over it, with their
    # keep-outs, must leave a gap somewhere between the die's south and north edges.
    edges = sorted({edge for box in boxes.values() for edge in (box[0], box[2])})
    for low, high in zip(edges, edges[1:]):
        over = sorted((box[1] - halo_y, box[3] + halo_y, name) for name, box in boxes.items()
                      if box[0] < high and low < box[2])
        reach = layout["die"][1]
        for bottom, top, _ in over:
            if bottom > reach:
                break
            reach = max(reach, top)
        if over and reach >= layout["die"][3]:
            fault(f"macros {', '.join(name for _, _, name in over)} block x {low:.3f} to {high:.3f} um "
                  f"over the full height")
    crowded = 0
    for name, part in layout["components"].items():
        if name in macros or part["x"] is None:
            continue
        width, height = sizes[part["master"]]
        for box in boxes.values():
            if (part["x"] < box[2] + halo_x and box[0] - halo_x < part["x"] + width and
                    part["y"] < box[3] + halo_y and box[1] - halo_y < part["y"] + height):
                crowded += 1
                if crowded <= 5:
                    fault(f"keep-out: {name} lies within {halo_x} x {halo_y} um of a macro")
    if crowded > 5:
        fault(f"keep-out: {crowded} cells in all lie in macro keep-outs")
    print(f"macros {len(macros)}, keep-out {halo_x} x {halo_y} um")

    # pin sides: the east order, south to north, and everything else on the west edge
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    east = [line.strip() for line in open(args.east_pins, encoding="utf-8")
            if line.strip() and not line.startswith("#")]
    previous = None
    for name in east:
        pin = layout["pins"].get(name)
        if pin is None:
            fault(f"pins: east pin {name} is missing")
            continue
        if abs(pin["x"] - die_x1) > 0.5:
            fault(f"pins: {name} is not on the east edge")
        if not set(pin["layers"]) <= {"M4", "M6"}:
            fault(f"pins: {name} is on {pin['layers']}, not M4 or M6")
        if previous is not None and pin["y"] <= previous[1]:
            fault(f"pins: {name} lies south of {previous[0]}, out of the committed order")
        previous = (name, pin["y"])
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal.items():
        if name in east:
            continue
        if abs(pin["x"] - die_x0) > 0.5:
            fault(f"pins: {name} is not on the west edge")
    print(f"pins {len(east)} east, {len(signal) - len(east)} west")

    # routing and supply layers
    top = layer_number(args.top_layer)
    signal_top = layer_number(settings["LANE_LAYERS"].split("-")[1])
    if signal_top > top:
        fault(f"layers: signals may route up to {settings['LANE_LAYERS']}, over {args.top_layer}")
    for name, pin in layout["pins"].items():
        for layer in pin["layers"]:
            if layer.startswith("M") and layer_number(layer) > top:
                fault(f"layers: pin {name} on {layer}")
        if pin["use"] in ("POWER", "GROUND") and pin["layers"] != [args.top_layer]:
            fault(f"layers: supply pin {name} on {pin['layers']}, not {args.top_layer}")
    above = sorted(layer for layer in layout["wire_layers"] if layer_number(layer) > top)
    if above:
        fault(f"layers: wires on {', '.join(above)}")

    # threshold mix
    cells = [part["master"] for part in layout["components"].values()
             if re.search(r"_ASAP7_75t_(L|SL|R)$", part["master"])
             and not part["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = 100.0 * sum(master.endswith("_SL") for master in cells) / max(len(cells), 1)
    print(f"slvt {slvt:.1f}% of {len(cells)} cells")
    if slvt > args.slvt_max:
        fault(f"cells: {slvt:.1f}% SLVT, over {args.slvt_max}%")

    # scan chains: count, length, balance, and every scan flop on exactly one
    chains = read_chains(args.chains)
    wanted = package_value(args.package, "LANE_SCAN_CHAINS")
    longest = int(settings["LANE_SCAN_MAX_LENGTH"])
    lengths = [len(chain) for chain in chains]
    if len(chains) != wanted:
        fault(f"scan: {len(chains)} chains, {wanted} expected")
    if lengths and max(lengths) > longest:
        fault(f"scan: a chain of {max(lengths)} flops, over {longest}")
    # Chains of both levels must lie within 10% of each other, so the top's are counted too.
    every_length = lengths + args.other_chain
    if every_length and (max(every_length) - min(every_length)) > 0.1 * max(every_length):
        fault(f"scan: chains of {min(every_length)} to {max(every_length)} flops, with the other level's,"
              f" are not within 10%")
    flops = {name for name, part in layout["components"].items()
             if re.match(r"(SDF|DFF|ASYNC)", part["master"]) and not name.startswith(args.spare_prefix)}
    stitched = [name for chain in chains for name in chain]
    if len(stitched) != len(set(stitched)):
        fault("scan: a flop stands on two chains")
    for name in sorted(flops - set(stitched))[:5]:
        fault(f"scan: flop {name} is on no chain")
    for name in sorted(set(stitched) - flops)[:5]:
        fault(f"scan: chain member {name} is no flop of the layout")
    print(f"scan {len(chains)} chains of {', '.join(str(length) for length in lengths)} flops")

    if faults:
        print(f"check_floorplan: {len(faults)} faults")
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
