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
    shown = ("OUTLINE", "Metal2", "Metal3", "Metal4", "Metal5")
# Fill the routed layers solid, which keeps the picture small
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split("@")[0].strip().split(" ")[0]
    properties.visible = name in shown
    if "routed" in globals() and name != "OUTLINE":
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
width = 1000 if "routed" in globals() else 1400
view.save_image(png_path, width, width * 5 // 7)
print(f"picture: wrote {png_path}")
