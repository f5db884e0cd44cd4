"""Streams the final DEF to GDS with the kit's layer map, the cells kept as instances of the kit's own layouts."""

import os
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
top_name = os.environ.get("DESIGN", "fbc")

# The kit ships the SRAM as an abstract only, so it stays an empty cell that
# sign-off takes as a black box with its LEF pins.
ABSTRACT_ONLY = {"fakeram7_64x256"}

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options

# The technology's LEF paths count from the DEF's folder, so they are given in
# full here; without them the vias go missing with only a warning.
options.lefdef_config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
    + [f"{platform}/lef/fakeram7_64x256.lef"]
)

layout = pya.Layout()
layout.read(definition, options)  # noqa: F821 - given by klayout -rd
top = layout.cell(top_name)

# Cell views from the DEF are abstracts: empty them, keep the vias, and read
# the kit's layouts in their place.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavor in ("L", "R", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavor}_220121a.gds")

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and cell.name not in ABSTRACT_ONLY:
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

final.write(output)  # noqa: F821 - given by klayout -rd
print(f"stream: {output} with {sum(1 for _ in final.each_cell())} cells")  # noqa: F821
