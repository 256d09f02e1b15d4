import os
import sys

import pya

# def_file and regions_dir come from klayout -rd.
kit = os.path.abspath(os.environ["KIT_DIR"])

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    f"{kit}/platform/lef/sky130_fd_sc_hd.tlef",
    f"{kit}/platform/lef/sky130_fd_sc_hd_merged.lef",
    f"{kit}/macro/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
]
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(f"{kit}/platform/sky130hd.lyp")
view.set_config("text-visible", "false")
view.max_hier()

# CHANGED CELLS
# Added cells are outlined in red and moved ones in yellow, on layers of
# their own above the layout.
layout = view.active_cellview().layout()
top = view.active_cellview().cell
colors = {"cells_added": 0xFF2020, "cells_moved": 0xFFE000}
layers = {}
for number, (kind, color) in enumerate(colors.items()):
    layers[kind] = layout.layer(pya.LayerInfo(1000 + number, 0, kind))
    node = pya.LayerPropertiesNode()
    node.source = f"{1000 + number}/0@1"
    node.name = kind
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = 5
    node.width = 2
    view.insert_layer(view.end_layers(), node)

with open(os.path.join(regions_dir, "cells.txt")) as channel:
    for number, line in enumerate(channel, 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in layers:
            sys.exit(f"mute_regions: cells.txt line {number} is not 'kind x0 y0 x1 y1': {line!r}")
        box = pya.DBox(*[float(value) for value in fields[1:]])
        top.shapes(layers[fields[0]]).insert(box)

# ONE PICTURE A REGION
with open(os.path.join(regions_dir, "regions.txt")) as channel:
    regions = [line.split() for line in channel if line.strip()]
if not regions:
    sys.exit("mute_regions: regions.txt names no region")
for fields in regions:
    if len(fields) != 6:
        sys.exit(f"mute_regions: regions.txt line is not 'name count x0 y0 x1 y1': {fields}")
    name = fields[0]
    x0, y0, x1, y1 = [float(value) for value in fields[2:]]
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
    width = 1200
    height = max(300, min(1200, int(width * (y1 - y0) / max(x1 - x0, 1.0))))
    view.save_image(os.path.join(regions_dir, f"{name}.png"), width, height)
print(f"mute_regions: {len(regions)} pictures")
