"""Layout picture of a DEF, run by klayout -zz -r flow/image.py -rd def=DEF -rd image=PNG."""

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef", "fakeregfile_64x64.lef", "fakeram7_256x32.lef")]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()

# Cell outlines, pins and the M7 straps; the rails and lower straps would hide the cells
colors = {"OUTLINE": 0x5080c0, "M4.PIN": 0xffffff, "M5.PIN": 0xffffff, "M7": 0xc04040}
layout = view.active_cellview().layout()
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    name = info.name if info is not None else ""
    node.visible = name in colors
    if name in colors:
        node.frame_color = colors[name]
        node.fill_color = colors[name]
        node.dither_pattern = 1 if name == "OUTLINE" else 0
    view.set_layer_properties(properties, node)
    properties.next()
view.zoom_fit()

box = view.active_cellview().layout().top_cell().dbbox()
width = 1600
view.save_image(globals()["image"], width, int(width * box.height() / box.width()))
