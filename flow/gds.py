import os
import sys

import pya

# lef paths are given whole, because the reader counts relative ones from the DEF's folder
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(layer_map)
config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.path.abspath(design_def), options)
top = layout.top_cell()
masters = {layout.cell(index).name for index in top.each_child_cell()}

# the kit's layouts fill the cells and srams that the DEF only names
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    layout.read(os.path.abspath(path), merge)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

empty = sorted(name for name in masters if layout.cell(name).is_empty())
if empty:
    print(f"error: no layout for {len(empty)} cells: {' '.join(empty[:10])}")
    sys.exit(1)

layout.write(os.path.abspath(out_gds))
print(f"wrote {out_gds}: top {top.name}, {len(masters)} masters, {layout.cells()} cells")
