# ==============================================================================
# layout_image.py  Picture of a routed level from its GDS
# ==============================================================================

import pya

# Run by klayout -zz with gds, layers, image and pixels given by -rd
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()

# Cells are shown as outlines up to the routing layers, so that the wiring
# and the tables read at a small size
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "10000")
# Upper metals only, each in a colour of its own: the lower layers are so
# dense at this size that they hide everything else
colours = {"M3 drawing": 0x3060ff, "M4 drawing": 0x20c060, "M5 drawing": 0xff4040,
           "M6 drawing": 0xffd020}
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    colour = next((value for name, value in colours.items() if properties.name.endswith(name)), None)
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1
    view.set_layer_properties(entry, properties)
    entry.next()

view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
width = int(pixels)
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
