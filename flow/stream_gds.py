#!/usr/bin/env python3
# ==============================================================================
# stream_gds.py  GDS of the routed block from its DEF
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", default="ivory_sch")
parser.add_argument("--allow-empty", default=r"fakeregfile_.*")
args = parser.parse_args()

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform_dir, "lef")
gds_dir = os.path.join(platform_dir, "gds")

# Same flavours as the flow
vt_tags = [vt.replace("VT", "") for vt in os.environ.get("ASAP7_USE_VT", "RVT LVT SLVT").split()]

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

# The layer map and reader options are the platform's. Its LEF paths are
# relative and resolve from the DEF's folder, where a miss drops every via
# with only a warning, so absolute paths replace them.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] \
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in vt_tags] \
    + [os.path.join(lef_dir, "fakeregfile_128x64.lef")]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# The LEF abstracts are emptied and filled again from the kit's GDS by name.
# Via cells come from the DEF and stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for tag in vt_tags:
    layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{tag}_220121a.gds"))

# Only the design's own tree is written
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(args.top)
stream_top.copy_tree(top)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

errors = []
allowed = re.compile(args.allow_empty)
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout in the kit and stays empty")
        else:
            errors.append(f"{cell.name} has no layout")
    if cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"{cell.name} is not placed in {args.top}")

# Cuts of the routing and of the grid, counted outside the cells
via_cells = [cell.cell_index() for cell in stream.each_cell() if cell.name.startswith("VIA_")]
layers = {stream.get_info(index).name: index for index in stream.layer_indexes()}
for level in range(1, 9):
    index = layers.get(f"V{level}")
    cuts = 0
    if index is not None:
        shapes = stream_top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells(via_cells + [stream_top.cell_index()])
        while not shapes.at_end():
            cuts += 1
            shapes.next()
    print(f"stream: V{level} {cuts:>9} cuts")
    if cuts == 0:
        errors.append(f"no V{level} cuts outside the cells")

for error in errors:
    print(f"stream: {error}")
if errors:
    sys.exit(f"stream: {len(errors)} errors, no GDS written")

# No time stamps, so that a rebuild from the same DEF gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
stream.write(args.gds_file, save_options)
print(f"stream: {args.gds_file}")
