import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]

# LAYOUT OF BOXES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("gnss_baseband")
styles = {
    "die": (1, "#404040", 1),
    "cell": (2, "#9fb3c8", 0),
    "tap": (2, "#9fb3c8", 0),
    "blockage": (3, "#c03030", 5),
    "macro": (4, "#1f4e8c", 0),
    "pin": (5, "#000000", 0),
    "supply": (6, "#e09000", 1),
}
regions = {kind: db.Region() for kind in styles}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        regions[kind].insert(db.Box(*map(int, corners)))
for kind, region in regions.items():
    number = styles[kind][0]
    top.shapes(layout.layer(number, 0)).insert(region.merged() if kind != "die" else region)

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind in ("die", "cell", "blockage", "macro", "supply", "pin"):
    number, colour, pattern = styles[kind]
    node = lay.LayerProperties()
    node.source = "%d/0@1" % number
    node.frame_color = int(colour[1:], 16)
    node.fill_color = int(colour[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 820)
