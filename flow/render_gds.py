import sys

import klayout.lay as lay

# Signal layers M2 to M7 of the kit's GDS map, each in its own colour; cell and supply layers below
# M2 and the M8 and M9 mesh stay hidden, so the picture shows the routing.
source, target = sys.argv[1:3]
colors = {20: 0x3060c0, 30: 0x30a050, 40: 0xc04040, 50: 0xc0a020, 60: 0x8040c0, 70: 0x20a0a0}

view = lay.LayoutView()
view.load_layout(source, True)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in colors and node.source_datatype == 0
    if node.visible:
        node.fill_color = colors[node.source_layer]
        node.frame_color = colors[node.source_layer]
        node.dither_pattern = 1
    view.set_layer_properties(layer, node)
    layer.next()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(target, 1200, 820)
print("render: wrote %s" % target)
