#!/usr/bin/env python3
"""Writes the layouts that checks/kit_decks_selftest.sh runs the tiled deck check on.

  plate.gds   a TopMetal2 strap 40 um wide and 240 um long, solid: breaks
              the kit's rule that asks for a slit above 30 um (Slt.c.TM2)
  slotted.gds the same strap as the top's floorplan draws it: pieces of a
              quarter, a half and a quarter of the width less two slots of
              2.5 um, joined by bars of 10 um with slots of at most 30 um
  narrow.gds  two TopMetal2 lines 2.4 um apart with a parallel run of
              240 um, one 20 um wide: breaks the wide-line space (TM2.bR)
  kitcell.gds the plate inside a cell named as the kit's SRAM cells are,
              placed twice in the top cell, beside a slotted strap

Run with a Python that has the klayout module ($PYTHON_EXE).
"""
import os
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
LENGTH = 240.0
WIDTH = 40.0
SLOT = 2.5
BAR = 10.0
SLOT_LENGTH = 30.0


def write(path, boxes):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("CASE")
    layer = layout.layer(*TOPMETAL2)
    for box in boxes:
        cell.shapes(layer).insert(kdb.DBox(*box))
    layout.write(path)


def slotted(x, width, length):
    metal = width - 2 * SLOT
    side, centre = metal / 4, metal / 2
    offset = centre / 2 + SLOT + side / 2
    boxes = [(x - offset - side / 2, 0, x - offset + side / 2, length),
             (x - centre / 2, 0, x + centre / 2, length),
             (x + offset - side / 2, 0, x + offset + side / 2, length)]
    y = 0.0
    while y + BAR <= length:
        boxes.append((x - width / 2, y, x + width / 2, y + BAR))
        y += BAR + SLOT_LENGTH
    boxes.append((x - width / 2, length - BAR, x + width / 2, length))
    return boxes


def write_kit_cell(path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("CASE")
    kit = layout.create_cell("RM_IHPSG13_CASE")
    layer = layout.layer(*TOPMETAL2)
    kit.shapes(layer).insert(kdb.DBox(0, 0, WIDTH, LENGTH))
    for x in (0.0, 100.0):
        top.insert(kdb.DCellInstArray(kit.cell_index(), kdb.DTrans(x, 0.0)))
    for box in slotted(220.0, WIDTH, LENGTH):
        top.shapes(layer).insert(kdb.DBox(*box))
    layout.write(path)


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "."
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "plate.gds"), [(0, 0, WIDTH, LENGTH)])
    write(os.path.join(folder, "slotted.gds"), slotted(WIDTH / 2, WIDTH, LENGTH))
    write(os.path.join(folder, "narrow.gds"), [(0, 0, 20.0, LENGTH), (22.4, 0, 26.4, LENGTH)])
    write_kit_cell(os.path.join(folder, "kitcell.gds"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
