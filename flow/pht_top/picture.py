# ===========================================================================
# picture.py : small PNG of a pht_top DEF
# ===========================================================================

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

# Macros are drawn from their LEF obstructions, cells by their outlines
# below the top cell.
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(arguments.def_file, options, True)
view.clear_layers()

# Layer styles: name, frame, fill, dither pattern
styles = [
    ("OUTLINE", 0x1f4e9a, 0x6f9be0, 0),
    ("M4.OBS", 0x606060, 0xc8c8c8, 0),
]

layout = view.cellview(0).layout()
for name, frame, fill, dither in styles:
    for info in layout.layer_infos():
        if info.name == name:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{info.name} {info.layer}/{info.datatype}@1"
            properties.frame_color = frame
            properties.fill_color = fill
            properties.dither_pattern = dither
            properties.width = 1
            properties.lower_hier_level = 1
            view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = layout.top_cell().dbbox()
height = int(arguments.width * box.height() / box.width()) + 1
view.zoom_box(box)
view.save_image(arguments.png, arguments.width, height)
