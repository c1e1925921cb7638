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
# SRAMs are drawn by their M4 obstruction, cells by their M1 pins, the grid
# by its M5 straps, and the ports by their pins. A routed database shows its
# wires on M2 to M5 instead of the cells.
placed_layers = (
    ("M4.OBS", 0x2c4a78, 0x2c4a78, 0),
    ("M1.PIN", 0xe08a2c, 0xe08a2c, 0),
    ("M5", 0xc9c94d, 0xc9c94d, 0),
)
routed_layers = (
    ("M4.OBS", 0x2c4a78, 0x2c4a78, 0),
    ("M2", 0x3c6e9e, 0x3c6e9e, 0),
    ("M3", 0x3c9e5a, 0x3c9e5a, 0),
    ("M4", 0xb0506a, 0xb0506a, 0),
    ("M5", 0xc9c94d, 0xc9c94d, 0),
)
for source, fill, frame, pattern in (routed_layers if globals().get("routed") == "1" else placed_layers):
    layer = pya.LayerPropertiesNode()
    layer.source = names[source]
    layer.fill_color = fill
    layer.frame_color = frame
    layer.dither_pattern = pattern
    view.insert_layer(view.end_layers(), layer)
for pin_layer in ("M4", "M5"):
    layer = pya.LayerPropertiesNode()
    layer.source = names[pin_layer + ".PIN"]
    layer.fill_color = 0x38e0e0
    layer.frame_color = 0x38e0e0
    layer.width = 2
    view.insert_layer(view.end_layers(), layer)

view.zoom_fit()
view.save_image(png_file, int(width), int(height))
