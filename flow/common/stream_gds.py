# GDS of a routed level: its DEF with the kit's cells as instances, run by klayout -zz -r
import re
import sys

import pya

# Arguments come as -rd name=value: tech, lefs, def_file, cells, top, allow_empty, output.
# KLayout ends with status 0 on sys.exit with a message, so faults print and exit with 1.


def fail(message):
    print(f"stream_gds: {message}")
    sys.exit(1)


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
for path in cells.split():
    layout.read(path)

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
