"""Draws the shared edge of two abutted copies of the block from its GDS."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds = os.environ["BOUNDARY_GDS"]
png = os.environ["BOUNDARY_PNG"]
x_window = float(os.environ.get("BOUNDARY_X_WINDOW", "3.0"))
y_low = float(os.environ.get("BOUNDARY_Y_LOW", "38.0"))
y_high = float(os.environ.get("BOUNDARY_Y_HIGH", "44.0"))

layout = db.Layout()
layout.read(gds)
block = layout.cell("osnr_monitor")
if block is None:
    sys.exit(f"no cell osnr_monitor in {gds}")
width = block.bbox().width() * layout.dbu

# west copy at the origin, east copy one die width on
pair = layout.create_cell("osnr_monitor_pair")
for copy in range(2):
    pair.insert(db.DCellInstArray(block.cell_index(), db.DTrans(copy * width, 0.0)))

# a marker line on the shared edge, on a layer the kit does not use
edge = layout.layer(db.LayerInfo(1000, 0, "shared edge"))
pair.shapes(edge).insert(db.DBox(width - 0.002, y_low - 1.0, width + 0.002, y_high + 1.0))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-color", "#000000")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview().cell = pair
view.max_hier()
view.clear_layers()

# metal and via layers of the packet pins and their wires, pins in black
colours = {
    (19, 0): ("M1", "#b0b0b0"), (21, 0): ("V1", "#606060"),
    (20, 0): ("M2", "#9b59b6"), (25, 0): ("V2", "#4a235a"),
    (30, 0): ("M3", "#3b7dd8"), (35, 0): ("V3", "#1f3f6e"),
    (40, 0): ("M4", "#d9534f"), (45, 0): ("V4", "#6e1f1c"),
    (50, 0): ("M5", "#5cb85c"), (55, 0): ("V5", "#2d5c2d"),
    (60, 0): ("M6", "#f0ad4e"),
    (40, 251): ("M4 pin", "#000000"),
    (1000, 0): ("shared edge", "#000000"),
}
for (number, datatype), (name, colour) in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@{index + 1}"
    node.name = name
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 5 if datatype == 0 else 0
    view.insert_layer(view.end_layers(), node)

view.zoom_box(db.DBox(width - x_window, y_low, width + x_window, y_high))
view.save_image(png, 800, 800)
print(f"drew x {width - x_window:.2f} to {width + x_window:.2f} um, y {y_low} to {y_high} um of two copies to {png}")
