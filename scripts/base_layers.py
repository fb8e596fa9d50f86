#!/usr/bin/env python3
"""Layers below M1 of a routed top and its lane: digest, digest check and comparison with a base build."""
import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KLAYOUT_DIR = FLOW_HOME / "platforms/asap7/KLayout"

# GDS layer numbers of the metal stack from M1 up, every datatype included. Every other layer
# number is part of the base, which only placing or swapping cells can change.
METAL_STACK = {
    "M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50,
    "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95,
    "Pad": 96,
}

# A file that lacks one of these has lost its cells' layouts, so comparing it would prove nothing.
DEVICE_LAYERS = [(1, 0), (2, 0), (7, 0), (10, 0), (11, 0), (12, 0), (13, 0), (16, 0), (17, 0),
                 (18, 0), (88, 0), (100, 0)]

EMPTY_CELLS = "cells-without-layout"
TILE_UM = 20.0


class Failure(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"base_layers: {message}", file=sys.stderr)
        sys.exit(1)


# kit layer map

def kit_layer_names():
    """(layer, datatype) -> name from the kit's layer properties, after checking where M1 starts."""
    technology = KLAYOUT_DIR / "asap7.lyt"
    properties = KLAYOUT_DIR / "asap7.lyp"
    try:
        tech_root = ElementTree.parse(technology).getroot()
        properties_root = ElementTree.parse(properties).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the kit's layer map: {error}")

    mapped = {}
    for text in tech_root.findall("./reader-options/lefdef/layer-map"):
        for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", text.text or ""):
            mapped[name] = (int(layer), int(datatype))
    for name, number in [*METAL_STACK.items(), ("V0", 18)]:
        if name in mapped and mapped[name][0] != number:
            raise Failure(f"{technology} maps {name} to {mapped[name][0]}, not {number}")
    if mapped.get("M1") != (19, 0) or mapped.get("V0") != (18, 0):
        raise Failure(f"{technology} no longer maps M1 to 19/0 and V0 to 18/0")

    names = {}
    for entry in properties_root.iter("properties"):
        source = entry.findtext("source") or ""
        found = re.match(r"(\d+)/(\d+)", source)
        if found:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if label:
                names[(int(found.group(1)), int(found.group(2)))] = label
    for name, key in mapped.items():
        names.setdefault(key, name)
    return names


def is_base(layer):
    return layer[0] not in METAL_STACK.values()


def layer_name(names, layer):
    return names.get(layer, "not in the kit's layer map")


# layout reading

def read_layout(path):
    if not Path(path).is_file():
        raise Failure(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def present_layers(layout, top):
    """(layer, datatype) -> layer index for every layer with a shape under the top cell."""
    present = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            key = (info.layer, info.datatype)
            if key in present:
                raise Failure(f"layer {key[0]}/{key[1]} appears twice in the layer table")
            present[key] = index
    return present


def require_devices(path, layers):
    missing = [f"{layer}/{datatype}" for layer, datatype in DEVICE_LAYERS if (layer, datatype) not in layers]
    if missing:
        raise Failure(f"{path} has no shapes on {', '.join(missing)}; its cells have no layout")


# placement from the DEF

def placement_digest(path):
    """(sha256, count) of every component's name, master, position and orientation, sorted."""
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no COMPONENTS section")

    entries = []
    for statement in section.group(2).split(" ;"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise Failure(f"{path}: cannot parse component statement '{' '.join(tokens[:6])}'")
        name, master, position = tokens[1], tokens[2], None
        for at, token in enumerate(tokens):
            if token == "+" and at + 1 < len(tokens):
                keyword = tokens[at + 1]
                if keyword in ("PLACED", "FIXED", "COVER") and tokens[at + 2] == "(" and tokens[at + 5] == ")":
                    position = f"{tokens[at + 3]} {tokens[at + 4]} {tokens[at + 6]}"
                elif keyword == "UNPLACED":
                    position = "unplaced"
        if position is None:
            raise Failure(f"{path}: component {name} has no placement")
        entries.append(f"{name} {master} {position}")

    if len(entries) != int(section.group(1)):
        raise Failure(f"{path}: COMPONENTS says {section.group(1)}, {len(entries)} read")
    entries.sort()
    return hashlib.sha256("\n".join(entries).encode()).hexdigest(), len(entries)


# hierarchical content hashes

def instance_placements(layout):
    """cell index -> {child index: sorted transformation strings}, arrays expanded."""
    placements = {}
    for cell in layout.each_cell():
        children = {}
        for instance in cell.each_inst():
            array = instance.cell_inst
            if array.is_regular_array():
                strings = [trans.to_s() for trans in array.each_cplx_trans()]
            else:
                strings = [instance.cplx_trans.to_s()]
            children.setdefault(instance.cell_index, []).extend(strings)
        placements[cell.cell_index()] = {child: sorted(set(strings)) for child, strings in children.items()}
    return placements


# Shapes are merged and texts and placements taken once each: release 1.2's GDS holds every kit
# cell's shapes twice, because the lane's GDS was added onto the top's copies of the kit cells.
def own_content(cell, index):
    shapes = cell.shapes(index)
    if shapes.is_empty():
        return []
    lines = [f"P {polygon}" for polygon in db.Region(shapes).merged().each()]
    lines.extend(sorted({f"T {shape.text_string!r} {shape.text_trans}" for shape in shapes.each(db.Shapes.STexts)}))
    return sorted(lines)


def content_hashes(layout, top, layers):
    """Key -> sha256 of the top's content on that layer, from every cell's merged shapes and texts
    and its children's hashes with their placements, so independent of shape order and cell names.
    The key EMPTY_CELLS covers where cells without any layout (the macros) are placed."""
    placements = instance_placements(layout)
    order = list(layout.each_cell_bottom_up())
    results = {}
    for key, index in [*layers.items(), (EMPTY_CELLS, None)]:
        hashes = {}
        for cell_index in order:
            cell = layout.cell(cell_index)
            if index is None:
                own = [f"C {cell.name}"] if cell.is_empty() and cell_index != top.cell_index() else []
            else:
                own = own_content(cell, index)

            groups = {}
            for child, strings in placements[cell_index].items():
                if hashes.get(child):
                    groups.setdefault(hashes[child], []).append(strings)
            lines = list(own)
            for child_hash, lists in groups.items():
                merged = lists[0] if len(lists) == 1 else sorted({s for strings in lists for s in strings})
                placed = hashlib.sha256("\n".join(merged).encode()).hexdigest()
                lines.append(f"I {child_hash} {len(merged)} {placed}")
            if lines:
                lines.sort()
                hashes[cell_index] = hashlib.sha256("\n".join(lines).encode()).hexdigest()
        results[key] = hashes.get(top.cell_index(), "")
    return results


def layer_key(layer):
    return f"{layer[0]}/{layer[1]}"


def compute_digest(def_path, gds_path, lane_path):
    """Ordered (scope, key, sha256, note) entries."""
    names = kit_layer_names()
    entries = []
    started = time.time()
    placement, count = placement_digest(def_path)
    entries.append(("placement", "components", placement, f"{count} components of the DEF"))

    for scope, path, only_base in (("top", gds_path, True), ("lane", lane_path, False)):
        layout, top = read_layout(path)
        layers = present_layers(layout, top)
        require_devices(path, layers)
        chosen = {layer: index for layer, index in layers.items() if is_base(layer) or not only_base}
        hashes = content_hashes(layout, top, chosen)
        for layer in sorted(chosen):
            entries.append((scope, layer_key(layer), hashes[layer], layer_name(names, layer)))
        entries.append((scope, EMPTY_CELLS, hashes[EMPTY_CELLS] or "none", "placements of cells without layout"))
        print(f"base_layers: {scope} {path}: {len(chosen)} layers, {layout.cells()} cells, "
              f"{time.time() - started:.1f} s so far")
    return entries


def format_digest(entries):
    return "".join(f"{scope:<10} {key:<21} {sha} {note}\n" for scope, key, sha, note in entries)


def read_digest(path):
    entries = {}
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) < 3 or not re.fullmatch(r"[0-9a-f]{64}|none", fields[2]):
            raise Failure(f"{path}:{number}: cannot parse '{line}'")
        if (fields[0], fields[1]) in entries:
            raise Failure(f"{path}:{number}: {fields[0]} {fields[1]} appears twice")
        entries[(fields[0], fields[1])] = fields[2]
    if not entries:
        raise Failure(f"{path} has no entries")
    return entries


# geometric comparison

def text_points(layout, top, layers, layer):
    """Set of (y, x, string) of the layer's texts, flat."""
    if layer not in layers:
        return set()
    texts = db.Texts()
    texts.insert(db.Texts(top.begin_shapes_rec(layers[layer])))
    return {(text.y, text.x, text.string) for text in texts.each()}


def empty_cell_placements(layout, top):
    found = []
    iterator = db.RecursiveInstanceIterator(layout, top)
    while not iterator.at_end():
        cell = iterator.inst_cell()
        if cell.is_empty():
            found.append(f"{cell.name} {(iterator.trans() * iterator.inst_trans()).to_s()}")
        iterator.next()
    return sorted(found)


def describe_xor(region, dbu):
    merged = region.merged()
    area = merged.area() * dbu * dbu
    boxes = sorted((polygon.bbox() for polygon in merged.each()), key=lambda box: (box.bottom, box.left))
    where = ", ".join(f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"
                      for box in boxes[:3])
    return f"XOR area {area:.6f} um2 in {merged.count()} polygons, first at {where}"


def compare(label, path, base_path, only_base, threads, names):
    """Number of differences between a layout and its base, all printed."""
    started = time.time()
    layout, top = read_layout(path)
    base, base_top = read_layout(base_path)
    if abs(layout.dbu - base.dbu) > 1e-12:
        raise Failure(f"{path} has dbu {layout.dbu}, {base_path} has {base.dbu}")

    layers = {k: v for k, v in present_layers(layout, top).items() if is_base(k) or not only_base}
    base_layers = {k: v for k, v in present_layers(base, base_top).items() if is_base(k) or not only_base}
    require_devices(path, layers)
    require_devices(base_path, base_layers)
    union = sorted(set(layers) | set(base_layers))
    if not union:
        raise Failure(f"{label}: no layers to compare")

    differences = 0
    if top.name != base_top.name:
        print(f"{label}: top cell {top.name} against {base_top.name}")
        differences += 1

    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.frame = (top.dbbox() + base_top.dbbox())
    results = {}
    for at, layer in enumerate(union):
        ours = db.RecursiveShapeIterator(layout, top, layers[layer]) if layer in layers else db.Region()
        theirs = db.RecursiveShapeIterator(base, base_top, base_layers[layer]) if layer in base_layers else db.Region()
        processor.input(f"a{at}", ours)
        processor.input(f"b{at}", theirs)
        results[layer] = db.Region()
        processor.output(f"x{at}", results[layer])
        processor.queue(f"_output(x{at}, a{at} ^ b{at})")
    processor.execute(f"{label} XOR")

    for layer in union:
        name = f"{layer_key(layer)} {layer_name(names, layer)}"
        problems = []
        if layer not in layers:
            problems.append(f"missing from {path}")
        if layer not in base_layers:
            problems.append(f"missing from {base_path}")
        if not results[layer].is_empty():
            problems.append(describe_xor(results[layer], layout.dbu))

        moved = sorted(text_points(layout, top, layers, layer) ^ text_points(base, base_top, base_layers, layer))
        if moved:
            y, x, string = moved[0]
            problems.append(f"{len(moved)} texts differ, first '{string}' at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f})")
        if problems:
            differences += 1
            print(f"{label} {name}: DIFFERS, {'; '.join(problems)}")
        else:
            print(f"{label} {name}: identical")

    ours, theirs = empty_cell_placements(layout, top), empty_cell_placements(base, base_top)
    if ours != theirs:
        differences += 1
        changed = sorted(set(ours) ^ set(theirs))
        print(f"{label} {EMPTY_CELLS}: DIFFERS, {len(changed)} placements, first {changed[0] if changed else 'by count'}")
    else:
        print(f"{label} {EMPTY_CELLS}: identical ({len(ours)} placements)")

    print(f"{label}: {len(union)} layers compared over {top.dbbox()} um, {differences} differ, "
          f"{time.time() - started:.1f} s")
    return differences


# commands

def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def command_digest(args):
    entries = compute_digest(args.def_file, args.gds, args.lane_gds)
    inputs = "".join(f"#   {file_sha256(path)} {path}\n" for path in (args.def_file, args.gds, args.lane_gds))
    header = (f"# Generated by scripts/base_layers.py digest from {args.build}. Do not edit.\n"
              f"# Input files and their SHA-256, for the record only (GDS files carry dates):\n{inputs}"
              "# Each line: scope, layer or item, SHA-256 of its content, name.\n")
    Path(args.output).write_text(header + format_digest(entries), encoding="utf-8")
    print(f"base_layers: wrote {args.output}, {len(entries)} entries")
    return 0


def command_check_digest(args):
    committed = read_digest(args.digest)
    entries = compute_digest(args.def_file, args.gds, args.lane_gds)
    fresh = {(scope, key): sha for scope, key, sha, _ in entries}
    differences = 0
    for key in sorted(set(committed) | set(fresh)):
        if key not in fresh:
            print(f"digest {key[0]} {key[1]}: DIFFERS, missing from the fresh build")
        elif key not in committed:
            print(f"digest {key[0]} {key[1]}: DIFFERS, not in {args.digest}")
        elif committed[key] != fresh[key]:
            print(f"digest {key[0]} {key[1]}: DIFFERS, {fresh[key][:16]} against {committed[key][:16]}")
        else:
            continue
        differences += 1
    print(f"digest: {len(fresh)} entries against {len(committed)} in {args.digest}, {differences} differ")
    return 1 if differences else 0


def command_compare(args):
    names = kit_layer_names()
    differences = compare("top", args.gds, args.base_gds, True, args.threads, names)
    differences += compare("lane", args.lane_gds, args.base_lane_gds, False, args.threads, names)
    print(f"compare: {'PASS' if differences == 0 else 'FAIL'}, {differences} differences")
    return 1 if differences else 0


def main():
    parser = Parser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True, parser_class=Parser)

    digest = commands.add_parser("digest", help="write the digest of a build")
    check = commands.add_parser("check-digest", help="compare a build with a committed digest")
    for sub in (digest, check):
        sub.add_argument("--def", dest="def_file", required=True)
        sub.add_argument("--gds", required=True)
        sub.add_argument("--lane-gds", required=True)
    digest.add_argument("--build", required=True, help="which build the inputs come from")
    digest.add_argument("--output", required=True)
    check.add_argument("--digest", required=True)

    compare_parser = commands.add_parser("compare", help="compare a top and its lane with their base")
    compare_parser.add_argument("--gds", required=True)
    compare_parser.add_argument("--base-gds", required=True)
    compare_parser.add_argument("--lane-gds", required=True)
    compare_parser.add_argument("--base-lane-gds", required=True)
    compare_parser.add_argument("--threads", type=int, default=4)

    args = parser.parse_args()
    started = time.time()
    try:
        status = {"digest": command_digest, "check-digest": command_check_digest,
                  "compare": command_compare}[args.command](args)
    except Failure as failure:
        print(f"base_layers: {failure}", file=sys.stderr)
        status = 1
    except Exception as error:
        print(f"base_layers: {type(error).__name__}: {error}", file=sys.stderr)
        status = 1
    print(f"base_layers: {args.command} finished in {time.time() - started:.1f} s, status {status}")
    return status


if __name__ == "__main__":
    sys.exit(main())
