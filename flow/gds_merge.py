import re
import sys

import pya

# variables from klayout -rd
lef_files = lef_files.split()
gds_files = gds_files.split()

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# LEF paths in the technology count from the DEF's folder, so they are given in full
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

macros = set()
for lef in lef_files:
    with open(lef) as text:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.M))

library = pya.Layout()
for gds in gds_files:
    library.read(gds)

merged = 0
empty = []
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    source = library.cell(cell.name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
        merged += 1
    elif re.fullmatch(allow_empty, cell.name):
        cell.clear()
        empty.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    print("gds: no layout for %s" % " ".join(sorted(missing)))
    sys.exit(1)

layout.write(gds_file)
print("gds: %d cells from the platform's GDS, %s left empty, written to %s"
      % (merged, " ".join(sorted(empty)) or "none", gds_file))
