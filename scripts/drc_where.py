#!/usr/bin/env python3
"""Where the markers of scripts/drc_deck.py lie: the level, and the cells and wires whose shapes they touch.

Wires of the supply nets (by the net names that the GDS carries) count as the grid."""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

import klayout.db as db

# layers of the deck by the names in its rules
LAYERS = {"WELL": (1, 0), "NWELL": (1, 0), "FIN": (2, 0), "GATE": (7, 0), "DUMMY": (8, 0), "GCUT": (10, 0),
          "ACTIVE": (11, 0), "NSELECT": (12, 0), "PSELECT": (13, 0), "LIG": (16, 0), "LISD": (17, 0), "SDT": (88, 0),
          "PAD": (96, 0), "SLVT": (97, 0), "LVT": (98, 0), "SRAMDRC": (99, 0), "SRAMVT": (110, 0)}
METALS = {f"M{n}": (layer, 0) for n, layer in zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
CUTS = {f"V{n}": (layer, 0) for n, layer in zip(range(10), (18, 21, 25, 35, 45, 55, 65, 75, 85, 95))}
LAYERS.update(METALS)
LAYERS.update(CUTS)
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# The router draws the technology's own vias; the grid's vias are generated, with their sizes in the name.
ROUTER_VIA = re.compile(r"^VIA_VIA\d\d$")


def rule_layers(rule):
    # the deck's grid section reports M6 under M4.AUX.1 and M7 under M5.AUX.1
    special = {"VT.AUX.2": ["LVT", "SLVT", "SRAMVT"], "M4.AUX.1": ["M4", "M6"], "M5.AUX.1": ["M5", "M7"]}
    if rule in special:
        return special[rule]
    return [token for token in re.split(r"[.:\s]", rule.upper()) if token in LAYERS]


def read_markers(path):
    markers = collections.defaultdict(list)
    for line in open(path):
        *name, x0, y0, x1, y1 = line.split()
        markers[" ".join(name)].append(db.DBox(float(x0), float(y0), float(x1), float(y1)))
    return markers


def placements(def_file, pattern):
    """{instance: (master, x, y, orientation)} of the components whose name matches, in um."""
    text = open(def_file).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        name = match.group(1).replace("\\", "")
        if re.fullmatch(pattern, name):
            found[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(5))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="the folder of a drc_deck.py run")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-cell", default="isu_lane")
    parser.add_argument("--macro-cell", default="fakeregfile_64x64")
    parser.add_argument("--macro-size", default="8.36,28.0", help="the macro's width and height in um")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--sample", type=int, default=2000, help="markers looked at for each rule, spread evenly")
    parser.add_argument("--output", help="default: WORK/where.txt")
    args = parser.parse_args()

    work = Path(args.work)
    plan = json.loads((work / "plan.json").read_text())
    markers = read_markers(work / "markers.txt")
    layout = db.Layout()
    layout.read(plan["gds"])
    top = layout.cell(plan["top"])
    lane_cell = layout.cell(args.lane_cell)
    if lane_cell is None:
        sys.exit(f"drc_where: no cell {args.lane_cell} in {plan['gds']}")

    lanes = placements(args.top_def, r"u_lane\d+")
    macros = placements(args.lane_def, r".*")
    width, height = (float(each) for each in args.macro_size.split(","))
    macro_boxes = []
    for name, (master, x, y, orientation) in macros.items():
        if master == args.macro_cell:
            macro_boxes.append((name, db.DBox(x, y, x + (height if orientation in ("E", "W", "FE", "FW") else width),
                                            y + (width if orientation in ("E", "W", "FE", "FW") else height))))
    lane_instances = {}
    for instance in top.each_inst():
        if instance.cell_index == lane_cell.cell_index():
            at = instance.dcplx_trans
            name = min(lanes, key=lambda lane: (lanes[lane][1] - at.disp.x) ** 2 + (lanes[lane][2] - at.disp.y) ** 2)
            lane_instances[name] = at
    indexes = {name: layout.find_layer(*number) for name, number in LAYERS.items()}
    dbu = layout.dbu

    lines = []
    for rule in sorted(markers, key=lambda rule: -len(markers[rule])):
        boxes = markers[rule]
        names = [name for name in rule_layers(rule) if indexes.get(name) is not None]
        step = max(1, len(boxes) // args.sample)
        chosen = boxes[::step]
        classes, examples, levels = collections.Counter(), {}, collections.Counter()
        for box in chosen:
            owners, cells = set(), set()
            search = box.enlarged(db.DVector(dbu, dbu)).to_itype(dbu)
            level = "isu"
            for name in names:
                shapes = db.RecursiveShapeIterator(layout, top, indexes[name], search, False)
                while not shapes.at_end():
                    path = shapes.path()
                    leaf = shapes.cell().name
                    in_lane = bool(path) and layout.cell(path[0].inst().cell_index).name == args.lane_cell
                    where = "lane" if in_lane else "top"
                    if in_lane:
                        level = next((lane for lane, at in lane_instances.items() if at == path[0].inst().dcplx_trans),
                                     "lane")
                    if leaf in (plan["top"], args.lane_cell):
                        net = dict(layout.properties(shapes.shape().prop_id) or []).get(1, "")
                        owners.add(f"{where} {'grid' if net in args.supplies else 'router'} wire {name}")
                    elif leaf.startswith("VIA_"):
                        owners.add(f"{where} {'router' if ROUTER_VIA.match(leaf) else 'grid'} via {name}")
                    else:
                        owners.add(f"{where} {'fill/decap/tap' if FILL.match(leaf) else 'cell'} {name}")
                        cells.add((leaf, str(shapes.dtrans())))
                    shapes.next()
            centre = box.center()
            over_macro = ""
            if level.startswith("u_lane"):
                local = lane_instances[level].inverted() * centre
                hit = next((name for name, macro in macro_boxes if macro.contains(local)), None)
                if hit:
                    over_macro = " over a macro"
            kinds = {leaf for leaf, _ in cells}
            span = " (two cells)" if len(cells) > 1 else ""
            key = (", ".join(sorted(owners)) or "no shape found") + span + over_macro
            classes[key] += 1
            levels[level if level.startswith("u_lane") else "top"] += 1
            if key not in examples:
                if level.startswith("u_lane"):
                    local = lane_instances[level].inverted() * centre
                    examples[key] = (f"({centre.x:.3f}, {centre.y:.3f}) in {level}, lane ({local.x:.3f}, "
                                     f"{local.y:.3f}), cells {' '.join(sorted(kinds)[:3]) or '-'}")
                else:
                    examples[key] = f"({centre.x:.3f}, {centre.y:.3f}) in the top, cells {' '.join(sorted(kinds)[:3]) or '-'}"
        lines.append(f"{rule}: {len(boxes)} markers, {len(chosen)} looked at, on layers {' '.join(names)}")
        lines.append("  levels: " + ", ".join(f"{level} {count}" for level, count in sorted(levels.items())))
        for key, count in classes.most_common():
            lines.append(f"  {count:6d}  {key}; e.g. {examples[key]}")
    output = Path(args.output) if args.output else work / "where.txt"
    output.write_text("\n".join(lines) + "\n")
    print(f"drc_where: {output}")


if __name__ == "__main__":
    main()
