import shutil
import sys
from pathlib import Path

import klayout.db as db

views, bad = Path(sys.argv[1]), Path(sys.argv[2])
cell = sys.argv[3] if len(sys.argv) > 3 else "fprs"
bad.mkdir(parents=True, exist_ok=True)

layout = db.Layout()
layout.read(str(views / f"{cell}.gds"))
top = layout.top_cell()
die = top.bbox()
micron = round(1 / layout.dbu)


def find_label(name):
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            if shape.text_string == name:
                return index, shape
    sys.exit(f"damage: no label {name} in the top cell")


# disp_valid 5 um south of its north-edge pin, still inside the die
index, shape = find_label("disp_valid")
shape.text = shape.text.moved(0, -5 * micron)

# ld_data[0] on its metal's drawing datatype instead of the label datatype
index, shape = find_label("ld_data[0]")
info = layout.get_info(index)
drawing = layout.layer(info.layer, 0)
top.shapes(drawing).insert(shape.text)
shape.delete()

# a stray box 4 um east of the die
top.shapes(drawing).insert(db.Box(die.right + 4 * micron, micron, die.right + 5 * micron, 2 * micron))

top.name = "fprs_top"
layout.write(str(bad / f"{cell}.gds"))
shutil.copy(views / f"{cell}.lef", bad / f"{cell}.lef")
print(f"damage: {bad}/{cell}.gds and {bad}/{cell}.lef written")
