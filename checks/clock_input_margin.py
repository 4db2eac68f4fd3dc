#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys

import numpy

# CELLS AND CORNERS

# cell, swept pin, the other inputs held at their enabling values (1 = VDD)
CELLS = [
    ("sg13g2_inv_1", "A", {}),
    ("sg13g2_buf_1", "A", {}),
    ("sg13g2_buf_8", "A", {}),
    ("sg13g2_buf_16", "A", {}),
    ("sg13g2_inv_16", "A", {}),
    ("sg13g2_sdfrbpq_1", "CLK", {"D": 0, "SCD": 0, "SCE": 0, "RESET_B": 1}),
    ("sg13g2_slgcp_1", "CLK", {"GATE": 1, "SCE": 0}),
]

# name, model section, VDD (V), temperature (C)
CORNERS = [
    ("fast", "mos_ff", 1.32, -40.0),
    ("typical", "mos_tt", 1.20, 25.0),
    ("slow", "mos_ss", 1.08, 125.0),
]
SKEWED = [
    ("sf_fast", "mos_sf", 1.32, -40.0),
    ("fs_fast", "mos_fs", 1.32, -40.0),
    ("sf_slow", "mos_sf", 1.08, 125.0),
    ("fs_slow", "mos_fs", 1.08, 125.0),
]

STEP = 0.0005
SUPPLIES = {"VDD", "VSS"}


class CheckError(Exception):
    pass


def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    kit = pathlib.Path(root) / "ihp-sg13g2"
    paths = {
        "spiceinit": kit / "libs.tech/ngspice/.spiceinit",
        "models": kit / "libs.tech/ngspice/models/cornerMOSlv.lib",
        "cells": kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice",
    }
    for name, path in paths.items():
        if not path.is_file():
            raise CheckError(f"kit file missing ({name}): {path}")
    return paths


# CELL NETLISTS

def read_subckt(netlist, cell):
    ports = None
    devices = []
    for line in netlist.splitlines():
        fields = line.split()
        if not fields:
            continue
        if ports is None:
            if fields[0].lower() == ".subckt" and fields[1] == cell:
                ports = fields[2:]
            continue
        if fields[0].lower() == ".ends":
            return ports, devices
        if line.startswith("+"):
            raise CheckError(f"{cell}: continuation lines are not read: {line.strip()}")
        if fields[0][0] in "Xx" and len(fields) >= 6 and fields[5] in ("sg13_lv_nmos", "sg13_lv_pmos"):
            drain, gate, source = fields[1:4]
            devices.append((fields[5], drain, gate, source))
        else:
            raise CheckError(f"{cell}: line not understood: {line.strip()}")
    raise CheckError(f"{cell}: subcircuit not found in the kit's netlist")


def first_stage_nodes(cell, pin, devices):
    """Nodes driven by both a pull-up and a pull-down of a stage whose gates include the pin."""
    pull = {"sg13_lv_nmos": {}, "sg13_lv_pmos": {}}
    for model, drain, gate, source in devices:
        for node in (drain, source):
            pull[model].setdefault(node, set()).add(gate)
    nodes = []
    for model, drain, gate, source in devices:
        if gate != pin:
            continue
        for node in (drain, source):
            if node in SUPPLIES or node in nodes:
                continue
            if node in pull["sg13_lv_nmos"] and node in pull["sg13_lv_pmos"]:
                nodes.append(node)
    if not nodes:
        raise CheckError(f"{cell}: no stage output found on the gates of {pin}")
    return nodes


# DECKS

def write_deck(folder, corner, cells, kit, damage):
    name, section, vdd, temperature = corner
    if damage == "deck":
        section = "mos_xx"
    lines = [
        f"clock input transfer curves, {name} corner",
        f".lib cornerMOSlv.lib {section}",
        f".include {kit['cells']}",
        f".temp {temperature}",
        f"vdd vdd 0 {vdd}",
        "vin in 0 0",
    ]
    probes = []
    for index, (cell, pin, ties, ports, nodes) in enumerate(cells):
        instance = f"x{index}"
        connections = []
        for port in ports:
            if port == pin:
                connections.append("in")
            elif port == "VDD":
                connections.append("vdd")
            elif port == "VSS":
                connections.append("0")
            elif port in ties:
                connections.append("vdd" if ties[port] else "0")
            else:
                connections.append(f"{instance}_{port.lower()}")
        lines.append(f"{instance} {' '.join(connections)} {cell}")
        for node in nodes:
            if damage == "flat":
                vector = "v(vdd)"
            elif node in ports:
                vector = f"v({instance}_{node.lower()})"
            else:
                vector = f"v({instance}.{node.lower()})"
            probes.append((cell, pin, node, vector))
    lines += [
        ".control",
        "set num_threads=1",
        f"dc vin 0 {vdd} {STEP}",
        "set wr_singlescale",
        "set wr_vecnames",
        f"wrdata curves.txt {' '.join(vector for _, _, _, vector in probes)}",
        ".endc",
        ".end",
    ]
    folder.mkdir(parents=True, exist_ok=True)
    shutil.copy(kit["spiceinit"], folder / ".spiceinit")
    (folder / "deck.sp").write_text("\n".join(lines) + "\n")
    (folder / "curves.txt").unlink(missing_ok=True)
    return probes


def run_deck(folder, ngspice):
    environment = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    with open(folder / "ngspice.log", "w") as log:
        result = subprocess.run([ngspice, "-b", "deck.sp"], cwd=folder, env=environment,
                                stdout=log, stderr=subprocess.STDOUT, timeout=600)
    text = (folder / "ngspice.log").read_text(errors="replace")
    errors = [line.strip() for line in text.splitlines() if re.search(r"error|not found|cannot", line, re.I)]
    if result.returncode != 0 or errors:
        first = errors[0] if errors else "no message"
        raise CheckError(f"ngspice failed in {folder} (exit {result.returncode}): {first}")


def read_curves(folder, vdd, count):
    path = folder / "curves.txt"
    if not path.is_file():
        raise CheckError(f"no curves written in {folder}")
    rows = path.read_text().splitlines()
    header = rows[0].split()
    try:
        data = numpy.array([[float(value) for value in row.split()] for row in rows[1:]])
    except ValueError as error:
        raise CheckError(f"{path}: unparsed line ({error})")
    points = round(vdd / STEP) + 1
    if data.shape != (points, count + 1) or len(header) != count + 1:
        raise CheckError(f"{path}: {data.shape} values, expected {points} rows of {count + 1}")
    if not numpy.all(numpy.isfinite(data)):
        raise CheckError(f"{path}: values not finite")
    return data


# UNITY-GAIN POINTS

def unity_gain_points(vin, vout, vdd):
    swing = vout[-1] - vout[0]
    if abs(swing) < 0.9 * vdd:
        raise CheckError(f"output swings {swing:.3f} V of {vdd} V")
    sign = 1.0 if swing > 0 else -1.0
    gain = sign * numpy.gradient(vout, vin)
    above = numpy.flatnonzero(gain >= 1.0)
    if above.size == 0 or above[0] == 0 or above[-1] == len(vin) - 1:
        raise CheckError("no unity-gain crossing inside the sweep")

    def crossing(low, high):
        return vin[low] + (1.0 - gain[low]) * (vin[high] - vin[low]) / (gain[high] - gain[low])

    # outermost crossings, so a curve with a shoulder gives the smaller margin
    vil = crossing(above[0] - 1, above[0])
    vih = crossing(above[-1], above[-1] + 1)
    # switching point: output equal to input, or to VDD/2 for a non-inverting stage
    level = vdd / 2 if sign > 0 else vin
    difference = vout - level
    index = numpy.flatnonzero(numpy.diff(numpy.sign(difference)))
    if index.size == 0:
        raise CheckError("no switching point inside the sweep")
    low = index[0]
    vm = vin[low] + difference[low] * STEP / (difference[low] - difference[low + 1])
    return vil, vih, vm, sign


def extraction_check(offset):
    """Unity-gain points of a tanh curve against their closed form."""
    vdd, slope = 1.2, 20.0
    vin = numpy.arange(0.0, vdd + STEP / 2, STEP)
    vout = vdd / 2 * (1 - numpy.tanh(slope * (vin - vdd / 2)))
    half_width = math.acosh(math.sqrt(vdd * slope / 2)) / slope
    expected = (vdd / 2 - half_width + offset, vdd / 2 + half_width)
    vil, vih, _, _ = unity_gain_points(vin, vout, vdd)
    if abs(vil - expected[0]) > 1e-4 or abs(vih - expected[1]) > 1e-4:
        raise CheckError(f"extraction: VIL {vil:.5f} VIH {vih:.5f} V, "
                         f"expected {expected[0]:.5f} {expected[1]:.5f} V")


# MAIN

def measure(corner, cells, kit, work, ngspice, damage):
    name, _, vdd, _ = corner
    folder = work / name
    probes = write_deck(folder, corner, cells, kit, damage)
    run_deck(folder, ngspice)
    data = read_curves(folder, vdd, len(probes))
    rows = []
    for column, (cell, pin, node, _) in enumerate(probes, start=1):
        try:
            vil, vih, vm, sign = unity_gain_points(data[:, 0], data[:, column], vdd)
        except CheckError as error:
            raise CheckError(f"{name} {cell} {pin} ({node}): {error}")
        rows.append((name, vdd, cell, pin, node, vil, vih, vm, sign))
    return rows


def report(rows, corners):
    print(f"{'corner':8} {'VDD':>5}  {'cell':17} {'pin':4} {'node':7} {'VIL/VDD':>8} "
          f"{'1-VIH/VDD':>9} {'VM/VDD':>7}")
    for name, vdd, cell, pin, node, vil, vih, vm, sign in rows:
        polarity = "" if sign < 0 else " (non-inverting)"
        print(f"{name:8} {vdd:5.2f}  {cell:17} {pin:4} {node:7} {vil / vdd:8.3f} "
              f"{1 - vih / vdd:9.3f} {vm / vdd:7.3f}{polarity}")
    print()
    for corner in corners:
        subset = [row for row in rows if row[0] == corner[0]]
        low = min(subset, key=lambda row: row[5] / row[1])
        high = min(subset, key=lambda row: 1 - row[6] / row[1])
        print(f"{corner[0]:8} minimum VIL/VDD {low[5] / low[1]:.3f} ({low[2]} {low[3]}, {low[4]}), "
              f"minimum 1-VIH/VDD {1 - high[6] / high[1]:.3f} ({high[2]} {high[3]}, {high[4]})")


def selftest(work):
    # each damaged run must exit non-zero, the undamaged extraction must pass
    extraction_check(0.0)
    failed = 0
    for damage in ("deck", "flat", "expect"):
        command = [sys.executable, __file__, "--work", str(work / f"damage_{damage}"),
                   "--damage", damage]
        result = subprocess.run(command, capture_output=True, text=True)
        last = (result.stdout + result.stderr).strip().splitlines()[-1:] or ["(no output)"]
        if result.returncode == 0:
            print(f"FAIL damage {damage}: exited 0")
            failed += 1
        else:
            print(f"PASS damage {damage}: exit {result.returncode}, {last[0]}")
    print(f"selftest: {3 - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(
        description="DC noise margins of clock inputs of IHP SG13G2 cells from unity-gain points")
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/clock_input_margin"),
                        help="scratch folder for decks, logs and curves")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--skewed", action="store_true",
                        help="add the sf and fs model sections at the fast and slow supply and temperature")
    parser.add_argument("--selftest", action="store_true",
                        help="run the damaged cases below and expect each to fail")
    parser.add_argument("--damage", choices=["deck", "flat", "expect"],
                        help="deck: unknown model section; flat: probe tied to VDD; "
                             "expect: wrong closed-form value in the extraction check")
    arguments = parser.parse_args()
    work = arguments.work.resolve()

    if arguments.selftest:
        return selftest(work)

    try:
        extraction_check(0.01 if arguments.damage == "expect" else 0.0)
        ngspice = shutil.which("ngspice")
        if not ngspice:
            raise CheckError("ngspice not found on PATH")
        kit = kit_paths()
        netlist = kit["cells"].read_text()
        cells = []
        for cell, pin, ties in CELLS:
            ports, devices = read_subckt(netlist, cell)
            gates = {gate for _, _, gate, _ in devices}
            for port in ports:
                if port in gates and port != pin and port not in ties:
                    raise CheckError(f"{cell}: input {port} has no enabling value")
            cells.append((cell, pin, ties, ports, first_stage_nodes(cell, pin, devices)))

        corners = CORNERS + (SKEWED if arguments.skewed else [])
        rows = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = [pool.submit(measure, corner, cells, kit, work, ngspice, arguments.damage)
                    for corner in corners]
            for job in jobs:
                rows += job.result()
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        print(f"FAIL {error}")
        return 1

    report(rows, corners)
    return 0


if __name__ == "__main__":
    sys.exit(main())
