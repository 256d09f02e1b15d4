import os

import pya

# def_file and png_file come from klayout -rd.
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
view.zoom_fit()
view.save_image(png_file, 1500, 1000)
