# GDS of a routed level: its DEF with the kit's cells as instances, run by klayout -zz -r
import re
import sys
from collections import Counter

import pya

# Arguments come as -rd name=value: tech, lefs, def_file, cells, top, allow_empty, output.
# KLayout ends with status 0 on sys.exit with a message, so faults print and exit with 1.


def fail(message):
    print(f"stream_gds: {message}")
    sys.exit(1)


def cell_content(cell):
    content = {}
    for layer_index in cell.layout().layer_indexes():
        shapes = Counter(
            (str(shape.text) if shape.is_text() else str(shape.polygon), str(shape.properties()))
            for shape in cell.shapes(layer_index).each()
        )
        if shapes:
            info = cell.layout().get_info(layer_index)
            content[f"layer {info.layer}/{info.datatype}"] = shapes
    placements = Counter(
        (instance.cell.name, str(instance.cplx_trans), str(instance.a), str(instance.b), instance.na, instance.nb)
        for instance in cell.each_inst()
    )
    if placements:
        content["instances"] = placements
    return content


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The technology file names its LEFs relative to wherever the DEF lies, so they are given
# here with full paths. Missing LEFs only warn, and the vias of the routes would be lost.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"{def_file} has no cell {top}")

# The DEF reader leaves each cell as an empty shell, which the kit's layouts fill.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merged files replace cells of the same name, since KLayout would otherwise add the lane's
# copies of the kit cells and vias to the top's own and draw their shapes twice. A replaced
# cell that is not an empty shell must hold exactly the shapes of its replacement.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
listing_options = pya.LoadLayoutOptions()
listing_options.create_other_layers = False

source = {cell.name: def_file for cell in layout.each_cell() if not cell.is_empty()}
faults = 0
for path in cells.split():
    listing = pya.Layout()
    listing.read(path, listing_options)
    replaced = {}
    for name in (cell.name for cell in listing.each_cell()):
        cell = layout.cell(name)
        if cell is not None and not cell.is_empty():
            replaced[name] = cell_content(cell)

    layout.read(path, merge_options)

    for name, before in sorted(replaced.items()):
        after = cell_content(layout.cell(name))
        for key in sorted(set(before) | set(after)):
            old, new = before.get(key, Counter()), after.get(key, Counter())
            if old != new:
                print(f"stream_gds: cell {name} differs on {key}: {sum(old.values())} in {source[name]}, "
                      f"{sum(new.values())} in {path}, {sum((old - new).values())} and "
                      f"{sum((new - old).values())} not in the other")
                faults += 1
    source.update((cell.name, path) for cell in listing.each_cell())
    print(f"stream_gds: {path}: {len(replaced)} cells replaced")
if faults:
    fail(f"{faults} differences between replaced cells, nothing written")

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

faults = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.name != top and cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"stream_gds: cell {cell.name} has no layout")
        faults += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is not placed in {top}")
        faults += 1
if faults:
    fail(f"{faults} faults, nothing written")

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
result.write(output, save_options)
print(f"stream_gds: wrote {output}, {result.cells()} cells")
