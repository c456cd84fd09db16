import argparse
import collections
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("changed")
parser.add_argument("--top", default="fprs")
args = parser.parse_args()
started = time.time()


def layer_map():
    candidates = []
    if os.environ.get("FLOW_HOME"):
        candidates += glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/*.lyp"))
    if os.environ.get("PDK_ROOT"):
        candidates += glob.glob(os.path.join(os.environ["PDK_ROOT"], "asap7/**/*.lyp"), recursive=True)
    if not candidates:
        sys.exit("FAIL gds layers: no layer map of the kit under FLOW_HOME or PDK_ROOT")
    names = {}
    for properties in ElementTree.parse(candidates[0]).getroot().iter("properties"):
        source = properties.findtext("source", "")
        match = re.match(r"(\d+)/(\d+)", source)
        if not match:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name", "")).strip()
        names.setdefault((int(match.group(1)), int(match.group(2))), name or "unnamed")
    return candidates[0], names


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL gds layers: no top cell {args.top} in {path}")
    layers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index
              for index in layout.layer_indexes()}
    return layout, top, layers


def texts(layout, top, index):
    found = collections.Counter()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def region(top, index):
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


# the upper metals and their vias are the masks that a metal change may touch
def is_base(name):
    return not re.match(r"(M([2-9]|\d\d+)|V([1-9]\d*))\b", name)


map_file, names = layer_map()
print(f"layer map: {map_file}")
reference, reference_top, reference_layers = read(args.reference)
changed, changed_top, changed_layers = read(args.changed)
if reference.dbu != changed.dbu:
    sys.exit(f"FAIL gds layers: database units differ ({reference.dbu} and {changed.dbu})")
dbu = reference.dbu

# geometry is compared flat and merged, so cell names, time stamps and the library name play no part
differing = []
for key in sorted(set(reference_layers) | set(changed_layers)):
    name = names.get(key, "unnamed")
    label = f"{name} {key[0]}/{key[1]}"
    reference_index = reference_layers.get(key)
    changed_index = changed_layers.get(key)
    difference = region(reference_top, reference_index) ^ region(changed_top, changed_index)
    reference_texts = texts(reference, reference_top, reference_index)
    changed_texts = texts(changed, changed_top, changed_index)
    text_difference = (reference_texts - changed_texts) + (changed_texts - reference_texts)
    if difference.is_empty() and not text_difference:
        print(f"{label}: identical")
        continue
    differing.append((name, key))
    parts = []
    if not difference.is_empty():
        box = difference.bbox() if difference.count() == 1 else next(iter(difference.each())).bbox()
        parts.append(f"{difference.area() * dbu * dbu:.4f} um2 in {difference.count()} shapes, "
                     f"for example ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                     f"({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    if text_difference:
        string, x, y = next(iter(text_difference))
        parts.append(f"{sum(text_difference.values())} texts, for example '{string}' at ({x * dbu:.3f}, {y * dbu:.3f})")
    print(f"{label}: differs, " + "; ".join(parts))

masks = [f"{name} {key[0]}/{key[1]}" for name, key in differing]
print("layers that differ: " + (", ".join(masks) if masks else "none"))
base = [f"{name} {key[0]}/{key[1]}" for name, key in differing if is_base(name)]
seconds = time.time() - started
if base:
    print(f"FAIL gds layers: {len(base)} layers below M2 and V1 differ ({', '.join(base)}), {seconds:.0f} s")
    sys.exit(1)
if differing:
    print(f"pass gds layers: {len(differing)} layers differ, each a metal above M1 or a via from V1 up, {seconds:.0f} s")
else:
    print(f"pass gds layers: no layer differs, {seconds:.0f} s")
