"""Draws a placed or routed DEF as a PNG: cells, SRAMs, keep-outs, M9 straps and pins."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
    + [f"{platform}/lef/fakeram7_64x256.lef"]
)
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
index = view.load_layout(definition, options, False)
layout = view.cellview(index).layout()
view.clear_layers()


def show(name, color, dither, levels=""):
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.name == name:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@1{levels}"
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = dither
            view.insert_layer(view.end_layers(), properties)


# Layers, bottom first
show("OUTLINE", 0x9db4d8, 0, " #1..")
show("M4", 0x6a3d9a, 0)
show("M4.PIN", 0x6a3d9a, 0)
show("PLACEMENT_BLK", 0xc04040, 5)
show("M9", 0xd09000, 9)
show("M5.PIN", 0x00a000, 0)
show("M6.PIN", 0x00a000, 0)

# Drawing: no grid, labels or instance frames
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 400, 780)
