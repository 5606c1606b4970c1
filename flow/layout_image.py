import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    os.path.join(sram, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
    os.path.join(sram, "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.path.abspath(layout), options, True)
view.max_hier()
view.add_missing_layers()

# cell outlines, halos and the supply layers
shown = {"Metal4", "Metal5", "TopMetal1", "TopMetal2", "OUTLINE", "PLACEMENT_BLK"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name
    properties.visible = name in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png, 1600, 1600)
