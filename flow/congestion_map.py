"""Draws the routing usage of a routed DEF as a PNG heat map and prints its figures."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

# Routing layers: wire width and track pitch (um)
LAYERS = {
    "M2": (0.018, 0.039),
    "M3": (0.018, 0.036),
    "M4": (0.024, 0.048),
    "M5": (0.024, 0.048),
    "M6": (0.032, 0.064),
    "M7": (0.032, 0.064),
}
TILE_UM = 2.16
PIXELS_PER_TILE = 6

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
    + [f"{platform}/lef/fakeram7_64x256.lef"]
)
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
box = top.bbox()
tile = round(TILE_UM / layout.dbu)
columns = (box.width() + tile - 1) // tile
rows = (box.height() + tile - 1) // tile

# Usage of a tile on a layer is the track length its shapes take, supply
# straps included, over the track length the tile holds.
usage = {}
for name, (width, pitch) in LAYERS.items():
    grid = [[0.0] * columns for _ in range(rows)]
    full = tile * tile * width / pitch
    layer_indexes = [index for index in layout.layer_indexes() if layout.get_info(index).name == name]
    if not layer_indexes:
        sys.exit(f"congestion_map: no layer {name} in {definition}")
    for shape in top.shapes(layer_indexes[0]).each():
        shape_box = shape.bbox()
        column0 = max(0, (shape_box.left - box.left) // tile)
        column1 = min(columns - 1, (shape_box.right - 1 - box.left) // tile)
        row0 = max(0, (shape_box.bottom - box.bottom) // tile)
        row1 = min(rows - 1, (shape_box.top - 1 - box.bottom) // tile)
        for row in range(row0, row1 + 1):
            for column in range(column0, column1 + 1):
                tile_box = db.Box(box.left + column * tile, box.bottom + row * tile,
                                  box.left + (column + 1) * tile, box.bottom + (row + 1) * tile)
                overlap = shape_box & tile_box
                if not overlap.empty():
                    grid[row][column] += overlap.area() / full
    usage[name] = grid

# SRAM outlines, drawn grey
srams = []
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        srams.append(instance.bbox())

mean = [[sum(usage[name][row][column] for name in LAYERS) / len(LAYERS) for column in range(columns)]
        for row in range(rows)]


def color(value):
    value = max(0.0, min(1.0, value))
    if value < 0.5:
        red, green, blue = 255, 255, int(255 * (1 - 2 * value))
    else:
        red, green, blue = 255, int(255 * (2 - 2 * value)), 0
    return 0xFF000000 | (red << 16) | (green << 8) | blue


image = lay.PixelBuffer(columns * PIXELS_PER_TILE, rows * PIXELS_PER_TILE)
for row in range(rows):
    for column in range(columns):
        center = db.Point(box.left + column * tile + tile // 2, box.bottom + row * tile + tile // 2)
        value = 0xFFB0B0B0 if any(sram.contains(center) for sram in srams) else color(mean[row][column])
        for y in range(PIXELS_PER_TILE):
            for x in range(PIXELS_PER_TILE):
                image.set_pixel(column * PIXELS_PER_TILE + x, (rows - 1 - row) * PIXELS_PER_TILE + y, value)
image.write_png(picture)

print(f"congestion map: {columns} x {rows} tiles of {TILE_UM} um, white 0%, yellow 50%, red 100% "
      f"of the tracks of M2 to M7 on average, SRAMs grey")
print(f"{'layer':6} {'mean %':>7} {'tiles over 80%':>15} {'worst %':>8}")
for name in LAYERS:
    values = [value for line in usage[name] for value in line]
    over = sum(1 for value in values if value > 0.8)
    print(f"{name:6} {100 * sum(values) / len(values):7.1f} {over:15d} {100 * max(values):8.1f}")
