#!/usr/bin/env python3
# =============================================================================
# layout_picture.py    PNG of a placed or routed DEF
# =============================================================================
# Usage: layout_picture.py DEF PNG [SIZE]
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
size = int(sys.argv[3]) if len(sys.argv) > 3 else 900

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
]
for sram in ("RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
             "RM_IHPSG13_1P_256x64_c2_bm_bist"):
    lefs.append(os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef"))

# Read the DEF over the abstracts
config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
options = db.LoadLayoutOptions()
options.lefdef_config = config

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(definition, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"), True)
view.max_hier()

# Cell outlines, the macros and the top grid only
shown = ("OUTLINE", "Metal1", "Metal4", "TopMetal2")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(name in properties.source or name in properties.name for name in shown)
    if "OUTLINE" in properties.source:
        properties.dither_pattern = 1
        properties.fill_color = 0x9aa5b1
        properties.frame_color = 0x9aa5b1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(picture, size, size)
