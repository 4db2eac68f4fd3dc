import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(
    description="Compare a LEF abstract with the GDS of the same design: outline and every pin.")
parser.add_argument("--map", required=True, help="the layer map that streams the DEF to GDS")
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("DESIGN", "LEF", "GDS"))
arguments = parser.parse_args()

results = []


def result(name, passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")


# LAYER MAP
# Pin shapes go on the layer whose only purposes are PIN and LEFPIN, labels on
# the NAME entry of that layer, and the outline on the DIEAREA entry.
def read_map(path):
    pin_layers = {}
    label_layers = {}
    outline = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4:
                sys.exit(f"{path}: unreadable line {line.strip()!r}")
            name, purposes, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if name == "NAME" and purposes[0].endswith("/PIN"):
                label_layers[purposes[0][:-len("/PIN")]] = (layer, datatype)
            elif name == "DIEAREA":
                outline = (layer, datatype)
            elif set(purposes) == {"PIN", "LEFPIN"}:
                pin_layers[name] = (layer, datatype)
    if outline is None or not pin_layers or not label_layers:
        sys.exit(f"{path}: no DIEAREA, pin or label layers")
    return pin_layers, label_layers, outline


# LEF
# Only what the comparison needs: the macro's size and origin and each pin's
# rectangles. A statement that is not understood stops the check, so that no
# shape is passed over.
def tokens_of(path):
    with open(path) as source:
        text = re.sub(r"#[^\n]*", "", source.read())
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def read_lef(path, design):
    tokens = tokens_of(path)
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def block_end(name):
        nonlocal position
        if tokens[position:position + 2] != ["END", name]:
            sys.exit(f"{path}: expected END {name} near token {position}")
        position += 2

    units = None
    macros = {}
    while position < len(tokens):
        keyword = tokens[position]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        elif keyword == "UNITS":
            position += 1
            while tokens[position] != "END":
                words = statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(float(words[2]))
            block_end("UNITS")
        elif keyword == "END" and tokens[position + 1:position + 2] == ["LIBRARY"]:
            break
        elif keyword == "MACRO":
            name = tokens[position + 1]
            position += 2
            macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
            while tokens[position] != "END":
                if tokens[position] == "PIN":
                    pin = tokens[position + 1]
                    position += 2
                    shapes = []
                    use = "SIGNAL"
                    while tokens[position] != "END":
                        if tokens[position] == "PORT":
                            position += 1
                            layer = None
                            while tokens[position] != "END":
                                words = statement()
                                if words[0] == "LAYER":
                                    layer = words[1]
                                elif words[0] == "RECT" and layer is not None:
                                    values = [float(word) for word in words[1:] if word != "MASK"]
                                    if len(values) != 4:
                                        sys.exit(f"{path}: pin {pin}: {' '.join(words)} not understood")
                                    shapes.append((layer, values))
                                elif words[0] != "CLASS":
                                    sys.exit(f"{path}: pin {pin}: {' '.join(words)} not understood")
                            position += 1
                        else:
                            words = statement()
                            if words[0] == "USE":
                                use = words[1]
                    block_end(pin)
                    macro["pins"][pin] = {"use": use, "shapes": shapes}
                elif tokens[position] == "OBS":
                    position += 1
                    while tokens[position] != "END":
                        statement()
                    position += 1
                else:
                    words = statement()
                    if words[0] == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "ORIGIN":
                        macro["origin"] = (float(words[1]), float(words[2]))
            block_end(name)
            macros[name] = macro
        else:
            sys.exit(f"{path}: {keyword} not understood at the top level")
    if design not in macros:
        sys.exit(f"{path}: no MACRO {design}")
    if macros[design]["size"] is None or units is None:
        sys.exit(f"{path}: MACRO {design} has no SIZE, or the file no DATABASE MICRONS")
    macros[design]["units"] = units
    return macros[design]


# COMPARISON OF ONE LEVEL
def compare(design, lef_path, gds_path, pin_layers, label_layers, outline_layer):
    lef = read_lef(lef_path, design)
    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != design:
        result(f"{design} top cell", False, f"{gds_path} has top cells {[cell.name for cell in tops]}")
        return
    top = tops[0]
    dbu = layout.dbu
    if lef["units"] * dbu > 1.0 + 1e-9:
        result(f"{design} units", False, f"GDS grid {dbu} um is coarser than the LEF's 1/{lef['units']} um")
        return

    def box(values):
        return db.Box(*[round(value / dbu) for value in values])

    def layer_region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region(), []
        shapes = top.shapes(index)
        region = db.Region(shapes)
        return region, [shape for shape in shapes.each() if shape.is_text()]

    # OUTLINE
    width, height = lef["size"]
    origin_x, origin_y = lef["origin"]
    die = box([-origin_x, -origin_y, width - origin_x, height - origin_y])
    boundary, _ = layer_region(*outline_layer)
    boxes = list(boundary.each())
    if len(boxes) != 1 or not boxes[0].is_box():
        result(f"{design} outline", False, f"{len(boxes)} shapes on {outline_layer[0]}/{outline_layer[1]}, expected one box")
    elif boxes[0].bbox() != die:
        result(f"{design} outline", False,
               f"LEF {die.to_dtype(dbu)}, GDS boundary {boxes[0].bbox().to_dtype(dbu)}")
    else:
        result(f"{design} outline", True, f"{die.to_dtype(dbu)} in both")
    extent = top.bbox()
    result(f"{design} extent", die.contains(extent.p1) and die.contains(extent.p2),
           f"GDS shapes span {extent.to_dtype(dbu)}")

    # PINS
    # Every LEF rectangle must lie within the GDS pin shapes of its layer that
    # carry the pin's own label or none, and at least one label of the pin
    # must lie within its rectangles. Every GDS pin shape must lie within the
    # LEF rectangles, and every GDS label must name a LEF pin.
    pins = lef["pins"]
    regions = {}
    labels = {}
    for layer in {layer for pin in pins.values() for layer, _ in pin["shapes"]} | set(label_layers):
        if layer in pin_layers:
            regions[layer] = layer_region(*pin_layers[layer])[0].merged()
        if layer in label_layers:
            labels[layer] = [(shape.text_string, shape.text_pos)
                             for shape in layer_region(*label_layers[layer])[1]]

    faults = []
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            faults.append(f"{name} has no rectangle")
            continue
        labelled = False
        for layer, values in pin["shapes"]:
            if layer not in pin_layers:
                faults.append(f"{name} on {layer}, which the map has no pin layer for")
                continue
            rect = box(values)
            pieces = regions[layer].interacting(db.Region(rect))
            owners = {text for text, point in labels.get(layer, [])
                      if any(piece.inside(point) for piece in pieces.each())}
            if not (db.Region(rect) - pieces).is_empty():
                faults.append(f"{name} {layer} {rect.to_dtype(dbu)} not covered by a GDS pin shape")
            elif owners - {name}:
                faults.append(f"{name} {layer} {rect.to_dtype(dbu)} on a GDS shape labelled {sorted(owners - {name})}")
            if any(text == name and rect.contains(point) for text, point in labels.get(layer, [])):
                labelled = True
        if not labelled:
            faults.append(f"{name} has no GDS label within its rectangles")

    lef_regions = {}
    for pin in pins.values():
        for layer, values in pin["shapes"]:
            lef_regions.setdefault(layer, db.Region()).insert(box(values))
    for layer, (number, datatype) in sorted(pin_layers.items()):
        extra = layer_region(number, datatype)[0] - lef_regions.get(layer, db.Region())
        for piece in list(extra.each())[:3]:
            faults.append(f"GDS pin shape {piece.bbox().to_dtype(dbu)} on {layer} is in no LEF pin")

    gds_names = {text for layer_labels in labels.values() for text, _ in layer_labels}
    for text in sorted(gds_names - set(pins)):
        faults.append(f"GDS label {text} names no LEF pin")

    signal = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    text = f"{len(pins)} pins ({signal} signal), {sum(len(pin['shapes']) for pin in pins.values())} rectangles"
    if faults:
        text += f", {len(faults)} faults: " + "; ".join(faults[:5])
    result(f"{design} pins", not faults, text)


pin_layers, label_layers, outline_layer = read_map(arguments.map)
for design, lef_path, gds_path in arguments.level:
    try:
        compare(design, lef_path, gds_path, pin_layers, label_layers, outline_layer)
    except SystemExit as stop:
        result(f"{design} read", False, str(stop))
    except Exception as error:
        result(f"{design} read", False, f"{type(error).__name__}: {error}")

failed = results.count(False)
print(f"lef_readback: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed or not results else 0)
