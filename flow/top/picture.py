# Layout picture of a DEF through KLayout: cells, macros, blockages, pins and the upper mesh,
# and with --congestion REPORT the global router's congested boxes in red
import os
import re
import sys
import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
# KLayout looks for relative LEF paths beside the DEF.
arguments = sys.argv[3:]
congestion = None
if "--congestion" in arguments:
    at = arguments.index("--congestion")
    congestion = arguments[at + 1]
    del arguments[at:at + 2]
lef_files = [os.path.abspath(name) for name in arguments if name != "--mesh"]
mesh = "--mesh" in arguments

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# A flat copy with one layer for each kind of object
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
kinds = ["die", "cells", "taps", "srams", "tiles", "blockages", "pins"] + (["M8", "M9"] if mesh else []) \
    + (["congestion"] if congestion else [])
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds, 1)}

canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    if name.startswith("mta_tile"):
        kind = "tiles"
    elif name.startswith("fakeram"):
        kind = "srams"
    elif name.startswith("TAPCELL"):
        kind = "taps"
    else:
        kind = "cells"
    canvas.shapes(layers[kind]).insert(instance.bbox())
for info_index in source.layer_indexes():
    name = str(source.get_info(info_index)).split(" ")[0]
    target = {"M9": "M9", "M8": "M8", "PLACEMENT_BLK": "blockages", "M4.PIN": "pins", "M5.PIN": "pins"}.get(name)
    if target in layers:
        canvas.shapes(layers[target]).insert(top.shapes(info_index))

if congestion:
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    boxes = 0
    with open(congestion) as report:
        for line in report:
            found = pattern.search(line)
            if found:
                x0, y0, x1, y1 = (round(float(value) / picture.dbu) for value in found.groups())
                canvas.shapes(layers["congestion"]).insert(db.Box(x0, y0, x1, y1).enlarged(round(0.5 / picture.dbu), round(0.5 / picture.dbu)))
                boxes += 1
    if not boxes:
        sys.exit(f"picture: no congested box in {congestion}")

# frame, fill, dither pattern (0 solid, 1 hollow, 5 hatch), line width
styles = {
    "die": (0x000000, 0xffffff, 1, 2),
    "cells": (0x606060, 0xa0a0a0, 0, 0),
    "taps": (0x909090, 0xd0d0d0, 0, 0),
    "srams": (0x8a6d3b, 0xf0d9a8, 0, 2),
    "tiles": (0x2b5fa8, 0xd6e4f5, 0, 2),
    "M9": (0x9fbfe8, 0x9fbfe8, 1, 0),
    "M8": (0x9fd8a8, 0x9fd8a8, 1, 0),
    "blockages": (0xc00000, 0xc00000, 5, 1),
    "pins": (0x0000ff, 0x0000ff, 0, 3),
    "congestion": (0xff0000, 0xff0000, 0, 1),
}
view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for kind in kinds:
    frame, fill, dither, width = styles[kind]
    node = lay.LayerPropertiesNode()
    node.source = f"{kinds.index(kind) + 1}/0"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png_file, 1000, 1200)
