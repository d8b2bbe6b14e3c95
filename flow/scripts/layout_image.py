# -----------------------------------------------------------------------------
# layout_image.py  Layout picture of the final GDS
# -----------------------------------------------------------------------------
import pya

# Routing layers M2 to M7 only, so that the cells and the supply straps above
# do not hide the wiring
ROUTING_LAYERS = {20, 30, 40, 50, 60, 70}

view = pya.LayoutView()
view.load_layout(gds_file)
view.load_layer_props(layer_props)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in ROUTING_LAYERS and properties.source_datatype == 0
    properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out_file, 1200, 1000)
print(f"wrote {out_file}")
