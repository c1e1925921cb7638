import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_placement_blockages = False

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("min-inst-label-size", "1000")
view.load_layout(def_file, options, "")
view.max_hier()
view.clear_layers()
names = {info.name: "%d/%d" % (info.layer, info.datatype) for info in view.cellview(0).layout().layer_infos()}

# LAYERS
# Tiles are drawn by their M5 obstruction, cells by their M1 pins, the grid
# by its M8 straps, and the ports by their pins.
for source, fill, frame, pattern in (
    ("M5.OBS", 0x2c4a78, 0x2c4a78, 0),
    ("M1.PIN", 0xe08a2c, 0xe08a2c, 0),
    ("M8", 0xc9c94d, 0xc9c94d, 0),
):
    layer = pya.LayerPropertiesNode()
    layer.source = names[source]
    layer.fill_color = fill
    layer.frame_color = frame
    layer.dither_pattern = pattern
    view.insert_layer(view.end_layers(), layer)
# ROUTES
# A routed layout shows its M6 and M7 wires, the layers over the tiles.
if globals().get("routes"):
    for source, color in (("M6", 0x7a3fa0), ("M7", 0x3f8f5a)):
        layer = pya.LayerPropertiesNode()
        layer.source = names[source]
        layer.fill_color = color
        layer.frame_color = color
        layer.dither_pattern = 0
        view.insert_layer(view.end_layers(), layer)

for pin_layer in ("M4", "M6", "M7"):
    layer = pya.LayerPropertiesNode()
    layer.source = names[pin_layer + ".PIN"]
    layer.fill_color = 0x38e0e0
    layer.frame_color = 0x38e0e0
    layer.width = 2
    view.insert_layer(view.end_layers(), layer)

view.zoom_fit()
view.save_image(png_file, int(width), int(height))
