#!/usr/bin/env python3
# ==============================================================================
# congestion_image.py  Picture of global routing usage by tile
# ==============================================================================

import csv
import sys

import klayout.db as db
import klayout.lay as lay

csv_file, png_file = sys.argv[1], sys.argv[2]

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

# Usage in percent of the tile's tracks, upper bound of each band
bands = [
    (50.0,  0xdce6f2),
    (70.0,  0x9cc3e6),
    (85.0,  0xf2d15c),
    (95.0,  0xf08c30),
    (1e9,   0xd02020),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = [layout.layer(db.LayerInfo(number, 0)) for number in range(len(bands))]

with open(csv_file) as source:
    tiles = 0
    for row in csv.DictReader(source):
        x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
        usage = float(row["value (%)"])
        band = next(index for index, (limit, _) in enumerate(bands) if usage < limit)
        top.shapes(layers[band]).insert(db.DBox(x0, y0, x1, y1))
        tiles += 1
if tiles == 0:
    sys.exit(f"congestion image: no tiles in {csv_file}")

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (_, colour) in enumerate(bands):
    node = lay.LayerPropertiesNode()
    node.source = f"{index}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 520)
