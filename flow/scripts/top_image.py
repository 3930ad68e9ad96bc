import pya

# LAYOUT
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.map_file = layer_map
config.macro_resolution_mode = 1
config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_props)
view.add_missing_layers()
view.max_hier()
view.min_hier_levels = 1
view.zoom_fit()

# LAYERS
# Only the outlines of placed cells and macros (the kit's boundary layer) are drawn, since rails and
# straps would cover the placement at this scale. The die's own outline is left out.
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    outline = node.source_layer == 189
    node.visible = outline
    if outline:
        node.fill_color = 0x3060c0
        node.frame_color = 0x203070
        node.dither_pattern = 5
    layers.next()

# PICTURE
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.save_image(png, 900, 900)
