import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Views that the handoff read-back checks must refuse, and a small abstract with its layout.")
commands = parser.add_subparsers(dest="command", required=True)

block = commands.add_parser("block", help="a small LEF and GDS pair that agree")
block.add_argument("--lef", required=True)
block.add_argument("--gds", required=True)

shift = commands.add_parser("lef-shift", help="move every rectangle of one LEF pin")
shift.add_argument("lef")
shift.add_argument("out")
shift.add_argument("--pin", required=True)
shift.add_argument("--dx", type=float, default=1.0, help="um")

layer = commands.add_parser("lef-layer", help="put one LEF pin on another layer")
layer.add_argument("lef")
layer.add_argument("out")
layer.add_argument("--pin", required=True)
layer.add_argument("--layer", required=True)

size = commands.add_parser("lef-size", help="grow the macro's width")
size.add_argument("lef")
size.add_argument("out")
size.add_argument("--dx", type=float, default=1.0, help="um")

drop = commands.add_parser("lef-drop", help="leave one pin out of the LEF")
drop.add_argument("lef")
drop.add_argument("out")
drop.add_argument("--pin", required=True)

arc = commands.add_parser("lib-arc", help="add a delay to every table of one pin's timing groups")
arc.add_argument("lib")
arc.add_argument("out")
arc.add_argument("--pin", required=True)
arc.add_argument("--delta", type=float, default=1.0, help="ns")
arguments = parser.parse_args()


def read(path):
    with open(path) as source:
        return source.read()


def write(path, text):
    with open(path, "w") as target:
        target.write(text)


def pin_span(text, pin):
    start = text.find(f"\n  PIN {pin}\n")
    end = text.find(f"\n  END {pin}\n", start)
    if start < 0 or end < 0:
        sys.exit(f"no PIN {pin}")
    return start, end


# SMALL BLOCK
# A 100 by 50 um block with two signal pins and one supply strap, drawn on
# the kit's pin, label and boundary layers.
if arguments.command == "block":
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("demo_block")
    pins = [("data_in", "Metal2", (10, 2), (10, 25), (20.0, 0.0, 20.2, 0.72)),
            ("data_out[0]", "Metal3", (30, 2), (30, 25), (99.28, 24.0, 100.0, 24.2)),
            ("VDD", "TopMetal2", (134, 2), (134, 25), (40.0, 0.0, 50.0, 50.0))]
    top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 100, 50))
    top.shapes(layout.layer(10, 0)).insert(db.DBox(20.0, 0.0, 20.2, 5.0))
    for name, _, pin_layer, label_layer, box in pins:
        top.shapes(layout.layer(*pin_layer)).insert(db.DBox(*box))
        centre = db.DBox(*box).center()
        top.shapes(layout.layer(*label_layer)).insert(db.DText(name, centre.x, centre.y))
    layout.write(arguments.gds)
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             "MACRO demo_block", "  FOREIGN demo_block 0 0 ;", "  CLASS BLOCK ;", "  SIZE 100 BY 50 ;"]
    for name, layer_name, _, _, box in pins:
        use = "POWER" if name == "VDD" else "SIGNAL"
        lines += [f"  PIN {name}", f"    USE {use} ;", "    PORT", f"      LAYER {layer_name} ;",
                  "        RECT  " + " ".join(f"{value:g}" for value in box) + " ;", "    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER Metal1 ;", "      RECT  0 0 100 50 ;", "  END", "END demo_block", "",
              "END LIBRARY"]
    write(arguments.lef, "\n".join(lines) + "\n")
    print(f"block {arguments.lef} {arguments.gds}")

elif arguments.command == "lef-shift":
    text = read(arguments.lef)
    start, end = pin_span(text, arguments.pin)

    def moved(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
        return f"RECT  {x1 + arguments.dx:g} {y1:g} {x2 + arguments.dx:g} {y2:g} ;"

    body, count = re.subn(r"RECT\s+([-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+)\s*;", moved, text[start:end])
    if not count:
        sys.exit(f"PIN {arguments.pin} has no RECT")
    write(arguments.out, text[:start] + body + text[end:])
    print(f"{arguments.out}: {count} rectangles of {arguments.pin} moved {arguments.dx:g} um")

elif arguments.command == "lef-layer":
    text = read(arguments.lef)
    start, end = pin_span(text, arguments.pin)
    body, count = re.subn(r"LAYER \S+ ;", f"LAYER {arguments.layer} ;", text[start:end])
    if not count:
        sys.exit(f"PIN {arguments.pin} has no LAYER")
    write(arguments.out, text[:start] + body + text[end:])
    print(f"{arguments.out}: {arguments.pin} moved to {arguments.layer}")

elif arguments.command == "lef-size":
    text = read(arguments.lef)
    text, count = re.subn(r"SIZE ([0-9.]+) BY",
                          lambda match: f"SIZE {float(match.group(1)) + arguments.dx:g} BY", text, count=1)
    if not count:
        sys.exit("no SIZE")
    write(arguments.out, text)
    print(f"{arguments.out}: width grown by {arguments.dx:g} um")

elif arguments.command == "lef-drop":
    text = read(arguments.lef)
    start, end = pin_span(text, arguments.pin)
    write(arguments.out, text[:start] + text[end + len(f"\n  END {arguments.pin}"):])
    print(f"{arguments.out}: {arguments.pin} left out")

elif arguments.command == "lib-arc":
    text = read(arguments.lib)
    start = text.find(f'pin("{arguments.pin}")')
    if start < 0:
        sys.exit(f'no pin("{arguments.pin}")')
    depth = 0
    end = text.index("{", start)
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    changed = 0

    def shifted(match):
        global changed
        numbers = re.sub(r"[-0-9.eE+]+", lambda number: f"{float(number.group(0)) + arguments.delta:.5f}",
                         match.group(2))
        changed += len(re.findall(r"[-0-9.eE+]+", match.group(2)))
        return match.group(1) + numbers

    # Delays of an output, checks of an input; transitions stay as they are.
    pattern = r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{\s*values\()([^;]*)"
    body = re.sub(pattern, shifted, text[start:end])
    if not changed:
        sys.exit(f"pin {arguments.pin} has no delay or check table")
    write(arguments.out, text[:start] + body + text[end:])
    print(f"{arguments.out}: {changed} entries of {arguments.pin} moved by {arguments.delta:g} ns")
