"""Draws the placed design from the boxes that layout_boxes.tcl writes: macros, flops, clock gates, logic, the M7 band."""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "band": ("#ffe08a", 0),
    "logic": ("#8fb3d9", 1),
    "flop": ("#2e5c8a", 2),
    "gate": ("#d62728", 3),
    "macro": ("#555555", 4),
    "die": ("#000000", 5),
}

boxes_file, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("trc")
layers = {kind: layout.layer(index, 0) for kind, (_, index) in COLOURS.items()}
die = None

with open(boxes_file) as lines:
    for line in lines:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(number) for number in numbers)
        if kind == "die":
            die = (x0, y0, x1, y1)
            corners = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
            top.shapes(layers["die"]).insert(db.DPath(corners, 0.6))
        elif kind in layers:
            top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

if die is None:
    sys.exit("no die line in " + boxes_file)

view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "trc"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for kind, (colour, number) in COLOURS.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
height = int(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(picture, width, height)
