#!/usr/bin/env python3
"""Checks of the hand-off views against the routed layout they came from."""
import argparse
import pathlib
import re
import statistics
import sys
import tomllib

from layout import def_pins, lef_macro, lef_obstructions, lef_pins, metal_level

TOLERANCE = 0.0015
CORNERS = ("slow", "typical", "fast")
# The only commands a resolved SDC holds: constraints with literal values
SDC_COMMANDS = re.compile(r"(set_\w+|create_clock|create_generated_clock|current_design|group_path)$")


class Faults:
    def __init__(self, check):
        self.check = check
        self.found = []

    def add(self, text):
        self.found.append(text)
        print(f"{self.check}: FAIL {text}")

    def close(self, summary):
        if self.found:
            sys.exit(f"{self.check}: {len(self.found)} fault{'' if len(self.found) == 1 else 's'}")
        print(f"{self.check}: {summary} PASS")


def check_gds(args):
    import klayout.db

    faults = Faults("gds")
    layout = klayout.db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        faults.add(str(error))
        faults.close("")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.add(f"{args.gds} has the top cells {tops}, not {args.top} alone")
    for name in args.cells:
        cell = layout.cell(name)
        if cell is None:
            faults.add(f"{args.gds} has no cell {name}")
        elif name != args.top and not any(parent for parent in cell.each_parent_cell()):
            faults.add(f"{args.gds}: cell {name} is placed nowhere")
    faults.close(f"{args.gds}: top {args.top} with {', '.join(args.cells)}")


def check_abstract(args):
    faults = Faults("abstract")
    die, placed = def_pins(args.def_file)
    macro, size = lef_macro(open(args.lef, encoding="utf-8").read(), args.macro)
    pins = lef_pins(macro.group(1))
    if abs(size[0] - (die[2] - die[0])) > TOLERANCE or abs(size[1] - (die[3] - die[1])) > TOLERANCE:
        faults.add(f"SIZE {size[0]} BY {size[1]} against the die {die}")

    # signal pins as placed
    signals = {name for name, pin in placed.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signals):
        pin = pins.get(name)
        if pin is None:
            faults.add(f"pin {name} is missing")
            continue
        layer, *rect = pin["shapes"][0] if pin["shapes"] else (None, 0, 0, 0, 0)
        expected = placed[name]
        if layer != expected["layer"] or max(abs(a - b) for a, b in zip(rect, expected["rect"])) > TOLERANCE:
            faults.add(f"pin {name} is {layer} {rect}, and placed {expected['layer']} {list(expected['rect'])}")
    extra = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")} - signals
    if extra:
        faults.add(f"{len(extra)} pins that the layout lacks, such as {sorted(extra)[0]}")

    # obstructions up to the top routing layer, clear of the pins
    obstructions = lef_obstructions(macro.group(1))
    levels = {metal_level(shape[0]) for shape in obstructions} - {None}
    if levels != set(range(1, args.top_layer + 1)):
        faults.add(f"obstructions on metal {sorted(levels)}, not 1 to {args.top_layer}")
    by_layer = {}
    for layer, *rect in obstructions:
        by_layer.setdefault(layer, []).append(rect)
    blocked = 0
    for name in signals & set(pins):
        for layer, x0, y0, x1, y1 in pins[name]["shapes"]:
            if any(a < x1 and x0 < c and b < y1 and y0 < d for a, b, c, d in by_layer.get(layer, [])):
                blocked += 1
    if blocked:
        faults.add(f"{blocked} pin shapes lie under an obstruction of their layer")

    # supply pins at the feed points
    sources = tomllib.load(open(args.bumps, "rb"))["power"]["sources"]
    for net, points in sources.items():
        pin = pins.get(net)
        if pin is None or pin["use"] not in ("POWER", "GROUND"):
            faults.add(f"no supply pin {net}")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != {args.supply_layer}:
            faults.add(f"{net} has shapes on {sorted(layers)}, not {args.supply_layer} alone")
        rects = [shape[1:] for shape in pin["shapes"]]
        outside = [(x, y) for layer, x, y in points
                   if not any(x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE
                              for x0, y0, x1, y1 in rects)]
        if outside:
            faults.add(f"{len(outside)} {net} feed points lie outside its pin, such as {outside[0]}")
        idle = [rect for rect in rects
                if not any(rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE
                           for _, x, y in points)]
        if idle:
            faults.add(f"{len(idle)} {net} shapes hold no feed point, such as {idle[0]}")
    faults.close(f"{args.lef}: {len(signals)} pins as placed, obstructions on M1 to M{args.top_layer}, "
                 f"supplies on {args.supply_layer} at {sum(len(points) for points in sources.values())} feed points")


def liberty_cell(path, cell):
    text = open(path, encoding="utf-8").read()
    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    found = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*{{", text, re.M)
    return text, library.group(1) if library else None, found


def check_liberty(args):
    faults = Faults("liberty")
    _, placed = def_pins(args.def_file)
    ports = {name for name, pin in placed.items() if pin["use"] not in ("POWER", "GROUND")}
    delays = {}
    for corner, path in zip(CORNERS, args.libs):
        text, library, cell = liberty_cell(path, args.cell)
        if library != f"{args.cell}_{corner}":
            faults.add(f"{path} is the library {library}, not {args.cell}_{corner}")
        if not cell:
            faults.add(f"{path} has no cell {args.cell}")
            continue
        pins = {name.replace("\\", "") for name in re.findall(r"^\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)}
        if pins != ports:
            faults.add(f"{path}: {len(pins - ports)} pins that the layout lacks and {len(ports - pins)} missing")
        clocks = set(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*{\s*direction\s*:\s*input\s*;\s*clock\s*:\s*true", text))
        if clocks != set(args.clocks):
            faults.add(f"{path}: clock pins {sorted(clocks)}, not {args.clocks}")
        # first entry of every clock-to-output table
        firsts = [float(value) for value in re.findall(
            r"timing_type\s*:\s*rising_edge\s*;(?:\s*sdf_cond[^;]*;)?\s*cell_rise\s*\(\w+\)\s*{\s*values\s*\(\s*\"\s*([-\d.]+)",
            text)]
        if not firsts:
            faults.add(f"{path} has no clock-to-output arc")
            continue
        delays[corner] = statistics.median(firsts)
    # Several corners in one session give every view the slow clock-to-output.
    if len(delays) == len(CORNERS):
        order = [delays[corner] for corner in CORNERS]
        if not order[0] > order[1] > order[2]:
            faults.add(f"median clock-to-output {order} ps does not fall from slow to fast")
    summary = ", ".join(f"{corner} {delay:.1f}" for corner, delay in delays.items())
    faults.close(f"{len(ports)} pins at each corner, median clock-to-output {summary} ps")


def slacks(path, tag):
    """Worst setup and hold slack reported after the line 'sdc_slack: TAG'."""
    text = open(path, encoding="utf-8", errors="replace").read()
    at = text.find(f"sdc_slack: {tag}")
    if at < 0:
        return None
    found = dict(re.findall(r"^worst slack (max|min) (-?[\d.]+)", text[at:], re.M))
    return (float(found["max"]), float(found["min"])) if len(found) == 2 else None


def check_sdc(args):
    faults = Faults("sdc")
    lines = open(args.sdc, encoding="utf-8").read().splitlines()
    continued = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continued = False
            continue
        if not continued and not SDC_COMMANDS.fullmatch(words[0].rstrip("\\")):
            faults.add(f"{args.sdc}:{number}: '{words[0]}' is no constraint with resolved values")
        if re.search(r"\$(::|\{|[A-Za-z])|\[\s*(expr|info|source|open|read_sdc|exec)\b", line):
            faults.add(f"{args.sdc}:{number}: unresolved value or file read: {line.strip()[:80]}")
        continued = line.rstrip().endswith("\\")

    # the read-back session: quiet while reading, and timed alike
    text = open(args.readback_log, encoding="utf-8", errors="replace").read()
    reading = re.search(r"^readback: reading.*?$(.*?)^readback: read$", text, re.M | re.S)
    if not reading:
        faults.add(f"{args.readback_log} does not show the constraints read")
    else:
        complaints = [line for line in reading.group(1).splitlines() if re.search(r"warning|error", line, re.I)]
        for line in complaints[:5]:
            faults.add(f"reading: {line.strip()}")
    original, readback = slacks(args.original_log, "original"), slacks(args.readback_log, "readback")
    if original is None or readback is None:
        faults.add("a worst slack is missing from the logs")
    elif max(abs(a - b) for a, b in zip(original, readback)) > TOLERANCE:
        faults.add(f"worst setup and hold {readback} against the original's {original}")
    faults.close(f"{args.sdc}: {len(lines)} lines, worst setup and hold {readback} as the original")


def check_spef(args):
    faults = Faults("spef")
    with open(args.spef, encoding="utf-8", errors="replace") as spef:
        head = "".join(next(spef, "") for _ in range(20))
    design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
    if not design or design.group(1) != args.design:
        faults.add(f"{args.spef} is of {design.group(1) if design else 'no design'}, not {args.design}")
    faults.close(f"{args.spef}: design {args.design}")


def check_netlist(args):
    faults = Faults("netlist")
    text = open(args.netlist, encoding="utf-8", errors="replace").read()
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if modules != [args.module]:
        faults.add(f"{args.netlist} holds the modules {modules}, not {args.module} alone")
    for entry in args.instances:
        master, count = entry.split(":")
        found = len(re.findall(rf"^\s*{re.escape(master)}\s+\S+\s*\(", text, re.M))
        if found != int(count):
            faults.add(f"{args.netlist} has {found} instances of {master}, not {count}")
    faults.close(f"{args.netlist}: module {args.module} with {', '.join(args.instances)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    checks = parser.add_subparsers(dest="check", required=True)

    gds = checks.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--cells", nargs="+", required=True, help="cells that the GDS must hold")

    abstract = checks.add_parser("abstract")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--def", dest="def_file", required=True)
    abstract.add_argument("--bumps", required=True)
    abstract.add_argument("--macro", default="isu")
    abstract.add_argument("--top-layer", type=int, default=7)
    abstract.add_argument("--supply-layer", default="M9")

    liberty = checks.add_parser("liberty")
    liberty.add_argument("--libs", nargs=3, required=True, help="slow, typical and fast")
    liberty.add_argument("--def", dest="def_file", required=True)
    liberty.add_argument("--cell", default="isu")
    liberty.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])

    sdc = checks.add_parser("sdc")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--original-log", required=True)
    sdc.add_argument("--readback-log", required=True)

    spef = checks.add_parser("spef")
    spef.add_argument("--spef", required=True)
    spef.add_argument("--design", required=True)

    netlist = checks.add_parser("netlist")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--module", required=True)
    netlist.add_argument("--instances", nargs="*", default=[], help="master:count")

    args = parser.parse_args()
    for name in ("gds", "lef", "def_file", "bumps", "sdc", "original_log", "readback_log", "spef", "netlist"):
        path = getattr(args, name, None)
        if path and not pathlib.Path(path).is_file():
            sys.exit(f"{args.check}: FAIL {path} is missing")
    for path in getattr(args, "libs", None) or []:
        if not pathlib.Path(path).is_file():
            sys.exit(f"{args.check}: FAIL {path} is missing")
    {"gds": check_gds, "abstract": check_abstract, "liberty": check_liberty, "sdc": check_sdc,
     "spef": check_spef, "netlist": check_netlist}[args.check](args)


if __name__ == "__main__":
    main()
