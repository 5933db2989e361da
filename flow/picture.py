# Picture of a streamed level for the documents
#
# klayout -zz -r flow/picture.py -rd gds=FILE.gds -rd out=FILE.png -rd width=PIXELS

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = pya.LayoutView()
view.load_layout(gds)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# Upper metal only, each layer in a colour of its own: the rails, the cells' outlines and devices
# would cover the wiring at this scale.
colours = {30: 0x2ca02c, 40: 0x1f77b4, 50: 0xd62728, 60: 0xffbf00}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    shown = properties.source_layer in colours and properties.source_datatype == 0
    properties.visible = shown
    if shown:
        properties.fill_color = colours[properties.source_layer]
        properties.frame_color = colours[properties.source_layer]
        properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
pixels = int(width)
view.save_image(out, pixels, int(pixels * box.height() / box.width()))
