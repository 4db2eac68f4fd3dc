#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import pathlib
import re
import sys

# DEF orientation of a partition at the top, and the source set of its own run
SOURCE_SET = {"N": "r0", "FS": "r0", "FN": "my", "S": "my"}
STEP = 1.0  # um, integration step along a strap


class Failure(Exception):
    pass


# SIGN-OFF FILES
def need(path, what):
    if not path.is_file():
        raise Failure(f"no {what} {path}")
    return path


def supply_volts(run, net):
    log = need(run / "ir" / f"{net}.log", "IR log")
    found = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", log.read_text(), re.M)
    if not found:
        raise Failure(f"{log} states no supply voltage")
    return float(found[1])


def sheet_resistances(run, net):
    script = need(run / "ir" / f"{net}.tcl", "IR script")
    found = re.search(r"^set ::so::ohms \[list (.*)\]$", script.read_text(), re.M)
    if not found:
        raise Failure(f"{script} gives no layer resistances")
    words = re.findall(r'"([^"]*)"', found[1])
    return {layer: float(value) for layer, value in zip(words[::2], words[1::2])}


def instance_watts(run, net, names):
    script = need(run / "ir" / f"{net}.tcl", "IR script")
    found = re.search(r"^set ::so::watts \[list (.*)\]$", script.read_text(), re.M)
    if not found:
        raise Failure(f"{script} gives no instance power")
    words = re.findall(r'"([^"]*)"', found[1])
    watts = dict(zip(words[::2], words[1::2]))
    return {name: float(watts.get(name, 0.0)) for name in names}


def own_power(run):
    path = need(run / "report.json", "sign-off report")
    try:
        return json.loads(path.read_text())["figures"]["power_mw"] / 1e3
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{path} gives no power_mw")


def voltages(run, net):
    path = need(run / "ir" / f"{net}.voltage.csv", "voltage file")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if missing := {"Instance", "Terminal", "Voltage"} - set(reader.fieldnames or ()):
            raise Failure(f"{path} lacks the column(s) {', '.join(sorted(missing))}")
        try:
            rows = [(row["Instance"].replace("\\", ""), row["Terminal"], float(row["Voltage"])) for row in reader]
        except (TypeError, ValueError):
            raise Failure(f"{path} has an unreadable row")
    if not rows:
        raise Failure(f"{path} holds no pin")
    return rows


def segments(run, net):
    path = need(run / "ir" / f"{net}.current.csv", "current file")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, [])
        columns = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
        if missing := [name for name in columns if name not in header]:
            raise Failure(f"{path} lacks the column(s) {', '.join(missing)}")
        picks = [header.index(name) for name in columns]
        rows = []
        for row in reader:
            try:
                fields = [row[pick] for pick in picks]
                rows.append((fields[0], float(fields[1]), float(fields[2]),
                             fields[3], float(fields[4]), float(fields[5]), abs(float(fields[6]))))
            except (IndexError, ValueError):
                raise Failure(f"{path} has an unreadable row: {','.join(row)}")
    if not rows:
        raise Failure(f"{path} holds no segment")
    return rows


def loads(run):
    path = need(run / "power" / "instances.tsv", "power table")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if missing := {"instance", "total_w"} - set(reader.fieldnames or ()):
            raise Failure(f"{path} lacks the column(s) {', '.join(sorted(missing))}")
        try:
            drawing = {row["instance"] for row in reader if float(row["total_w"]) > 0}
        except (TypeError, ValueError):
            raise Failure(f"{path} has an unreadable row")
    if not drawing:
        raise Failure(f"{path} has no instance that draws power")
    return drawing


def layout(run):
    path = need(run / "layout" / "final.def", "layout")
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    instances = {name: (master, int(x) / units, int(y) / units, orientation) for name, master, x, y, orientation in re.findall(
        r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M)}
    stripes = collections.defaultdict(list)
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    for block in re.split(r"\n\s*-\s+", special)[1:]:
        net = block.split()[0]
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 == x1:
                stripes[net, layer].append((int(x0) / units, int(width) / units, int(y0) / units, int(y1) / units))
    return die, instances, stripes


# STRAP MODEL
GROUP_GAP = 20.0  # um: pieces of one strap stand closer than this, straps hundreds apart


def strap_groups(stripes):
    """Upright pieces of one strap as one strap: (centre, summed width, bottom, top, half span).

    A strap is drawn as pieces side by side with slots between them and bars
    across them. The pieces' summed width carries the current along the strap;
    the bars, which add to it only over their own height, are left out.
    """
    groups = []
    for x, width, y0, y1 in sorted(stripes):
        left, right = x - width / 2, x + width / 2
        if groups and left - groups[-1]["right"] <= GROUP_GAP:
            group = groups[-1]
            group["right"] = max(group["right"], right)
            group["width"] += width
            group["bottom"] = min(group["bottom"], y0, y1)
            group["top"] = max(group["top"], y0, y1)
        else:
            groups.append({"left": left, "right": right, "width": width,
                           "bottom": min(y0, y1), "top": max(y0, y1)})
    return [((group["left"] + group["right"]) / 2, group["width"], group["bottom"], group["top"],
             (group["right"] - group["left"]) / 2) for group in groups]


def local_point(instance, size, x, y):
    """Partition coordinates of a top point, for the DEF orientations of the placement."""
    _, left, low, orientation = instance
    width, height = size
    local_x = x - left if orientation in ("N", "FS") else left + width - x
    local_y = y - low if orientation in ("N", "FN") else low + height - y
    return local_x, local_y


def landing_drop(strap, partition, instance, size, die, profile, passing, ohms, contract_width):
    """Worst drop on one top strap over the partition, fed from the near die edge only.

    The strap carries the partition's load as its own run drew it from the
    contract strap below, plus what passes on into the arm. TopMetal1 under the
    strap is taken in parallel over the partition's height.
    """
    x, width, bottom, top = strap[:4]
    _, left, low, orientation = instance
    height = size[1]
    from_south = low - die[1] <= die[3] - (low + height)
    edge = die[1] if from_south else die[3]
    if abs(bottom - edge) > 1e-3 and abs(top - edge) > 1e-3:
        raise Failure(f"the strap at x = {x:g} does not reach the die edge beside {partition}")
    near, far = (low, low + height) if from_south else (low + height, low)
    per_um = 1.0 / (width / ohms["TopMetal2"] + contract_width / ohms["TopMetal1"])
    edge_run = abs(near - edge) * ohms["TopMetal2"] / width

    # Load left beyond each distance from the near edge of the partition
    length = abs(far - near)
    beyond = [0.0] * (int(length / STEP) + 2)
    for local_y, current in profile:
        y = low + local_y if orientation in ("N", "FN") else low + height - local_y
        bin_ = min(int(abs(y - near) / STEP), len(beyond) - 1)
        beyond[bin_] += current
    total = passing + sum(beyond)
    volts = edge_run * total
    for amount in beyond:
        total -= amount
        volts += per_um * STEP * max(total, 0.0)
    return volts


def main():
    parser = argparse.ArgumentParser(
        description="Drop from the top's feed points to the partitions' cells: the top's strap drop to the far end of "
                    "each partition's landing plus the partition's own worst drop, with the source set of its placement.")
    parser.add_argument("top", type=pathlib.Path, help="sign-off run folder of the top (power and ir)")
    parser.add_argument("--r0", type=pathlib.Path, required=True, help="partition run fed on the R0 straps")
    parser.add_argument("--my", type=pathlib.Path, required=True, help="partition run fed on the MY straps")
    parser.add_argument("--master", default="xpic_beam")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="peak multiplier of the budget")
    parser.add_argument("--budget", type=float, default=2.0, help="percent of the supply at the peak multiplier")
    options = parser.parse_args()
    runs = {"r0": options.r0, "my": options.my}

    try:
        die, instances, top_stripes = layout(options.top)
        placed = {name: instance for name, instance in instances.items() if instance[0] == options.master}
        if not placed:
            raise Failure(f"the top places no {options.master}")
        if unknown := [name for name, instance in placed.items() if instance[3] not in SOURCE_SET]:
            raise Failure(f"{', '.join(unknown)} placed in an orientation that no source set covers")
        own_die, _, own_stripes = layout(options.r0)
        size = (own_die[2] - own_die[0], own_die[3] - own_die[1])

        # The ground net's log gives 0 V, so every drop is taken against the power net's supply
        volts = max(supply_volts(options.top, net) for net in options.nets)
        if volts <= 0:
            raise Failure("no net of the top has a supply voltage above 0 V")
        drawing = {name: loads(run) for name, run in runs.items()}
        rows = []
        for net in options.nets:
            ohms = sheet_resistances(options.top, net)
            if missing := {"TopMetal1", "TopMetal2"} - ohms.keys():
                raise Failure(f"no resistance for {', '.join(sorted(missing))}")
            # Sign-off finds a partition's own power only through its GDS, so a
            # top run can silently take Liberty's figure instead.
            expected = min(own_power(run) for run in runs.values())
            for name, watts in instance_watts(options.top, net, placed).items():
                if watts < 0.98 * expected:
                    raise Failure(f"the top's IR gives {name} {1e3 * watts:.4g} mW, not the {1e3 * expected:.4g} mW of its own run")
            landing = {name: voltage for name, terminal, voltage in voltages(options.top, net)
                       if name in placed and terminal == net}
            top_segments = segments(options.top, net)

            own, profiles = {}, {}
            for name, run in runs.items():
                if abs(supply_volts(run, net) - supply_volts(options.top, net)) > 1e-6:
                    raise Failure(f"{run} runs {net} at another voltage than the top")
                cells = [row for row in voltages(run, net) if row[0] in drawing[name]]
                if not cells:
                    raise Failure(f"{run}: no cell that draws power has a {net} voltage")
                worst = max(cells, key=lambda row: volts - row[2] if net != "VSS" else row[2])
                own[name] = (volts - worst[2] if net != "VSS" else worst[2], worst[0])
                profiles[name] = [(x, y, current) for layer0, x, y, layer1, _, _, current in segments(run, net)
                                  if {layer0, layer1} == {"Metal5", "TopMetal1"}]

            contract = [stripe for stripe in own_stripes[net, "TopMetal1"]]
            for partition, instance in sorted(placed.items()):
                if partition not in landing:
                    raise Failure(f"the top's {net} voltage file has no pin {net} of {partition}")
                chosen = SOURCE_SET[instance[3]]
                left = instance[1]
                over = [strap for strap in strap_groups(top_stripes[net, "TopMetal2"]) if left < strap[0] < left + size[0]]
                if not over:
                    raise Failure(f"no TopMetal2 strap of {net} crosses {partition}")
                worst_strap = (0.0, None)
                for strap in over:
                    local_x, _ = local_point(instance, size, strap[0], instance[2])
                    below = [stripe for stripe in contract if abs(stripe[0] - local_x) <= stripe[1] / 2]
                    if not below:
                        raise Failure(f"{partition} has no {net} TopMetal1 strap under the strap at x = {strap[0]:g}")
                    contract_width = max(stripe[1] for stripe in below)
                    profile = [(y, current) for x, y, current in profiles[chosen] if abs(x - local_x) <= contract_width / 2]
                    if not profile:
                        raise Failure(f"the {chosen} run of the partition draws no {net} current at x = {local_x:g}")
                    inner = instance[2] + size[1] if instance[2] - die[1] <= die[3] - (instance[2] + size[1]) else instance[2]
                    passing = sum(current for layer0, x0, y0, layer1, x1, y1, current in top_segments
                                  if layer0 == layer1 == "TopMetal2" and abs(x0 - strap[0]) <= strap[4]
                                  and abs(x1 - strap[0]) <= strap[4] and min(y0, y1) < inner <= max(y0, y1))
                    drop = landing_drop(strap, partition, instance, size, die, profile, passing, ohms, contract_width)
                    worst_strap = max(worst_strap, (drop, strap[0]))
                top_file = volts - landing[partition] if net != "VSS" else landing[partition]
                inner_drop, cell = own[chosen]
                rows.append((net, partition, instance[3], chosen, top_file, *worst_strap, inner_drop, cell))
    except Failure as failure:
        print(f"FAIL {failure}")
        return 2

    print(f"{'net':4} {'partition':9} {'orient':6} {'sources':7} {'file mV':>7} {'strap mV':>8} {'at x':>8} "
          f"{'own mV':>7} {'sum %':>6} {f'x{options.scale:g} %':>7}  worst cell of the partition's own run")
    worst, failed = 0.0, []
    for net, partition, orientation, chosen, top_file, strap_drop, strap_x, inner_drop, cell in rows:
        total = 100 * (strap_drop + inner_drop) / volts
        scaled = total * options.scale
        worst = max(worst, scaled)
        line = (f"{net:4} {partition:9} {orientation:6} {chosen:7} {1e3 * top_file:7.2f} {1e3 * strap_drop:8.2f} "
                f"{strap_x:8.2f} {1e3 * inner_drop:7.2f} {total:6.3f} {scaled:7.3f}  {cell}")
        print(line)
        if scaled > options.budget:
            failed.append(line)
    for line in failed:
        print("FAIL " + line)
    print(f"FIGURE flat_ir_drop_pct {worst:.3f}")
    print(("FAIL" if failed else "PASS") + f" flat drop: worst {worst:.3f}% at {options.scale:g} times the workload "
          f"(budget {options.budget:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
