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
from collections import namedtuple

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

# SRAM macro, its clock pins, the macro inputs held (1 = VDD), whether the select passes the pin
MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
MACRO_PINS = [
    ("A_CLK", {"A_BIST_EN": 0, "A_BIST_CLK": 0}, True),
    ("A_CLK", {"A_BIST_EN": 1, "A_BIST_CLK": 0}, False),
    ("A_BIST_CLK", {"A_BIST_EN": 1, "A_CLK": 0}, True),
    ("A_BIST_CLK", {"A_BIST_EN": 0, "A_CLK": 0}, False),
    ("B_CLK", {"B_BIST_EN": 0, "B_BIST_CLK": 0}, True),
    ("B_CLK", {"B_BIST_EN": 1, "B_BIST_CLK": 0}, False),
    ("B_BIST_CLK", {"B_BIST_EN": 1, "B_CLK": 0}, True),
    ("B_BIST_CLK", {"B_BIST_EN": 0, "B_CLK": 0}, False),
]

STEP = 0.0005
SUPPLIES = {"VDD", "VSS"}
MODELS = ("sg13_lv_nmos", "sg13_lv_pmos")
DEVICE_PARAMETERS = ("w", "l", "ng", "m")

# one swept input of one cell instance in the deck
Stage = namedtuple("Stage", "cell pin ties ports nodes label condition passes")
Device = namedtuple("Device", "model drain gate source bulk name parameters")


class CheckError(Exception):
    pass


def kit_paths(damage=None):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    kit = pathlib.Path(root) / "ihp-sg13g2"
    paths = {
        "spiceinit": kit / "libs.tech/ngspice/.spiceinit",
        "models": kit / "libs.tech/ngspice/models/cornerMOSlv.lib",
        "cells": kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice",
        "sram": kit / f"libs.ref/sg13g2_sram/cdl/{'missing' if damage == 'netlist' else MACRO}.cdl",
    }
    for name, path in paths.items():
        if not path.is_file():
            raise CheckError(f"kit file missing ({name}): {path}")
    return paths


# CELL NETLISTS

def read_subckts(text):
    subckts = {}
    cards = []
    for line in text.splitlines():
        if line.startswith("+"):
            if not cards:
                raise CheckError(f"continuation line without a card: {line.strip()}")
            cards[-1] += " " + line[1:].strip()
        elif line.strip() and not line.lstrip().startswith("*"):
            cards.append(line.strip())
    name = None
    for card in cards:
        fields = card.split()
        keyword = fields[0].lower()
        if keyword == ".subckt":
            name = fields[1]
            subckts[name] = (fields[2:], [])
        elif keyword == ".ends":
            name = None
        elif name is not None:
            subckts[name][1].append(fields)
    return subckts


def read_device(cell, fields):
    if fields[0][0] not in "XxMm" or len(fields) < 6 or fields[5] not in MODELS:
        raise CheckError(f"{cell}: line not understood: {' '.join(fields)}")
    parameters = {}
    for field in fields[6:]:
        key, _, value = field.partition("=")
        if not value:
            raise CheckError(f"{cell}: parameter not understood: {field}")
        parameters[key.lower()] = value
    drain, gate, source, bulk = fields[1:5]
    return Device(fields[5], drain, gate, source, bulk, fields[0], parameters)


def read_subckt(subckts, cell):
    if cell not in subckts:
        raise CheckError(f"{cell}: subcircuit not found in the kit's netlist")
    ports, cards = subckts[cell]
    return ports, [read_device(cell, fields) for fields in cards]


def write_subckt(cell, ports, devices):
    """Transistor subcircuit for the deck, keeping the sizes the model card takes."""
    lines = [f".subckt {cell} {' '.join(ports)}"]
    for device in devices:
        # CDL's nrd and nrs are no model parameters, the diffusion areas are computed
        unknown = set(device.parameters) - set(DEVICE_PARAMETERS) - {"nrd", "nrs"}
        if unknown:
            raise CheckError(f"{cell} {device.name}: parameters not read: {sorted(unknown)}")
        sizes = " ".join(f"{key}={device.parameters[key]}" for key in DEVICE_PARAMETERS
                         if key in device.parameters)
        lines.append(f"X{device.name} {device.drain} {device.gate} {device.source} {device.bulk} "
                     f"{device.model} {sizes}")
    lines.append(".ends")
    return lines


def first_stage_nodes(cell, pin, devices):
    """Nodes pulled up and down by a stage whose gates include the pin, through series stacks."""
    pull = {model: {} for model in MODELS}
    for device in devices:
        for node in (device.drain, device.source):
            pull[device.model].setdefault(node, []).append(device)
    nodes = []
    for start in devices:
        if start.gate != pin:
            continue
        # walk the pin's stack through transistors of its own type up to the output
        seen = {start.name}
        frontier = [node for node in (start.drain, start.source) if node not in SUPPLIES]
        while frontier:
            node = frontier.pop()
            if node in pull["sg13_lv_nmos"] and node in pull["sg13_lv_pmos"]:
                if node not in nodes:
                    nodes.append(node)
                continue
            for device in pull[start.model].get(node, []):
                if device.name in seen:
                    continue
                seen.add(device.name)
                frontier += [other for other in (device.drain, device.source)
                             if other != node and other not in SUPPLIES]
    if not nodes:
        raise CheckError(f"{cell}: no stage output found on the gates of {pin}")
    return nodes


def trace_pin(subckts, top, pin):
    """Transistor-level subcircuits whose ports the macro pin reaches, with each port's macro net."""
    if top not in subckts:
        raise CheckError(f"{top}: subcircuit not found in the kit's netlist")
    if pin not in subckts[top][0]:
        raise CheckError(f"{top}: no pin {pin}")
    reached = []

    def descend(cell, net, path, nets):
        for fields in subckts[cell][1]:
            if "/" not in fields:
                if net in fields[1:-1]:
                    raise CheckError(f"{cell}: {pin} reaches a line that is not an instance: "
                                     f"{' '.join(fields)}")
                continue
            split = fields.index("/")
            if split != len(fields) - 2:
                raise CheckError(f"{cell}: instance not understood: {' '.join(fields)}")
            instance, connections, child = fields[0], fields[1:split], fields[-1]
            if net not in connections:
                continue
            if child not in subckts:
                raise CheckError(f"{cell} {instance}: subcircuit {child} not found")
            ports = subckts[child][0]
            if len(ports) != len(connections):
                raise CheckError(f"{cell} {instance}: {len(connections)} nets on {len(ports)} ports")
            mapped = {port: nets.get(connection, ".".join(path + [connection]))
                      for port, connection in zip(ports, connections)}
            leaf = not any("/" in card for card in subckts[child][1])
            for port, connection in zip(ports, connections):
                if connection != net:
                    continue
                if leaf:
                    reached.append((".".join(path + [instance]), child, port, mapped))
                else:
                    descend(child, port, path + [instance], mapped)

    descend(top, pin, [], {port: port for port in subckts[top][0]})
    if not reached:
        raise CheckError(f"{top}: {pin} reaches no transistor")
    return reached


def macro_stages(subckts, pin, ties, passes):
    stages = []
    leaves = {}
    for path, cell, port, nets in trace_pin(subckts, MACRO, pin):
        ports, devices = read_subckt(subckts, cell)
        leaves[cell] = (ports, devices)
        gates = {device.gate for device in devices}
        leaf_ties = {}
        for leaf_port, net in nets.items():
            if leaf_port in SUPPLIES:
                if net.rstrip("!") != leaf_port:
                    raise CheckError(f"{path} {leaf_port}: on {net}, not the macro's supply")
            elif net in ties:
                leaf_ties[leaf_port] = ties[net]
            elif leaf_port in gates and leaf_port != port:
                raise CheckError(f"{path} {leaf_port} ({net}): input has no enabling value")
        condition = ", ".join(f"{net}={value}" for net, value in ties.items())
        stages.append(Stage(cell, port, leaf_ties, ports, first_stage_nodes(cell, port, devices),
                            pin, f"{path} {port}, {condition}", passes))
    return stages, leaves


# DECKS

def write_deck(folder, corner, stages, subckts, kit, damage):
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
    for subckt in subckts:
        lines += subckt
    probes = []
    for index, stage in enumerate(stages):
        instance = f"x{index}"
        connections = []
        for port in stage.ports:
            if port == stage.pin:
                connections.append("in")
            elif port == "VDD":
                connections.append("vdd")
            elif port == "VSS":
                connections.append("0")
            elif port in stage.ties:
                connections.append("vdd" if stage.ties[port] else "0")
            else:
                connections.append(f"{instance}_{port.lower()}")
        lines.append(f"{instance} {' '.join(connections)} {stage.cell}")
        for node in stage.nodes:
            if damage == "flat":
                vector = "v(vdd)"
            elif node in stage.ports:
                vector = f"v({instance}_{node.lower()})"
            else:
                vector = f"v({instance}.{node.lower()})"
            probes.append((stage, node, vector))
    lines += [
        ".control",
        "set num_threads=1",
        f"dc vin 0 {vdd} {STEP}",
        "set wr_singlescale",
        "set wr_vecnames",
        f"wrdata curves.txt {' '.join(vector for _, _, vector in probes)}",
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

def measure(corner, stages, subckts, kit, work, ngspice, damage):
    name, _, vdd, _ = corner
    folder = work / name
    probes = write_deck(folder, corner, stages, subckts, kit, damage)
    run_deck(folder, ngspice)
    data = read_curves(folder, vdd, len(probes))
    rows = []
    for column, (stage, node, _) in enumerate(probes, start=1):
        vin, vout = data[:, 0], data[:, column]
        peak = numpy.max(numpy.abs(numpy.gradient(vout, vin)))
        if not stage.passes and peak < 1.0:
            rows.append((name, vdd, stage, node, None, None, None, peak))
            continue
        try:
            vil, vih, vm, sign = unity_gain_points(vin, vout, vdd)
        except CheckError as error:
            raise CheckError(f"{name} {stage.cell} {stage.label} ({node}): {error}")
        rows.append((name, vdd, stage, node, vil, vih, vm, sign))
    return rows


def report(rows, corners):
    print(f"{'corner':8} {'VDD':>5}  {'cell':17} {'pin':10} {'node':7} {'VIL/VDD':>8} "
          f"{'1-VIH/VDD':>9} {'VM/VDD':>7}")
    for name, vdd, stage, node, vil, vih, vm, sign in rows:
        note = f"  {stage.condition}" if stage.condition else ""
        if vil is None:
            print(f"{name:8} {vdd:5.2f}  {stage.cell:17} {stage.label:10} {node:7} "
                  f"{'blocked, peak gain':>26} {sign:.3f}{note}")
            continue
        polarity = "" if sign < 0 else " (non-inverting)"
        print(f"{name:8} {vdd:5.2f}  {stage.cell:17} {stage.label:10} {node:7} {vil / vdd:8.3f} "
              f"{1 - vih / vdd:9.3f} {vm / vdd:7.3f}{polarity}{note}")
    print()
    measured = [row for row in rows if row[4] is not None]
    groups = [(corner[0], [row for row in measured if row[0] == corner[0]]) for corner in corners]
    groups.append(("all", measured))
    for group, subset in groups:
        low = min(subset, key=lambda row: row[4] / row[1])
        high = min(subset, key=lambda row: 1 - row[5] / row[1])
        print(f"{group:8} minimum VIL/VDD {low[4] / low[1]:.3f} ({low[0]} {low[2].cell} {low[2].label}, "
              f"{low[3]}), minimum 1-VIH/VDD {1 - high[5] / high[1]:.3f} "
              f"({high[0]} {high[2].cell} {high[2].label}, {high[3]})")


DAMAGES = {
    "deck": "unknown model section",
    "flat": "probe tied to VDD",
    "expect": "wrong closed-form value in the extraction check",
    "netlist": "SRAM netlist missing",
    "select": "SRAM clock pins measured at the select value that blocks them",
}


def selftest(work):
    # each damaged run must exit non-zero, the undamaged extraction must pass
    extraction_check(0.0)
    failed = 0
    for damage in DAMAGES:
        command = [sys.executable, __file__, "--work", str(work / f"damage_{damage}"),
                   "--damage", damage]
        result = subprocess.run(command, capture_output=True, text=True)
        last = (result.stdout + result.stderr).strip().splitlines()[-1:] or ["(no output)"]
        if result.returncode == 0:
            print(f"FAIL damage {damage}: exited 0")
            failed += 1
        else:
            print(f"PASS damage {damage}: exit {result.returncode}, {last[0]}")
    print(f"selftest: {len(DAMAGES) - failed} passed, {failed} failed")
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
    parser.add_argument("--at-least", type=float,
                        help="fail where a margin, as a fraction of VDD, is below this noise limit")
    parser.add_argument("--damage", choices=list(DAMAGES),
                        help="; ".join(f"{key}: {value}" for key, value in DAMAGES.items()))
    arguments = parser.parse_args()
    work = arguments.work.resolve()

    if arguments.selftest:
        return selftest(work)

    try:
        extraction_check(0.01 if arguments.damage == "expect" else 0.0)
        ngspice = shutil.which("ngspice")
        if not ngspice:
            raise CheckError("ngspice not found on PATH")
        kit = kit_paths(arguments.damage)

        # standard cells
        library = read_subckts(kit["cells"].read_text())
        stages = []
        for cell, pin, ties in CELLS:
            ports, devices = read_subckt(library, cell)
            gates = {device.gate for device in devices}
            for port in ports:
                if port in gates and port != pin and port not in ties:
                    raise CheckError(f"{cell}: input {port} has no enabling value")
            stages.append(Stage(cell, pin, ties, ports, first_stage_nodes(cell, pin, devices),
                                pin, "", True))

        # SRAM clock pins, on the transistor subcircuits they reach
        macro = read_subckts(kit["sram"].read_text())
        leaves = {}
        for pin, ties, passes in MACRO_PINS:
            if arguments.damage == "select":
                ties = {net: 1 - value if net.endswith("BIST_EN") else value for net, value in ties.items()}
            found, cells = macro_stages(macro, pin, ties, passes)
            stages += found
            leaves.update(cells)
        subckts = [write_subckt(cell, *leaves[cell]) for cell in sorted(leaves)]

        corners = CORNERS + (SKEWED if arguments.skewed else [])
        rows = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = [pool.submit(measure, corner, stages, subckts, kit, work, ngspice, arguments.damage)
                    for corner in corners]
            for job in jobs:
                rows += job.result()
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        print(f"FAIL {error}")
        return 1

    report(rows, corners)
    if arguments.at_least is not None:
        measured = [row for row in rows if row[4] is not None]
        worst = min(min(row[4] / row[1], 1 - row[5] / row[1]) for row in measured)
        if worst < arguments.at_least:
            print(f"FAIL margin {worst:.3f} of VDD below the noise limit {arguments.at_least:.3f}")
            return 1
        print(f"PASS margin {worst:.3f} of VDD at least the noise limit {arguments.at_least:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
