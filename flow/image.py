# Layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

build = os.environ["BUILD_DIR"]
stage = os.environ["STAGE"]
platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["SRAM_LEF"]]
if os.environ["LEVEL"] == "tpg_top":
    lefs.append(os.path.abspath(os.environ["SLICE_LEF"]))

# Read the DEF with the kit's layer map
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pin_names = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
print(f"{os.environ['LEVEL']}: drawing {build}/{stage}.def", flush=True)

# Draw every layer of the whole hierarchy
view = lay.LayoutView()
view.load_layout(f"{build}/{stage}.def", options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(f"{build}/{stage}.png", 1600, 900)
print(f"{os.environ['LEVEL']}: wrote {build}/{stage}.png", flush=True)
