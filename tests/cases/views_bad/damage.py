import re
import sys
from pathlib import Path

views, bad = Path(sys.argv[1]), Path(sys.argv[2])
cell = sys.argv[3] if len(sys.argv) > 3 else "fprs"
bad.mkdir(parents=True, exist_ok=True)

report = open(views / f"{cell}_keepout.rpt").read()
keepout = report.split("\n", 1)[0].split()[1:5]
corridor = re.search(r"^corridor (\S+) (\S+ \S+ \S+ \S+) um", report, re.M)
lef = (views / f"{cell}.lef").read_text()
width = float(re.search(r"SIZE (\S+) BY", lef).group(1))

# disp_valid moved from the north edge to the east edge, on its own layer
lef, moved = re.subn(r"(PIN disp_valid\n(?:.*\n)*?\s+LAYER M5 ;\n\s+RECT )[^;]*;",
                     rf"\g<1>{width - 0.084:.3f} 20.000 {width:.3f} 20.024 ;", lef, count=1)

# ld_valid one M4 track north of its place
pin = re.search(r"(PIN ld_valid\n(?:.*\n)*?\s+LAYER M4 ;\n\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", lef)
if pin:
    x1, y1, x2, y2 = (float(value) for value in pin.group(2, 3, 4, 5))
    lef = lef[:pin.start()] + f"{pin.group(1)}{x1:.3f} {y1 + 0.048:.3f} {x2:.3f} {y2 + 0.048:.3f} ;" + lef[pin.end():]

# an M3 obstruction over the keep-out, one on the chip's M8, and the monitor corridor obstructed
lef, blocked = re.subn(r"(\n  OBS\n)",
                       rf"\g<1>    LAYER M3 ;\n     RECT  {' '.join(keepout)} ;\n"
                       r"    LAYER M8 ;\n     RECT  0 0 10 10 ;\n"
                       rf"    LAYER {corridor.group(1) if corridor else 'M6'} ;\n"
                       rf"     RECT  {corridor.group(2) if corridor else ''} ;\n", lef, count=1)
if moved != 1 or blocked != 1 or not pin or not corridor:
    sys.exit("damage: the LEF is not laid out as expected")
(bad / f"{cell}.lef").write_text(lef)

# disp_valid's input budget taken out, and a Tcl variable in the constraints
sdc = (views / f"{cell}_func.sdc").read_text()
sdc, removed = re.subn(r"^(set_input_delay .*\[get_ports \{[^}]*?)\bdisp_valid ?([^}]*\}\])",
                       r"\1\2", sdc, flags=re.M)
if removed != 2:
    sys.exit(f"damage: disp_valid in {removed} input delays of the constraints, expected 2")
(bad / f"{cell}_func.sdc").write_text(sdc + "set budget 445\n")

# scan_en held at its port in shift, so that the clock gates' test enables are held too
sdc = (views / f"{cell}_shift.sdc").read_text()
sdc, held = re.subn(r"^set_case_analysis 1 \[get_pins \{[^}]*\}\]$", "set_case_analysis 1 [get_ports {scan_en}]", sdc,
                    flags=re.M)
if held != 1:
    sys.exit(f"damage: {held} pin lists held at 1 in the shift constraints, expected 1")
(bad / f"{cell}_shift.sdc").write_text(sdc)

# disp_valid's setup arc 20% longer
lib = (views / f"{cell}_func_slow.lib").read_text()
pin = re.search(r'\n    pin\("disp_valid"\) \{\n.*?\n    \}\n', lib, re.S)
setup = re.search(r"timing_type : setup_rising;.*?\n      \}\n", pin.group(0), re.S) if pin else None
if not setup:
    sys.exit("damage: no setup arc of disp_valid in the Liberty")
scaled = re.sub(r"-?\d+\.\d+|-?\d+(?=[,\"])",
                lambda number: f"{float(number.group(0)) * 1.2:.2f}",
                setup.group(0).split("timing_type : setup_rising;", 1)[1])
arc = "timing_type : setup_rising;" + scaled
start = pin.start() + setup.start()
(bad / f"{cell}_func_slow.lib").write_text(lib[:start] + arc + lib[start + len(setup.group(0)):])
print(f"damage: {cell}.lef, {cell}_func.sdc, {cell}_shift.sdc and {cell}_func_slow.lib written to {bad}")
