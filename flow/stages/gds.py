"""GDS stream-out."""

import os

import pya

# Read the routed DEF with the LEF abstracts
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.environ["LAYER_MAP"]
config.lef_files = os.environ["LEFS"].split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top_name = layout.top_cell().name
print(f"gds: read {os.environ['DEF']}, top {top_name}")

# Replace each abstract with the kit's layout of that cell
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in os.environ["GDS_FILES"].split():
    layout.read(path, merge)
    print(f"gds: merged {path}")

# Drop the library cells that the block does not use
top = layout.cell(top_name)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()
layout.write(os.environ["GDS"])
print(f"gds: wrote {os.environ['GDS']}")
