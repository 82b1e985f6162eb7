# Stream-out

import os
import sys

import klayout.db as db

level = os.environ["LEVEL"]
build = os.environ["BUILD_DIR"]


def report(message):
    print(f"{level}: {message}", flush=True)


def fail(message):
    print(f"{level}: ERROR {message}", flush=True)
    sys.exit(1)


# Read the DEF with absolute LEF paths, so that no via depends on the folder
# it is read from. Every macro becomes a ghost cell for its layout to fill,
# and the via cells take the level's name, so the slice's own vias stay apart
# from the top's in the merged layout.
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["SRAM_LEF"]]
if level == "tpg_top":
    lefs.append(os.path.abspath(os.environ["SLICE_LEF"]))
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
config.map_file = os.environ["MAP_FILE"]
config.macro_resolution_mode = 2
config.via_cellname_prefix = f"{level}_VIA_"
config.produce_cell_outlines = True
config.produce_pin_names = False
config.produce_inst_names = False
config.produce_net_names = False
layout = db.Layout()
report(f"reading {build}/final.def")
layout.read(f"{build}/final.def", options)
top = layout.cell(level)
if top is None:
    fail(f"the DEF has no cell {level}")

# Stop on a DEF whose vias were lost, which the reader reports only as a warning
vias = [cell.name for cell in layout.each_cell() if cell.name.startswith(config.via_cellname_prefix)]
report(f"{len(vias)} via cells from the DEF")
if not vias:
    fail("the DEF gave no via cells")

# Fill the macros from the kit's cell and SRAM layouts and, at the top, the slice's
sources = [os.environ["CELL_GDS"], os.environ["SRAM_GDS"]]
if level == "tpg_top":
    sources.append(os.environ["SLICE_GDS"])
stream = db.LoadLayoutOptions()
stream.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in sources:
    if not os.path.isfile(path):
        fail(f"missing layout {path}")
    report(f"merging {path}")
    layout.read(path, stream)

# Check that every cell under the top has a layout
# The SRAM's edge and corner cells of the bit array are empty in the kit's own layout.
allowed_empty = ("RM_IHPSG13_1P_BITKIT_16x2_",)
used = set(top.called_cells())
empty = sorted(
    layout.cell(index).name
    for index in used
    if (layout.cell(index).is_ghost_cell() or layout.cell(index).is_empty())
    and not layout.cell(index).name.startswith(allowed_empty)
)
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(empty[:20])}")

# Count the port labels, which the map puts on the text datatype that the kit's decks read
labels = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 25:
        labels += sum(1 for shape in top.shapes(index).each() if shape.is_text())
report(f"{labels} pin labels in {level}")
if labels == 0:
    fail("no pin labels in the top cell")

# Write the top cell and everything under it
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
save.write_context_info = False

# Leave the time stamps out, so that the same database streams to the same bytes
save.gds2_write_timestamps = False
output = f"{build}/final.gds"
layout.write(f"{output}.tmp", save)
os.replace(f"{output}.tmp", output)
report(f"wrote {output}, {len(used) + 1} cells")
