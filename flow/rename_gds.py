import sys

import pya

# klayout -zz -rd source=GDS -rd top=CELL -rd cell=NAME -rd out=GDS -r rename_gds.py
# A copy of the layout whose top cell carries the hand-off name of its level; nothing else changes.

layout = pya.Layout()
layout.read(source)
tops = [layout.cell(index) for index in layout.each_top_cell()]
if [cell.name for cell in tops] != [top]:
    sys.exit(f"rename_gds: expected the one top cell {top}, found {' '.join(cell.name for cell in tops)}")
if cell != top and layout.cell(cell) is not None:
    sys.exit(f"rename_gds: a cell named {cell} already stands in the layout")
tops[0].name = cell
layout.write(out)
print(f"rename_gds: {out}, top cell {top} as {cell}")
