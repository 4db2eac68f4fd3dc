#!/usr/bin/env python3
"""Antenna check of a merged GDS with the kit's antenna deck made strict.

The kit's antenna deck counts a gate as protected when any diode area on
its net exceeds 0.16 um2, even where only a higher metal joins the diode to
the gate, so it passes nets whose lower metal is cut off from the diode
while it is etched. OpenROAD's abstract of a hardened partition carries no
antenna values either, so nets across the partition's edge are not judged
by the router's check. This script derives a stricter deck from the kit's
own: no net counts as diode-protected as a whole, and the ratio at a layer
is taken as zero only where a diode larger than 0.16 um2 is joined to the
gate by the layers up to that one.
The derived deck is written to the output folder; the kit's file is read,
never changed.

    python3 checks/antenna_strict.py GDS TOPCELL OUT_DIR
    python3 checks/antenna_strict.py --read REPORT TOPCELL

It prints PASS or FAIL lines and exits 1 on any violation, and on any
failure to derive the deck, run KLayout or read its report. With --read it
judges a report that an earlier run wrote.
"""
import os
import pathlib
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# (pattern in the kit's deck, replacement); each must match exactly once
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    ("script_dir = File.expand_path(File.dirname(__FILE__))", "script_dir = '{deck_dir}'"),
]


def fail(message):
    print(f"FAIL antenna strict: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--read":
        judge(pathlib.Path(sys.argv[2]), sys.argv[3], "read back")
        return
    if len(sys.argv) != 4:
        fail("usage: antenna_strict.py GDS TOPCELL OUT_DIR, or --read REPORT TOPCELL")
    gds, topcell, out_dir = pathlib.Path(sys.argv[1]), sys.argv[2], pathlib.Path(sys.argv[3])
    if not gds.is_file():
        fail(f"no GDS at {gds}")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    deck_dir = pathlib.Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    kit_deck = deck_dir / "antenna.drc"
    if not kit_deck.is_file():
        fail(f"no antenna deck at {kit_deck}")
    text = kit_deck.read_text()
    for pattern, replacement in EDITS:
        found = text.count(pattern)
        if found != 1:
            fail(f"the kit's deck holds {found} copies of {pattern!r}, expected 1")
        text = text.replace(pattern, replacement.replace("{deck_dir}", str(deck_dir)))
    out_dir.mkdir(parents=True, exist_ok=True)
    deck = out_dir / "antenna_strict.drc"
    deck.write_text(text)
    report = out_dir / "antenna_strict.lyrdb"
    if report.exists():
        report.unlink()
    print(f"PASS deck: {deck}, derived from {kit_deck} by {len(EDITS)} edits")

    started = time.time()
    with open(out_dir / "antenna_strict.log", "w") as log:
        status = subprocess.call(
            ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}",
             "-rd", f"topcell={topcell}", "-rd", f"report={report}"],
            stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.time() - started) / 60
    if status != 0:
        fail(f"KLayout exited with {status} after {minutes:.1f} minutes, log {out_dir / 'antenna_strict.log'}")
    judge(report, topcell, f"{minutes:.1f} minutes")


def judge(report, topcell, note):
    if not report.is_file():
        fail(f"no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"report {report} does not parse: {error}")
    if root.tag != "report-database" or root.find("top-cell") is None:
        fail(f"report {report} is not a KLayout report database")
    if root.find("top-cell").text != topcell:
        fail(f"report {report} is for cell {root.find('top-cell').text}, not {topcell}")
    categories = root.find("categories")
    rules = [] if categories is None else [category.findtext("name") for category in categories.findall("category")]
    if not any(rule and rule.startswith("Ant.") for rule in rules):
        fail(f"report {report} lists no antenna rule")
    items = root.find("items")
    if items is None:
        fail(f"report {report} has no items section")
    counts = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    print(f"NOTE {len(rules)} rules, {note}, report {report}")
    for rule in sorted(counts):
        print(f"FAIL {rule}: {counts[rule]} violations")
    total = sum(counts.values())
    print(f"FIGURE antenna_strict_violations {total}")
    if total:
        print(f"FAIL antenna strict: {total} violations in {topcell}")
        sys.exit(1)
    print(f"PASS antenna strict: no violation in {topcell} ({len(rules)} rules)")


if __name__ == "__main__":
    main()
