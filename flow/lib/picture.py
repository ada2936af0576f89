import os

import pya

# LAYOUT
# The design comes as DEF (klayout -rd design=...) over the kit's LEFs, with
# cell outlines drawn.
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeram7_64x256.lef")]
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.cell_outline_layer = "OUTLINE"
config.produce_labels = False
config.produce_pin_names = False

view = pya.LayoutView()
view.load_layout(design, options, 0)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")

# LAYERS
# Cell outlines show the placement, M4 pins the macros' pin edges, and the M5
# and M6 straps the supply grid.
styles = {"OUTLINE": (0x2060b0, 1), "M4.PIN": (0xd02020, 0), "PLACEMENT_BLK": (0x30a030, 2),
          "M5": (0xb0b0b0, 0), "M6": (0xc8c8c8, 0)}
view.set_config("cell-box-visible", "false")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0].split("@")[0]
    properties.visible = name in styles
    if name in styles:
        colour, pattern = styles[name]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(picture, 1600, 1600)
