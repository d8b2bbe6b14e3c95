# -----------------------------------------------------------------------------
# layout_image.py  Layout picture of the final GDS
# -----------------------------------------------------------------------------
import pya

view = pya.LayoutView()
view.load_layout(gds_file)
if layer_props:
    view.load_layer_props(layer_props)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out_file, 2400, 2400)
print(f"wrote {out_file}")
