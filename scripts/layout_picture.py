# ============================================================================
# layout_picture.py
# Layout picture of a DEF or GDS for the README
# ============================================================================
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd layout=FILE -rd png=OUT [-rd width=400]

import os

import pya

platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
layout_file = layout
picture = png
pixels = int(globals().get("width", "400"))

# LEF and DEF reading
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + \
    [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")] + \
    [platform + "/lef/fakeram7_64x21.lef"]
config.produce_cell_outlines = True
options.lefdef_config = config

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("default-text-size", "0")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.load_layout(layout_file, options, True)
view.load_layer_props(platform + "/KLayout/asap7.lyp")
view.max_hier()
view.zoom_fit()

# Routing layers M2 to M7 and the macro outlines only
colours = {"20/0": 0x3060ff, "30/0": 0x30c060, "40/0": 0xe04040,
           "50/0": 0xe0c030, "60/0": 0x40c0e0, "70/0": 0xc050c0, "235/0": 0xffffff}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = properties.source.split("@")[0]
    properties.visible = source in colours
    if source in colours:
        properties.fill_color = colours[source]
        properties.frame_color = colours[source]
        properties.dither_pattern = 1 if source == "235/0" else 0
    view.set_layer_properties(layer, properties)
    layer.next()

# Picture at the die's aspect ratio
box = view.active_cellview().cell.dbbox()
height = int(pixels * box.height() / box.width())
view.save_image(picture, pixels, height)
