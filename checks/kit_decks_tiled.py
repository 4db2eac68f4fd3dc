#!/usr/bin/env python3
"""Runs the kit's KLayout DRC decks on a layout cut into tiles.

Sign-off leaves the kit's extra rules (its maximal deck) out of a release of
over 10,000 cells, and on one core they take over an hour at the top's area.
This check cuts the GDS into tiles with a border, runs the named decks on
every tile side by side, and keeps each marker whose centre lies in its
tile's core: a small marker near a tile line is counted once, and a long one
that crosses the line may be counted once in each tile. Any marker fails
the check, and so does a tile whose run crashes, times out or leaves no
readable report.

A marker that a deck reports in a cell of one of the kit's macros (an
SRAM's layout: the cell named by --kit-macro and every cell below it) fails
the check as well, unless --kit-cells-apart is given; such markers are then
printed under their own heading and not counted. A marker between the kit's
shapes and the design's is reported in a cell above the macro and always
counts. Nothing else is left out.

The decks report a marker once for a cell however often it is placed. A
marker in a cell that a tile holds whole is therefore counted once over all
tiles, at the cell's own coordinates; one in the tile's top cell or in a cell
that the cut crossed is placed by every placement of that cell in the tile.

Usage (with $PYTHON_EXE, whose Python has the klayout module):
  kit_decks_tiled.py --gds build/xpic_top/6_final.gds --out build/kit_decks/xpic_top \
      --decks maximal,main --tile 700 --border 60 --jobs 12
"""
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as krdb

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DRC_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.tech/klayout/tech/drc")
DECKS = {
    "main": os.path.join(DRC_DIR, "ihp-sg13g2.drc"),
    "maximal": os.path.join(DRC_DIR, "rule_decks/sg13g2_maximal.drc"),
}
RULES_JSON = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json")
RULES_JSON_DEFAULT = os.path.join(DRC_DIR, "rule_decks/sg13g2_tech_default.json")


class CheckError(Exception):
    pass


def deck_switches(deck, tile_gds, top, report, log):
    """The switches that the kit's runner gives each deck, for one core."""
    rules_json = RULES_JSON if os.path.isfile(RULES_JSON) else RULES_JSON_DEFAULT
    switches = {
        "input": tile_gds, "topcell": top, "report": report, "log": log,
        "threads": "1", "run_mode": "deep",
        "drc_json_default": RULES_JSON_DEFAULT, "drc_json": rules_json,
        "precheck_drc": "false", "disable_extra_rules": "false",
        "no_feol": "false", "no_beol": "false", "no_offgrid": "false", "no_angle": "false",
        "density_sanity": "false", "density": "false", "no_forbidden": "false", "no_pin": "false",
        "no_recommended": "false",
    }
    if deck == "main":
        switches["tables"] = "main"
    arguments = []
    for key, value in switches.items():
        arguments += ["-rd", f"{key}={value}"]
    return arguments


# TILES

def placements(layout, cell_index, top_index, memo):
    """Every transformation from a cell into the tile's top cell, in um."""
    if cell_index == top_index:
        return [kdb.DCplxTrans()]
    if cell_index in memo:
        return memo[cell_index]
    found = []
    for parent in layout.cell(cell_index).each_parent_inst():
        outer = placements(layout, parent.parent_cell_index(), top_index, memo)
        for step in parent.child_inst().dcell_inst.each_cplx_trans():
            found += [transform * step for transform in outer]
    memo[cell_index] = found
    return found


def cut_tiles(gds, top_name, tile_um, border_um, folder, kit_macros):
    """Cuts the layout into tiles on a 1 um grid.

    A cell that a tile holds whole keeps its name; the cells that the cut
    crosses are new cells of the tile, whose placements in it are kept, since
    the decks report a marker once for a cell however often it is placed.
    """
    layout = kdb.Layout()
    layout.read(gds)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"no cell {top_name} in {gds}")
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            raise CheckError(f"{gds} has {len(tops)} top cells; name one with --top")
        top = layout.cell(tops[0])
    original = {cell.name for cell in layout.each_cell()}
    # A GDS merged from several may hold copies of a macro named NAME$N.
    kit = set()
    for name in kit_macros:
        copies = [cell for cell in layout.each_cell() if cell.name == name or cell.name.startswith(name + "$")]
        if not copies:
            raise CheckError(f"no cell {name} in {gds}, which --kit-macro names")
        for macro in copies:
            kit.add(macro.name)
            kit.update(layout.cell(index).name for index in macro.called_cells())
    dbu = layout.dbu
    bbox = top.bbox()
    if bbox.empty():
        raise CheckError(f"cell {top.name} of {gds} is empty")
    x0, y0, x1, y1 = bbox.left * dbu, bbox.bottom * dbu, bbox.right * dbu, bbox.top * dbu
    columns = max(1, int(-(-(x1 - x0) // tile_um)))
    rows = max(1, int(-(-(y1 - y0) // tile_um)))
    xs = [x0] + [float(round(x0 + (x1 - x0) * k / columns)) for k in range(1, columns)] + [x1]
    ys = [y0] + [float(round(y0 + (y1 - y0) * k / rows)) for k in range(1, rows)] + [y1]
    tiles = []
    for row in range(rows):
        for column in range(columns):
            core = (xs[column], ys[row], xs[column + 1], ys[row + 1])
            cut = (core[0] - border_um, core[1] - border_um, core[2] + border_um, core[3] + border_um)
            box = kdb.Box(int(round(cut[0] / dbu)), int(round(cut[1] / dbu)),
                          int(round(cut[2] / dbu)), int(round(cut[3] / dbu)))
            before = layout.cells()
            clip = layout.clip(top.cell_index(), box)
            name = f"TILE_{row}_{column}"
            layout.rename_cell(clip, name)
            memo = {}
            placed = {}
            for index in range(before, layout.cells()):
                if index != clip and layout.is_valid_cell_index(index):
                    placed[layout.cell(index).name] = placements(layout, index, clip, memo)
            path = os.path.join(folder, f"{name}.gds")
            options = kdb.SaveLayoutOptions()
            options.format = "GDS2"
            options.select_cell(clip)
            layout.write(path, options)
            tiles.append({"name": name, "gds": path, "core": core, "cut": cut, "placed": placed})
    return top.name, (x0, y0, x1, y1), tiles, original, kit


# RUNS

def run_deck(deck, tile, folder, timeout_s):
    report = os.path.join(folder, f"{tile['name']}.{deck}.lyrdb")
    log = os.path.join(folder, f"{tile['name']}.{deck}.log")
    command = ["klayout", "-b", "-r", DECKS[deck]] + deck_switches(deck, tile["gds"], tile["name"], report, log)
    start = time.time()
    with open(os.path.join(folder, f"{tile['name']}.{deck}.out"), "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout_s)
        except subprocess.TimeoutExpired:
            return {"tile": tile, "deck": deck, "error": f"timed out after {timeout_s} s", "seconds": time.time() - start}
    seconds = time.time() - start
    if result.returncode != 0:
        return {"tile": tile, "deck": deck, "error": f"klayout exited {result.returncode}", "seconds": seconds}
    if not os.path.isfile(report):
        return {"tile": tile, "deck": deck, "error": "no report written", "seconds": seconds}
    return {"tile": tile, "deck": deck, "report": report, "seconds": seconds}


# MARKERS

def value_box(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def source_cell(name, original):
    """The layout's own cell that a cell of a tile was cut from: the cut names
    its new cells after their source, with a suffix $N."""
    while name not in original and "$" in name:
        name = name.rsplit("$", 1)[0]
    return name


def read_markers(report, tile, original):
    """The markers of one tile's report that count in this tile.

    A marker in a cell that the tile holds whole stands for that cell wherever
    it is placed, so it is kept with the cell's name and its own coordinates,
    and counted once over all tiles. A marker in the tile's top cell or in a
    cell that the cut made counts where one of its placements puts its centre
    in the tile's core; the others lie in the border, which the next tile's
    core covers, or at the cut itself.
    """
    database = krdb.ReportDatabase("")
    try:
        database.load(report)
    except Exception as error:
        raise CheckError(f"{report}: unreadable report ({error})")
    markers = []
    core = tile["core"]
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        rule = category.name().strip("'")
        cell = database.cell_by_id(item.cell_id()).name()
        boxes = [value_box(value) for value in item.each_value()]
        boxes = [box for box in boxes if box is not None]
        if not boxes:
            raise CheckError(f"{report}: a marker of {rule} has no shape")
        local = boxes[0]
        for box in boxes[1:]:
            local = local + box
        if cell == tile["name"]:
            transforms = [kdb.DCplxTrans()]
        elif cell in tile["placed"]:
            transforms = tile["placed"][cell]
        elif cell in original:
            example = [reference.trans for reference in database.cell_by_id(item.cell_id()).each_reference()]
            where = example[0] * local if example else local
            markers.append({"rule": rule, "cell": cell, "box": where,
                            "key": ("cell", rule, cell, round(local.left, 3), round(local.bottom, 3),
                                    round(local.right, 3), round(local.top, 3))})
            continue
        else:
            raise CheckError(f"{report}: a marker of {rule} in cell {cell}, which tile {tile['name']} does not hold")
        for transform in transforms:
            box = transform * local
            centre = box.center()
            if core[0] <= centre.x < core[2] and core[1] <= centre.y < core[3]:
                markers.append({"rule": rule, "cell": cell, "box": box,
                                "key": ("place", rule, round(box.left, 3), round(box.bottom, 3),
                                        round(box.right, 3), round(box.top, 3))})
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--decks", default="maximal")
    parser.add_argument("--tile", type=float, default=700.0, help="tile edge, um")
    parser.add_argument("--border", type=float, default=60.0, help="border read around each tile, um")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds a tile's deck may take")
    parser.add_argument("--kit-macro", action="append", default=[], help="cell of one of the kit's macros")
    parser.add_argument("--kit-cells-apart", action="store_true")
    parser.add_argument("--show", type=int, default=5, help="places printed for each rule")
    args = parser.parse_args()

    decks = [deck.strip() for deck in args.decks.split(",") if deck.strip()]
    try:
        for deck in decks:
            if deck not in DECKS:
                raise CheckError(f"unknown deck {deck}; known: {', '.join(DECKS)}")
            if not os.path.isfile(DECKS[deck]):
                raise CheckError(f"the kit's deck is missing: {DECKS[deck]}")
        if not os.path.isfile(args.gds):
            raise CheckError(f"no layout: {args.gds}")
        folder = os.path.abspath(args.out)
        os.makedirs(folder, exist_ok=True)
        for name in os.listdir(folder):
            if name.startswith("TILE_"):
                os.remove(os.path.join(folder, name))
        start = time.time()
        top, extent, tiles, original, kit = cut_tiles(args.gds, args.top, args.tile, args.border, folder, args.kit_macro)
        print(f"layout {args.gds}, cell {top}, {extent[2] - extent[0]:.2f} x {extent[3] - extent[1]:.2f} um: "
              f"{len(tiles)} tiles of at most {args.tile:.0f} um with {args.border:.0f} um borders, "
              f"cut in {time.time() - start:.0f} s")
        print(f"decks: {', '.join(DECKS[deck] for deck in decks)}")
        sys.stdout.flush()
        results = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_deck, deck, tile, folder, args.timeout) for deck in decks for tile in tiles]
            for future in concurrent.futures.as_completed(futures):
                result = future.result()
                results.append(result)
                state = result.get("error", "ran")
                print(f"  {result['deck']:8s} {result['tile']['name']:10s} {state}, {result['seconds']:.0f} s")
                sys.stdout.flush()
    except CheckError as error:
        print(f"FAIL kit decks: {error}")
        return 1

    failed = False
    counted = {}
    apart = {}
    seen = set()
    for result in sorted(results, key=lambda r: (r["deck"], r["tile"]["name"])):
        if "error" in result:
            print(f"FAIL kit decks: {result['deck']} on {result['tile']['name']}: {result['error']}")
            failed = True
            continue
        try:
            markers = read_markers(result["report"], result["tile"], original)
        except CheckError as error:
            print(f"FAIL kit decks: {error}")
            failed = True
            continue
        for marker in markers:
            if (result["deck"],) + marker["key"] in seen:
                continue
            seen.add((result["deck"],) + marker["key"])
            key = (result["deck"], marker["rule"])
            in_kit = source_cell(marker["cell"], original) in kit
            target = apart if (in_kit and args.kit_cells_apart) else counted
            target.setdefault(key, []).append(marker)

    def show(groups, heading):
        for (deck, rule), markers in sorted(groups.items()):
            print(f"{heading} {deck} {rule}: {len(markers)} markers")
            for marker in sorted(markers, key=lambda m: (m["box"].left, m["box"].bottom))[:args.show]:
                box = marker["box"]
                where = "in every placement of cell" if marker["key"][0] == "cell" else "cell"
                print(f"    at ({box.center().x:.3f}, {box.center().y:.3f}) um, "
                      f"{box.width():.2f} x {box.height():.2f} um, {where} {marker['cell']}")

    show(apart, "KIT CELL (not counted)")
    show(counted, "MARKERS")
    total = sum(len(markers) for markers in counted.values())
    print(f"tiles {len(tiles)}, deck runs {len(results)}, markers counted {total}, "
          f"in the kit's cells apart {sum(len(m) for m in apart.values())}")
    if failed:
        return 1
    if total:
        print(f"FAIL kit decks: {total} markers in {len(counted)} rules")
        return 1
    print("PASS kit decks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
