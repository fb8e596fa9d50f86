#!/usr/bin/env python3
"""Which layers of the metal stack differ between two GDS files of a top, flattened over the whole die."""
import argparse
import sys
import time

import klayout.db as db

# GDS numbers of the kit's metal stack, datatype 0
STACK = [("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40), ("V4", 45),
         ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70), ("V7", 75), ("M8", 80), ("V8", 85),
         ("M9", 90)]


def flat_region(layout, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, layout.top_cell(), index))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    layouts = []
    units = set()
    for path in (args.before, args.after):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"changed_masks: cannot read {path}: {error}")
        if layout.top_cell() is None:
            sys.exit(f"changed_masks: {path} has no single top cell")
        layouts.append(layout)
        units.add(layout.dbu)
    if len(units) != 1:
        sys.exit(f"changed_masks: the files have different database units {sorted(units)}")

    changed = []
    for name, number in STACK:
        started = time.monotonic()
        before, after = (flat_region(layout, number) for layout in layouts)
        if before.is_empty() and after.is_empty():
            print(f"{name} ({number}/0): in neither file")
            continue
        difference = before ^ after
        verdict = "changed" if not difference.is_empty() else "unchanged"
        if verdict == "changed":
            changed.append(name)
        area = difference.area() * layouts[0].dbu ** 2
        print(f"{name} ({number}/0): {verdict}, XOR {area:.3f} um2 in {difference.count()} "
              f"polygons ({time.monotonic() - started:.0f} s)")
    print(f"changed_masks: {len(changed)} layers differ: {' '.join(changed) or 'none'}")


if __name__ == "__main__":
    main()
