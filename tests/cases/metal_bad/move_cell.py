import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--cell-lef", required=True)
parser.add_argument("--top", default="fprs")
args = parser.parse_args()

# one site of the rows, from the cell library
site = re.search(r"^SITE \S+.*?^\s*SIZE ([\d.]+) BY", open(args.cell_lef).read(), re.M | re.S)
step = float(site.group(1))

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
cells = sorted((instance for instance in top.each_inst() if instance.cell.name.startswith(("NAND2x1", "INVx1"))),
               key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
instance = cells[len(cells) // 2]
before = instance.dcplx_trans.disp
instance.transform(db.DTrans(step, 0.0))
print(f"moved {instance.cell.name} at ({before.x:.3f}, {before.y:.3f}) by {step} um east")
layout.write(args.output)
