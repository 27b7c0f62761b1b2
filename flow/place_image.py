#!/usr/bin/env python3
# ==============================================================================
# place_image.py  Picture of the placed block from its DEF
# ==============================================================================

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] \
    + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))) \
    + [os.path.join(lef_dir, "fakeregfile_128x64.lef")]
config.macro_resolution_mode = 1
config.produce_regions = True
config.region_layer = "REGIONS"
config.produce_routing = False
config.produce_special_routing = False
config.produce_obstructions = True
config.produce_lef_pins = True
config.produce_labels = False

options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Placed cells become boxes on two layers, from the extent of their LEF pins
# and obstructions, which the LEF geometry mode draws in place of the missing
# GDS; vias are instances too and are dropped
cells = layout.layer(db.LayerInfo(100, 0, "CELLS"))
macros = layout.layer(db.LayerInfo(101, 0, "MACROS"))
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    if not name.startswith("VIA_"):
        top.shapes(macros if name.startswith("fakeregfile") else cells).insert(inst.bbox())
top.clear_insts()

keep = {"CELLS", "MACROS", "REGIONS"}
for index in layout.layer_indexes():
    if layout.get_info(index).name not in keep:
        layout.clear_layer(index)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

styles = {
    "CELLS":   (0x6f95cf, 0),
    "MACROS":  (0x404040, 0),
    "REGIONS": (0xe02020, 1),
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, (colour, pattern) in styles.items():
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            node = lay.LayerPropertiesNode()
            node.source = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}@1"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = pattern
            node.width = 2 if name == "REGIONS" else 0
            view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 520)
