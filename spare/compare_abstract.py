import re
import sys
from collections import Counter


def sections(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if macro is None:
        sys.exit(f"FAIL abstract: no MACRO in {path}")
    body = macro.group(2)
    header = [line.strip() for line in body.split("\n") if re.match(r"  (FOREIGN|CLASS|SIZE|ORIGIN|SYMMETRY|SITE)\b", line)]
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        pins[pin.group(1)] = [line.strip() for line in pin.group(2).split("\n") if line.strip()]
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.M | re.S)
    obstructions = [] if obstruction is None else [line.strip() for line in obstruction.group(1).split("\n") if line.strip()]
    return macro.group(1), header, pins, obstructions


release_cell, release_header, release_pins, release_obstructions = sections(sys.argv[1])
spare_cell, spare_header, spare_pins, spare_obstructions = sections(sys.argv[2])
misses = 0


def verdict(item, ok, text):
    global misses
    misses += not ok
    print(f"{'pass' if ok else 'FAIL'} abstract {item}: {text}")


verdict("cell", release_cell == spare_cell and release_header == spare_header,
        f"{spare_cell} against {release_cell}, {' '.join(spare_header)}")

supplies = {"VDD", "VSS"}
for item, names in (("pins", set(release_pins) - supplies), ("supplies", supplies)):
    differ = sorted(name for name in names if release_pins.get(name) != spare_pins.get(name))
    if item == "pins":
        differ += sorted(set(spare_pins) - set(release_pins))
    shapes = sum(sum(line.startswith("RECT") for line in release_pins.get(name, [])) for name in names)
    verdict(item, not differ, f"{len(names)} pins with {shapes} shapes, {len(differ)} differ {' '.join(differ[:4])}")



def shapes_by_layer(lines):
    shapes = Counter()
    layer = None
    for line in lines:
        if line.startswith("LAYER"):
            layer = line.split()[1]
        elif line.startswith("RECT"):
            shapes[(layer, " ".join(line.split()[1:5]))] += 1
    return shapes


release_shapes = shapes_by_layer(release_obstructions)
spare_shapes = shapes_by_layer(spare_obstructions)
differ = sum(((release_shapes - spare_shapes) + (spare_shapes - release_shapes)).values())
verdict("obstructions", release_shapes == spare_shapes,
        f"{sum(release_shapes.values())} shapes in the release, {sum(spare_shapes.values())} in the spare layout, "
        f"{differ} differ")
sys.exit(1 if misses else 0)
