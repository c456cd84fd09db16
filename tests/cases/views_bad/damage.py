import re
import sys
from pathlib import Path

views, bad = Path(sys.argv[1]), Path(sys.argv[2])
bad.mkdir(parents=True, exist_ok=True)

keepout = open(views / "fprs_keepout.rpt").readline().split()[1:5]
lef = (views / "fprs.lef").read_text()
width = float(re.search(r"SIZE (\S+) BY", lef).group(1))

# disp_valid moved from the north edge to the east edge, on its own layer
lef, moved = re.subn(r"(PIN disp_valid\n(?:.*\n)*?\s+LAYER M5 ;\n\s+RECT )[^;]*;",
                     rf"\g<1>{width - 0.084:.3f} 20.000 {width:.3f} 20.024 ;", lef, count=1)

# an M3 obstruction over the keep-out, and one on the chip's M8
lef, blocked = re.subn(r"(\n  OBS\n)",
                       rf"\g<1>    LAYER M3 ;\n     RECT  {' '.join(keepout)} ;\n"
                       r"    LAYER M8 ;\n     RECT  0 0 10 10 ;\n", lef, count=1)
if moved != 1 or blocked != 1:
    sys.exit("damage: the LEF is not laid out as expected")
(bad / "fprs.lef").write_text(lef)

# disp_valid's setup arc 20% longer
lib = (views / "fprs_slow.lib").read_text()
pin = re.search(r'\n    pin\("disp_valid"\) \{\n.*?\n    \}\n', lib, re.S)
setup = re.search(r"timing_type : setup_rising;.*?\n      \}\n", pin.group(0), re.S) if pin else None
if not setup:
    sys.exit("damage: no setup arc of disp_valid in the Liberty")
scaled = re.sub(r"-?\d+\.\d+|-?\d+(?=[,\"])",
                lambda number: f"{float(number.group(0)) * 1.2:.2f}",
                setup.group(0).split("timing_type : setup_rising;", 1)[1])
arc = "timing_type : setup_rising;" + scaled
start = pin.start() + setup.start()
(bad / "fprs_slow.lib").write_text(lib[:start] + arc + lib[start + len(setup.group(0)):])
print(f"damage: {bad}/fprs.lef and {bad}/fprs_slow.lib written")
