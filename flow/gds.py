#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tkinter

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a DEF of the block to GDS with the kit's cell layouts.")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--config", default="flow/config.tcl")
arguments = parser.parse_args()


def fail(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


# libraries of the flow
config = tkinter.Tcl()
config.eval(f"source {arguments.config}")
design = config.getvar("design")
platform = config.getvar("platform")
macros = config.splitlist(config.getvar("macros"))
cell_lefs = config.splitlist(config.getvar("cell_lefs"))
lefs = [config.getvar("tech_lef"), *cell_lefs, *config.splitlist(config.getvar("macro_lefs"))]
cell_gds = [os.path.join(platform, "gds", re.sub(r"_1x(_\w+)\.lef$", r"\1.gds", os.path.basename(lef))) for lef in cell_lefs]
for path in [arguments.def_file, *lefs, *cell_gds]:
    if not os.path.isfile(path):
        fail(f"{path} does not exist")

# The platform's .lyt names the technology LEF relative to the DEF's folder, so a DEF anywhere else loses the
# technology's vias with a warning only. Every LEF is given here by its absolute path, and no LEF beside the DEF is read.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(lef) for lef in lefs]
lefdef.read_lef_with_def = False
via_prefix = lefdef.via_cellname_prefix
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(arguments.def_file, options)
if not layout.has_cell(design):
    fail(f"{arguments.def_file} has no design {design}")
top = layout.cell(design)

# vias
via_names = set()
with open(lefs[0]) as tech_lef:
    via_names.update(re.findall(r"^VIA\s+(\S+)", tech_lef.read(), re.M))
with open(arguments.def_file) as def_file:
    text = def_file.read()
components = int(re.search(r"^COMPONENTS\s+(\d+)", text, re.M).group(1))
vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
if vias:
    via_names.update(re.findall(r"^\s*-\s+(\S+)", vias.group(1), re.M))
used = set()
for token in re.compile(r"\S+").finditer(text, max(text.find("\nSPECIALNETS"), 0)):
    if token.group() in via_names:
        used.add(token.group())
del text
lost = sorted(name for name in used
              if not layout.has_cell(via_prefix + name) or layout.cell(via_prefix + name).is_empty())
if lost:
    fail(f"{len(lost)} vias of the DEF have no geometry: {' '.join(lost[:10])}")
print(f"[INFO] {len(used)} via types of the DEF drawn")

# cell layouts
# Only vias and fill keep their geometry from LEF and DEF. Every other cell is emptied and filled from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith(via_prefix) or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
for path in cell_gds:
    print(f"[INFO] reading {path}")
    layout.read(path)

# The copy keeps only the cells that the block places.
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)
top = streamed.cell(design)

empty = sorted(cell.name for cell in streamed.each_cell() if cell.is_empty())
missing = [name for name in empty if name not in macros]
for name in empty:
    if name in macros:
        print(f"[WARNING] {name} has no layout in the kit and stays an empty cell")
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(missing)}")
orphans = [cell.name for cell in streamed.each_cell() if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0]
if orphans:
    fail(f"cells outside {design}: {' '.join(orphans)}")
placed = sum(1 for instance in top.each_inst() if not instance.cell.name.startswith(via_prefix))
if placed != components:
    fail(f"{design} places {placed} cells, against {components} components in the DEF")

# no timestamps, so that the same database streams to the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
streamed.write(arguments.gds_file, options)
print(f"[INFO] {arguments.gds_file}: top cell {design}, {streamed.cells()} cells, {components} instances, "
      f"{len(empty)} empty cells ({' '.join(empty) or 'none'})")
