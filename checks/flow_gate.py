#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

STAGES = ["2_floorplan", "3_place", "4_cts", "5_route", "5_2_eco", "6_final"]
# Messages of a constraint that names nothing, or does nothing.
NOT_FOUND = re.compile(r"\[WARNING STA-(0363|0366|0367|0368|0471|0472|0473)\]")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--upto", default=None, help="the last stage that must exist")
    options = parser.parse_args()

    folder = pathlib.Path(options.build) / options.level
    reached = [stage for stage in STAGES if (folder / f"{stage}.metrics").exists()]
    failures = []
    if not reached:
        print(f"FAIL {options.level}: no stage figures in {folder}")
        return 1
    last = reached[-1]
    if options.upto and options.upto not in reached:
        failures.append(f"stage {options.upto} not reached (last {last})")

    figures = {}
    for line in (folder / f"{last}.metrics").read_text().splitlines():
        name, value = line.split(maxsplit=1)
        figures[name] = value
    print(f"{options.level} {last}: " + ", ".join(f"{name} {value}" for name, value in figures.items()))

    for name, value in figures.items():
        if value == "unknown":
            failures.append(f"{name} could not be measured")

    def number(name):
        value = figures.get(name)
        try:
            return float(value)
        except (TypeError, ValueError):
            return None

    for name in ["unconstrained_endpoints", "illegal_placement", "supply_faults",
                 "unrouted_nets", "router_violations", "antenna_violations", "wiring_faults",
                 "unbuffered_input_ports", "unbuffered_output_ports"]:
        value = number(name)
        if value is not None and value > 0:
            failures.append(f"{name} {figures[name]}")

    stage_index = STAGES.index(last)
    pending = pending_keys(pathlib.Path(options.pending))
    setup = number("setup_wns_ns")
    if setup is None:
        failures.append("no setup slack")
    elif setup < 0 and f"flow_setup_{options.level}" not in pending:
        failures.append(f"setup WNS {setup} ns, not listed as flow_setup_{options.level}")
    hold = number("hold_wns_ns")
    if stage_index >= STAGES.index("4_cts"):
        if hold is None:
            failures.append("no hold slack")
        elif hold < 0 and f"flow_hold_{options.level}" not in pending:
            failures.append(f"hold WNS {hold} ns, not listed as flow_hold_{options.level}")
    if stage_index >= STAGES.index("5_route") and "router_violations" not in figures:
        failures.append("no router violation count")

    for stage in reached:
        log = folder / f"{stage}.log"
        if not log.exists():
            failures.append(f"{stage}: no log")
            continue
        unmatched = [line.strip() for line in log.read_text(errors="replace").splitlines() if NOT_FOUND.search(line)]
        if unmatched:
            failures.append(f"{stage}: {len(unmatched)} constraints match nothing ({unmatched[0]})")

    for failure in failures:
        print(f"FAIL {options.level}: {failure}")
    print(f"flow gate {options.level}: {'PASS' if not failures else 'FAIL'} at {last}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
