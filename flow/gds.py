# GDS of the routed block: the DEF's wires and pins, with the cells' and SRAMs' own layouts merged in
import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_FILE"]
top = os.environ["DESIGN"]
lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["SRAM_LEF"]]
cell_layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
                os.path.join(platform, "gds", os.environ["SRAM"] + ".gds")]

# The kit's technology gives the layer map and the DEF reader's settings. The paths are made absolute, since the
# technology would look for them beside the DEF.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.map_file = os.path.abspath(os.path.join(platform, "sg13g2.map"))
lefdef.read_lef_with_def = False
# Every cell and SRAM stands as an empty cell of its name, to be filled from its own layout below
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
block = layout.top_cell().cell_index()

for path in cell_layouts:
    layout.read(path)

# The libraries' unused cells arrive as further top cells
for cell in list(layout.top_cells()):
    if cell.cell_index() != block:
        layout.prune_cell(cell.cell_index(), -1)

# Every cell and SRAM that the block places must have its layout now
empty = []
for index in layout.cell(block).each_child_cell():
    if layout.cell(index).is_empty():
        empty.append(layout.cell(index).name)
if empty:
    print("gds: cells without a layout: " + " ".join(sorted(empty)[:20]), file=sys.stderr)
    sys.exit(1)

layout.cell(block).name = top
layout.write(gds_file)
print(f"gds: wrote {gds_file}, top {top}, {layout.cells()} cells")
