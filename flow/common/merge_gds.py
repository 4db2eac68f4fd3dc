import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
parser.add_argument("--top", required=True)
parser.add_argument("output")
args = parser.parse_args()

# READER SETTINGS
# Paths are made absolute: the technology's own LEF and map paths would
# otherwise count from the DEF's folder, and the vias would be lost.
tech = db.Technology()
tech.load(os.path.abspath(args.tech))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), lefdef.map_file)
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]
lefdef.macro_resolution_mode = 2
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = db.Layout()
layout.read(args.def_file, options)

# CHECKS
top = layout.top_cells()
if len(top) != 1 or top[0].name != args.top:
    sys.exit(f"expected one top cell {args.top}, found {[cell.name for cell in top]}")
top = top[0]

allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.bbox().empty() and not (allowed and allowed.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    sys.exit(f"{len(empty)} cells have no layout, among them {sorted(empty)[:10]}")

# Pins need their drawn metal as well as the pin purpose, so that the top's
# wires and the decks see them.
pins = 0
for info in layout.layer_infos():
    if info.datatype == 2 and info.layer > 0:
        pins += top.shapes(layout.layer(info)).size()
if pins == 0:
    sys.exit("no pin shapes on any pin layer")

# The stream carries no timestamps, so that the same layout gives the same
# bytes.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.output, save_options)
print(f"GDS {args.output}: {len(list(top.called_cells()))} cells below {args.top}, {pins} pin shapes")
