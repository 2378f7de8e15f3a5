#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a placed or routed DEF as a PNG, cells coloured by unit.")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_64x64.lef",
    "fakeregfile_32x46.lef",
)]
missing = [path for path in [arguments.def_file] + lef_files if not os.path.exists(path)]
if missing:
    sys.exit(f"missing: {' '.join(missing)}")

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_inst_names = True
placed = db.Layout()
placed.read(arguments.def_file, options)
top = placed.top_cell()

# only flip-flops keep their register names after synthesis, so they carry the unit colours
units = [
    ("operand file", "u_search.u_operand_file", "#d62728"),
    ("scheduler", "u_search.u_gather_scheduler", "#ff7f0e"),
    ("search other", "u_search", "#ffbb78"),
    ("ingest", "u_ingest", "#1f77b4"),
    ("result", "u_result", "#2ca02c"),
    ("control", "u_control", "#9467bd"),
    ("other", "", "#b0b0b0"),
]
macro_colour = "#505050"

picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("block")
layers = {label: picture.layer(index + 1, 0) for index, (label, _, _) in enumerate(units)}
macro_layer = picture.layer(100, 0)
outline_layer = picture.layer(101, 0)
canvas.shapes(outline_layer).insert(top.bbox())

for instance in top.each_inst():
    master = instance.cell
    box = instance.bbox()
    if master.name.startswith("fake"):
        canvas.shapes(macro_layer).insert(box)
        continue
    if master.name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if "_ASAP7_" not in master.name:
        continue
    name = str(instance.property(1) or "")
    for label, prefix, _ in units:
        if name.startswith(prefix):
            canvas.shapes(layers[label]).insert(box)
            break

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "block"

for label, _, colour in units:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(label) + 1}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for source, colour, dither in (("100/0", macro_colour, 0), ("101/0", "#000000", 1)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
box = canvas.bbox()
height = max(1, int(arguments.width * box.height() / box.width()))
view.save_image(arguments.png_file, arguments.width, height)
print(f"wrote {arguments.png_file} ({arguments.width} x {height})")
