# Picture of a routed level from its DEF, run by klayout -zz -r
import struct
import sys
import time
import zlib

import pya

# Arguments come as -rd name=value: lefs, def_file, macros, hidden, width, output, and
# optionally blocks and beside. KLayout ends with status 0 on sys.exit with a message, so
# faults print and exit with 1.
blocks = globals().get("blocks", "")
beside = globals().get("beside", "")


def fail(message):
    print(f"picture_layout: {message}")
    sys.exit(1)


# Supply wires and the vias' metal get datatypes of their own, so the picture can leave
# them out. Macros are drawn from their LEF, since the kit has no layout for them.
def read_def(path):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.routing_datatype = 0
    config.special_routing_suffix = ".SUPPLY"
    config.special_routing_datatype = 1
    config.via_geometry_suffix = ".VIA"
    config.via_geometry_datatype = 2
    for kind in ("pins", "lef_pins", "labels", "lef_labels", "obstructions", "blockages",
                 "placement_blockages", "regions", "fills"):
        setattr(config, f"produce_{kind}", False)
    layout = pya.Layout()
    layout.read(path, options)
    return layout


start = time.time()
layout = read_def(def_file)
top = layout.top_cell()

# hardened blocks: each abstract gives way to the block's own routed DEF
block_names = []
for pair in blocks.split():
    name, path = pair.split("=", 1)
    cell = layout.cell(name)
    if cell is None:
        fail(f"{def_file} places no {name}")
    block = read_def(path)
    if block.dbu != layout.dbu:
        fail(f"{path} has database unit {block.dbu}, {def_file} has {layout.dbu}")
    cell.clear()
    cell.copy_tree(block.top_cell())
    block_names.append(name)


# The reader numbers its layers itself, so they are found by name.
def layer(name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return layout.layer(pya.LayerInfo(name))


def move_outline(cell, target):
    cell.shapes(target).insert(cell.shapes(outline))
    cell.shapes(outline).clear()


# outlines sorted into die, blocks, macros and standard cells; fill and taps left out
outline = layer("OUTLINE")
die_layer, block_layer, macro_layer = layer("DIE"), layer("BLOCK"), layer("MACRO")
macro_names = set(macros.split())
hidden_names = set(hidden.split())
drawn = 0
row_height = None
for cell in layout.each_cell():
    master = cell.name.split("$")[0]
    if cell.cell_index() == top.cell_index():
        move_outline(cell, die_layer)
    elif master in block_names:
        move_outline(cell, block_layer)
    elif master in macro_names:
        move_outline(cell, macro_layer)
    elif master in hidden_names:
        cell.clear()
    elif not cell.shapes(outline).is_empty():
        cell_height = cell.dbbox().height()
        row_height = cell_height if row_height is None else min(row_height, cell_height)
        drawn += 1
if not drawn:
    fail(f"{def_file} has no standard cells to draw")
for name in macro_names:
    if layout.cell(name) is None:
        fail(f"{def_file} places no macro {name}")

# extent, with the picture named by 'beside' to the right at the same height
view = pya.LayoutView()
box = top.dbbox()
if beside:
    image = pya.Image(beside)
    if image.width() == 0:
        fail(f"cannot read {beside}")
    scale = box.height() / image.height()
    gap = 0.03 * box.width()
    image.trans = pya.DCplxTrans(scale, 0, False, box.right + gap, box.bottom)
    view.insert_image(image)
    box = box + pya.DBox(box.right + gap, box.bottom, box.right + gap + image.width() * scale, box.top)
box = box.enlarged(0.01 * box.width(), 0.01 * box.width())
pixels = int(width)
pixel_size = box.width() / pixels

# Colours by layer from the back to the front: fill, frame and stipple. The standard cells
# cover the routing below them, and the macros come again over both with a half stipple,
# so the routing over them still shows. The supply and via layers are left out. Cell frames
# mark the rows only where a row spans a pixel and a half or more, since on a smaller scale
# they would turn the cells grey.
cell_frame = "#58606a" if row_height >= 1.5 * pixel_size else "#c8d0d8"
STYLES = [
    ("MACRO", "#23408f", "#23408f", 0),
    ("M2", "#2e8b57", "#2e8b57", 0),
    ("M3", "#c83c58", "#c83c58", 0),
    ("M4", "#3f9fd0", "#3f9fd0", 0),
    ("M5", "#c8b43a", "#c8b43a", 0),
    ("M6", "#d0783a", "#d0783a", 0),
    ("M7", "#9a60d0", "#9a60d0", 0),
    ("OUTLINE", "#c8d0d8", cell_frame, 0),
    ("MACRO", "#3a66e0", "#a8c0ff", 2),
    ("BLOCK", None, "#f0f0f0", 1),
    ("DIE", None, "#c0c0c0", 1),
]

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", "1")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, fill, frame, stipple in STYLES:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer(name)
    properties.source_cellview = 0
    properties.name = name
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int((fill or frame)[1:], 16)
    properties.dither_pattern = 1 if fill is None else stipple
    view.insert_layer(view.end_layers(), properties)

# Drawn at three times the size and scaled down, a single wire weighs a third of a pixel.
height = round(pixels * box.height() / box.width())
view.save_image_with_options(output, pixels, height, 0, 3, 1, box, False)

# name the generator in a text chunk ahead of the end chunk
text = b"Software\0flow/common/picture_layout.py, " + pya.Application.instance().version().encode()
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
with open(output, "rb") as file:
    data = file.read()
end = data.rindex(b"IEND") - 4
with open(output, "wb") as file:
    file.write(data[:end] + chunk + data[end:])
print(f"picture_layout: wrote {output}, {pixels} x {height} px, {drawn} cell masters drawn,"
      f" {time.time() - start:.0f} s")
