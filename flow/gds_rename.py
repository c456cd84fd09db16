import sys

import klayout.db as db

source, target, design, cell = sys.argv[1:5]

layout = db.Layout()
layout.read(source)
tops = [top.name for top in layout.top_cells()]
if tops != [design]:
    sys.exit(f"gds: {source} has the top cells {', '.join(tops)}, expected {design} alone")
if layout.has_cell(cell):
    sys.exit(f"gds: {source} already holds a cell {cell}")
layout.top_cell().name = cell

# time stamps are left out, so that the copy repeats byte for byte
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"gds: top cell {design} written as {cell} to {target}")
