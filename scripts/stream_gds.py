# GDS stream-out

import glob
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
memories = ["256x16", "256x32", "256x48", "256x64"]

lef_files = [f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
lef_files += [f"{kit}/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_{size}_c2_bm_bist.lef" for size in memories]
cell_gds = [f"{kit}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
cell_gds += [f"{kit}/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_{size}_c2_bm_bist.gds" for size in memories]

# Load the cell layouts
# The reader takes each cell's drawing from these by the LEF's FOREIGN name, never its LEF outline.
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    print(f"stream: {os.path.basename(path)}, {library.cells()} cells")

# Read the routed DEF with the kit's layer map
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = f"{kit}/libs.tech/klayout/tech/sg13g2.map"
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = libraries
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream: top cell {top.name}, {layout.cells()} cells, {layout.layers()} layers")

# Check that every placed cell has a drawing
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                if layout.cell(inst.cell_index).is_empty()})
if empty:
    sys.exit(f"stream: cells without a drawing: {' '.join(empty[:20])}")

layout.write(gds_file)
print(f"stream: wrote {gds_file}")
