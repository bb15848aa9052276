"""Layout picture of a DEF, for the run records."""

import argparse
import glob

import klayout.db as db
import klayout.lay as lay

PLATFORM = "/opt/orfs/flow/platforms/asap7"

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"] + sorted(
    glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefdef.macro_resolution_mode = 1
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
options.lefdef_config = lefdef

# Cells by their M1 shapes, with the wiring from M2 up
colors = {
    "M1": "#6f8fb3", "M2": "#d9a441", "M3": "#4e9a4e", "M4": "#b84a4a", "M5": "#7a4fa3",
    "M6": "#2a9d9d",
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.def_file, options, True)
view.clear_layers()
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    base = info.name.split(".")[0]
    if base not in colors:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = int(colors[base][1:], 16)
    props.frame_color = int(colors[base][1:], 16)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()

box = layout.top_cell().dbbox()
height = int(args.width * box.height() / box.width())
view.resize(args.width, height)
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(args.png_file, args.width, height)
