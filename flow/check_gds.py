import re
import sys
from pathlib import Path

import klayout.db as db

failures = 0


def verdict(name, good, text):
    global failures
    print(f"{'pass' if good else 'FAIL'} {name}: {text}")
    if not good:
        failures += 1


def microns(values, dbu):
    return " ".join(f"{value * dbu:.4f}".rstrip("0").rstrip(".") for value in values)


def read_die(def_file, dbu):
    units = None
    statement = ""
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[:1] == ["DIEAREA"] or statement:
                statement += line
                if ";" in line:
                    break
            if words[:1] in (["COMPONENTS"], ["PINS"], ["END"]):
                break
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    if units is None or len(points) < 2:
        return None
    xs = [round(int(x) / units / dbu) for x, _ in points]
    ys = [round(int(y) / units / dbu) for _, y in points]
    return db.Box(min(xs), min(ys), max(xs), max(ys))


def read_pins(lef_file, dbu):
    pins = {}
    uses = {}
    unparsed = []
    pin = None
    layer = None
    in_port = False
    number = r"-?\d+(?:\.\d+)?"
    for line in Path(lef_file).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        line = " ".join(words)
        if pin is None:
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[pin] = []
                uses[pin] = "SIGNAL"
            continue
        if in_port:
            rect = re.fullmatch(f"RECT ({number}) ({number}) ({number}) ({number}) ;", line)
            if rect and layer:
                x1, y1, x2, y2 = (round(float(value) / dbu) for value in rect.groups())
                pins[pin].append((layer, db.Box(x1, y1, x2, y2)))
            elif re.fullmatch(r"LAYER \S+ ;", line):
                layer = words[1]
            elif line == "END":
                in_port = False
            else:
                unparsed.append(f"{line} (PIN {pin})")
        elif line == "PORT":
            in_port = True
            layer = None
        elif re.fullmatch(r"USE \S+ ;", line):
            uses[pin] = words[1]
        elif words == ["END", pin]:
            pin = None
    if pin is not None:
        unparsed.append(f"no END for PIN {pin}")
    return pins, uses, unparsed


def map_layers(tech_file, names):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    layer_map = config.layer_map
    labels = {}
    known = {}
    for name in names:
        for suffix in ("", config.pins_suffix, config.labels_suffix):
            index = layer_map.logical(db.LayerInfo(name + suffix))
            if index < 0:
                continue
            info = layer_map.mapping(index)
            known[(info.layer, info.datatype)] = name + suffix
            if suffix == config.labels_suffix:
                labels[name] = (info.layer, info.datatype)
    return labels, known


def first(items, count=3):
    text = ", ".join(items[:count])
    return text + (", ..." if len(items) > count else "")


def check(views_dir, def_file, tech_file, cell_name):
    views = Path(views_dir)
    layout = db.Layout()
    layout.read(str(views / f"{cell_name}.gds"))
    dbu = layout.dbu

    # top cell
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    if names == [cell_name]:
        verdict("gds_top", True, f"one top cell, {cell_name}, of {layout.cells()} cells")
    elif len(tops) == 1:
        verdict("gds_top", False, f"one top cell, {names[0]}, not {cell_name}")
    else:
        verdict("gds_top", False, f"{len(tops)} top cells ({first(names)}), not {cell_name} alone")

    # a renamed cell leaves no cell of the RTL's name anywhere in the hierarchy
    if cell_name != "fprs":
        if layout.has_cell("fprs"):
            verdict("gds_cell", False, f"a cell named fprs among the {layout.cells()} cells")
        else:
            verdict("gds_cell", True, f"no cell named fprs among the {layout.cells()} cells")

    # a misnamed single top is still checked, so its other faults show too
    top = tops[0] if len(tops) == 1 else layout.cell(cell_name)
    if top is None:
        verdict("gds_box", False, "no single top cell to measure")
        verdict("gds_labels", False, "no single top cell to read labels from")
        return

    # outline against the die
    die = read_die(def_file, dbu)
    if die is None:
        verdict("gds_box", False, f"no DIEAREA or UNITS in {def_file}")
    else:
        box = top.bbox()
        edges = zip((box.left, box.bottom, box.right, box.top), (die.left, die.bottom, die.right, die.top))
        span = microns((box.left, box.bottom, box.right, box.top), dbu)
        if all(abs(have - want) <= 1 for have, want in edges):
            verdict("gds_box", True, f"{top.name} spans {span} um, the final DEF's die")
        else:
            verdict("gds_box", False, f"{top.name} spans {span} um, the final DEF's die is "
                    f"{microns((die.left, die.bottom, die.right, die.top), dbu)} um")

    # pin labels
    pins, uses, unparsed = read_pins(views / f"{cell_name}.lef", dbu)
    if unparsed:
        verdict("gds_labels", False, f"{len(unparsed)} LEF pin lines not understood, the first: {unparsed[0]}")
        return
    lef_layers = sorted({layer for shapes in pins.values() for layer, _ in shapes})
    label_layers, layer_names = map_layers(tech_file, lef_layers)

    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, []).append(((info.layer, info.datatype), shape.text_pos))

    def layer_text(pair):
        return f"{layer_names.get(pair, 'layer')} {pair[0]}/{pair[1]}"

    supplies = [name for name in pins if uses[name] in ("POWER", "GROUND")]
    signals = [name for name in pins if name not in supplies]
    missing, unmapped, wrong_layer, off_pin = [], [], [], []
    for name in signals + supplies:
        wanted = sorted({layer for layer, _ in pins[name]})
        if name not in labels:
            missing.append(name)
        elif any(layer not in label_layers for layer in wanted):
            unmapped.append(f"{name} on {' '.join(wanted)}")
        for pair, point in labels.get(name, []):
            fits = [box for layer, box in pins[name] if label_layers.get(layer) == pair]
            if not fits:
                expected = " or ".join(layer_text(label_layers[layer]) for layer in wanted if layer in label_layers)
                wrong_layer.append(f"{name} on {layer_text(pair)} for {expected or 'none'}")
            elif not any(box.contains(point) for box in fits):
                rects = " or ".join(microns((box.left, box.bottom, box.right, box.top), dbu) for box in fits)
                off_pin.append(f"{name} at {microns((point.x, point.y), dbu)} um outside {rects}")
    strangers = sorted(name for name in labels if name not in pins)
    faulty = {entry.split()[0] for entry in missing + unmapped + wrong_layer + off_pin}

    summary = (f"{len(pins) - len(faulty)} of {len(pins)} pins ({len(supplies)} of them supply pins) "
               "labelled on their layer and rectangle")
    reasons = []
    if missing:
        reasons.append(f"{len(missing)} without a label ({first(missing)})")
    if unmapped:
        reasons.append(f"{len(unmapped)} on a layer with no label layer ({first(unmapped)})")
    if wrong_layer:
        reasons.append(f"{len(wrong_layer)} on a wrong layer ({first(wrong_layer)})")
    if off_pin:
        reasons.append(f"{len(off_pin)} off their pin ({first(off_pin)})")
    if strangers:
        reasons.append(f"{len(strangers)} labels of no LEF pin ({first(strangers)})")

    tally = {}
    for name in pins:
        for pair, _ in labels.get(name, []):
            tally[pair] = tally.get(pair, 0) + 1
    counts = ", ".join(f"{count} on {layer_text(pair)}" for pair, count in sorted(tally.items()))
    notes = f"labels {counts or 'none'}"
    verdict("gds_labels", not reasons, "; ".join(reasons + [summary, notes]))


try:
    if len(sys.argv) not in (4, 5):
        raise ValueError("usage: check_gds.py VIEWS_DIR FINAL_DEF TECH_FILE [CELL]")
    cell = sys.argv[4] if len(sys.argv) == 5 else "fprs"
    views = Path(sys.argv[1])
    for path in (views / f"{cell}.gds", views / f"{cell}.lef", Path(sys.argv[2]), Path(sys.argv[3])):
        if not path.is_file():
            raise FileNotFoundError(f"no file {path}")
    check(*sys.argv[1:4], cell)
except Exception as error:
    print(f"FAIL gds: stopped: {error}")
    failures += 1

sys.exit(1 if failures else 0)
