#!/usr/bin/env python3
# ==============================================================================
# route_image.py  Picture of the routed block from its DEF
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

# Signal and clock wires only. The grid's special wires would cover the
# whole block, and vias and cell pins add nothing at this scale.
config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] \
    + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))) \
    + [os.path.join(lef_dir, "fakeregfile_128x64.lef")]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_routing = True
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_pins = False
config.produce_labels = False
config.produce_regions = False

# The layers left out would each give a warning
options = db.LoadLayoutOptions()
options.lefdef_config = config
options.warn_level = 0

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Macros become boxes and standard cells are dropped
macros = layout.layer(db.LayerInfo(101, 0, "MACROS"))
for inst in top.each_inst():
    if layout.cell(inst.cell_index).name.startswith("fakeregfile"):
        top.shapes(macros).insert(inst.bbox())
top.clear_insts()

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

styles = {
    "MACROS": 0x404040,
    "M2":     0x3060c0,
    "M3":     0x30a040,
    "M4":     0xc0a020,
    "M5":     0xd06020,
    "M6":     0xc02060,
    "M7":     0x8030c0,
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, colour in styles.items():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name:
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1" if info.layer >= 0 else f"{info.name}@1"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            node.width = 0
            view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 520)
