import os
import sys

import pya

# klayout -zz -rd tech=LYT -rd layer_map=MAP -rd lefs="A B" -rd design=DEF -rd cell_gds="A B" -rd top=TOP -rd out=GDS
# -r stream.py, run from the DEF's own folder, so that the reader finds the vias that the DEF names

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in {design}")
masters = {layout.cell(index).name for index in top_cell.each_child_cell()}

# every master but the reader's vias needs a layout of its own in the cell files
drawn = set()
for path in cell_gds.split():
    scratch = pya.Layout()
    scratch.read(path)
    drawn |= {cell.name for cell in scratch.each_cell()}
missing = sorted(name for name in masters - drawn if not name.startswith("VIA_"))
if missing:
    sys.exit(f"stream: cells without a layout: {' '.join(missing[:10])} ({len(missing)} in all)")

# the cells' layouts replace their abstracts; cells that the design does not use go
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds.split():
    layout.read(path, merge)
for index in [index for index in layout.each_top_cell() if index != top_cell.cell_index()]:
    layout.prune_cell(index, -1)

layout.write(out)
print(f"stream: {out}, {len(masters)} masters under {top} from {os.path.basename(design)}")
