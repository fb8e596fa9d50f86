#!/usr/bin/env python3
"""Two GDS files compared cell by cell and layer by layer, on merged shapes, texts and instances."""
import argparse
import os
import sys
from collections import Counter

import klayout.db as db


def layers_by_number(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def cell_layer(layout, layers, cell, key):
    """Merge region, texts and raw shapes of one cell on one layer, without its children."""
    region = db.Region()
    texts = set()
    shapes = Counter()
    if cell is not None and key in layers:
        for shape in cell.shapes(layers[key]).each():
            if shape.is_text():
                geometry = "text " + str(shape.text)
                texts.add(geometry)
            else:
                polygon = shape.polygon
                region.insert(polygon)
                geometry = str(polygon)
            shapes[(geometry, str(shape.properties()))] += 1
    return region, texts, shapes


def instances(cell):
    if cell is None:
        return Counter()
    return Counter(
        (instance.cell.name, str(instance.cplx_trans), str(instance.a), str(instance.b), instance.na, instance.nb)
        for instance in cell.each_inst()
    )


def repeats(shapes):
    geometries = Counter()
    for (geometry, _), count in shapes.items():
        geometries[geometry] += count
    return sum(count - 1 for count in geometries.values())


def listed(title, entries, limit):
    print(f"{title}: {len(entries)}")
    for entry in entries[:limit]:
        print(f"  {entry}")
    return len(entries)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--exact", action="store_true", help="raw shapes must match too, not only merged ones")
    parser.add_argument("--reference", nargs="+", default=[],
                        help="files whose cells AFTER must hold shape for shape, each shape as often")
    parser.add_argument("--list", type=int, default=20, help="differences listed at most")
    arguments = parser.parse_args()

    # layouts: BEFORE, AFTER, then the references
    paths = [arguments.before, arguments.after] + arguments.reference
    layouts = []
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        if layouts and layout.dbu != layouts[0].dbu:
            print(f"compare_gds: {path} has a database unit of {layout.dbu}, {paths[0]} of {layouts[0].dbu}")
            return 1
        layouts.append(layout)
    layers = [layers_by_number(layout) for layout in layouts]
    keys = sorted(set().union(*layers))
    names = [{cell.name for cell in layout.each_cell()} for layout in layouts]

    shape_count = [0, 0]
    repeat_count = [0, 0]
    repeat_cells = [set(), set()]
    merged_faults = []
    text_faults = []
    instance_faults = []
    doubled = []
    raw_differences = []
    reference_faults = []

    for name in sorted(names[0] | names[1]):
        cells = [layout.cell(name) for layout in layouts]
        for key in keys:
            label = f"{name} {key[0]}/{key[1]}"
            (region_before, texts_before, raw_before), (region_after, texts_after, raw_after) = (
                cell_layer(layouts[side], layers[side], cells[side], key) for side in (0, 1))

            # counts, and shapes drawn more than once in their cell and layer
            for side, raw in enumerate((raw_before, raw_after)):
                shape_count[side] += sum(raw.values())
                if repeats(raw):
                    repeat_count[side] += repeats(raw)
                    repeat_cells[side].add(name)

            # content
            if not (region_before ^ region_after).is_empty():
                merged_faults.append(label)
            if texts_before != texts_after:
                text_faults.append(label)
            if raw_before == raw_after + raw_after and raw_after:
                doubled.append(name)
            elif raw_before != raw_after:
                raw_differences.append(f"{label} ({sum(raw_before.values())} and {sum(raw_after.values())} shapes)")

            # the same cell in the references
            for side in range(2, len(layouts)):
                if cells[1] is not None and cells[side] is not None:
                    _, _, raw_reference = cell_layer(layouts[side], layers[side], cells[side], key)
                    if raw_reference != raw_after:
                        reference_faults.append(
                            f"{label} ({sum(raw_after.values())} shapes, {sum(raw_reference.values())} in {paths[side]})")

        if set(instances(cells[0])) != set(instances(cells[1])):
            instance_faults.append(name)
        elif instances(cells[0]) != instances(cells[1]):
            raw_differences.append(f"{name} instances")
        for side in range(2, len(layouts)):
            if cells[1] is not None and cells[side] is not None and instances(cells[side]) != instances(cells[1]):
                reference_faults.append(f"{name} instances ({paths[side]})")

    # summary
    for side in (0, 1):
        print(f"{paths[side]}: {os.path.getsize(paths[side])} bytes, {len(names[side])} cells, "
              f"{shape_count[side]} shapes, {repeat_count[side]} repeated in {len(repeat_cells[side])} cells")

    faults = listed("cells in one file only", sorted(names[0] ^ names[1]), arguments.list)
    faults += listed("cell layers whose merged shapes differ", merged_faults, arguments.list)
    faults += listed("cell layers whose texts differ", text_faults, arguments.list)
    faults += listed("cells whose instances differ", instance_faults, arguments.list)

    doubled_cells = sorted(set(doubled))
    print(f"cell layers that BEFORE draws twice: {len(doubled)}, in {len(doubled_cells)} cells")
    if doubled_cells:
        print(f"  {' '.join(doubled_cells[:arguments.list])}")
    raw_faults = listed("other cell layers whose raw shapes differ", raw_differences, arguments.list)
    if arguments.exact:
        faults += len(doubled) + raw_faults
    if arguments.reference:
        faults += listed("cell layers unlike the references", reference_faults, arguments.list)

    print(f"compare_gds: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
