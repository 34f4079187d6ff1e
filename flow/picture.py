# Layout picture

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs.split(",")
config.produce_cell_outlines = True
config.produce_placement_blockages = True

# Load the placed design
view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")

# Show outlines, blockages and the top straps, and the signal layers once routed
shown = ("OUTLINE", "PLACEMENT_BLK", "TopMetal1")
if "routed" in globals():
    shown = ("OUTLINE", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(name in properties.source for name in shown)
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png_path, 1400, 1000)
print(f"picture: wrote {png_path}")
