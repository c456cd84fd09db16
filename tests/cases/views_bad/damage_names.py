import re
import shutil
import sys
from pathlib import Path

import klayout.db as db

views, bad, cell = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
design = "fprs"
(bad / "gds").mkdir(parents=True, exist_ok=True)

# the LEF macro named back to fprs
lef, renamed = re.subn(rf"^(\s*(?:MACRO|FOREIGN|END) ){cell}\b", rf"\g<1>{design}", (views / f"{cell}.lef").read_text(),
                       flags=re.M)
if renamed != 3:
    sys.exit(f"damage: {cell} named {renamed} times in the LEF, expected 3")
(bad / f"{cell}.lef").write_text(lef)

# the Liberty cell named back to fprs, in its own library
lib, renamed = re.subn(rf'^(\s*cell\s*\(\s*"?){cell}\b', rf"\g<1>{design}", (views / f"{cell}_func_slow.lib").read_text(),
                       count=1, flags=re.M)
if renamed != 1:
    sys.exit("damage: no cell in the Liberty")
(bad / f"{cell}_func_slow.lib").write_text(lib)

# a wrapper module fprs ahead of the cell's own module
netlist = (views / f"{cell}.v").read_text()
(bad / f"{cell}.v").write_text(f"module {design} ();\n  {cell} u_{cell} ();\nendmodule\n\n" + netlist)

# the parasitics' design named back to fprs
with open(views / f"{cell}.spef", "rb") as source, open(bad / f"{cell}.spef", "wb") as target:
    for line in source:
        if line.startswith(b"*DESIGN "):
            target.write(f'*DESIGN "{design}"\n'.encode())
            break
        target.write(line)
    else:
        sys.exit("damage: no *DESIGN in the parasitics")
    shutil.copyfileobj(source, target)

# the functional constraints' current_design set to fprs
sdc, renamed = re.subn(rf"^current_design {cell}$", f"current_design {design}", (views / f"{cell}_func.sdc").read_text(),
                       flags=re.M)
if renamed != 1:
    sys.exit("damage: no current_design in the constraints")
(bad / f"{cell}_func.sdc").write_text(sdc)

# the GDS top cell named back to fprs
layout = db.Layout()
layout.read(str(views / f"{cell}.gds"))
layout.top_cell().name = design
layout.write(str(bad / "gds" / f"{cell}.gds"))
shutil.copy(views / f"{cell}.lef", bad / "gds" / f"{cell}.lef")
print(f"damage: every view of {bad} names {design}")
