#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

# The reset and cone walks recurse once per cell on the flattened top.
sys.setrecursionlimit(100000)

TOP = "xpic_top"
RESETS = {"rst_n": 0, "ring_rst_n": 0}  # asserted level
STATIC = {"test_mode": 0}  # held in function
CLOCK_GATE = "sg13g2_slgcp_1"

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff",
         "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$ff"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
STORAGE = FLOPS | LATCHES
BITWISE = {"$and", "$or", "$xor", "$xnor"}
CARRY = {"$add", "$sub", "$neg", "$mul"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--detail", help="write every crossing bit pair to this file")
options = parser.parse_args()

module = json.load(open(options.netlist))["modules"][TOP]
cells = module["cells"]
memories = module.get("memories", {})
warnings = collections.Counter()


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    return int(value, 2) if value not in (None, "") else default


def is_input(cell, port):
    return cell["port_directions"].get(port) == "input"


# DRIVERS AND NAMES
driver = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "output":
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    driver[bit] = (name, port, index)

port_of = {}
for name, port in module["ports"].items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            port_of[bit] = (name, index)

bit_names = collections.defaultdict(list)
for name, net in module["netnames"].items():
    if net.get("hide_name"):
        continue
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            bit_names[bit].append(name)


def storage_name(cell_name, cell):
    if cell["type"] in ("$memwr_v2", "$memrd_v2"):
        return cell["parameters"]["MEMID"].lstrip("\\")
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    names = [net for bit in cell["connections"].get("Q", []) for net in bit_names.get(bit, [])]
    return min(names, key=len) if names else cell_name


# ASYNCHRONOUS CONTROLS
# [(bit, asserted level, values)], where values gives every Q bit's value
# (None when unknown) or, for set and clear, a dict of the one bit it acts on.
def async_controls(cell):
    kind = cell["type"]
    connections = cell["connections"]
    if kind in ("$adff", "$adffe"):
        value = cell["parameters"]["ARST_VALUE"][::-1]
        return [(connections["ARST"][0], parameter(cell, "ARST_POLARITY"),
                 [int(c) if c in "01" else None for c in value])]
    if kind in ("$aldff", "$aldffe"):
        values = [int(b) if b in ("0", "1") else None for b in connections["AD"]]
        if None in values:
            warnings["async load with data (treated as reset, value unknown)"] += 1
        return [(connections["ALOAD"][0], parameter(cell, "ALOAD_POLARITY"), values)]
    if kind in ("$dffsr", "$dffsre"):
        controls = []
        for i in range(parameter(cell, "WIDTH", 1)):
            controls.append((connections["SET"][i], parameter(cell, "SET_POLARITY"), {i: 1}))
            controls.append((connections["CLR"][i], parameter(cell, "CLR_POLARITY"), {i: 0}))
        return controls
    return []


def reset_bits(cell, index):
    return [(bit, level) for bit, level, values in async_controls(cell)
            if not isinstance(values, dict) or index in values]


# RESET ASSERTION SETS
# Three-valued evaluation with one raw reset asserted, test_mode at 0 and
# everything else unknown. A flop whose own reset evaluates asserted shows its
# reset value, so a synchronizer's output counts with its raw reset.
class Evaluator:
    def __init__(self, reset):
        self.reset = reset
        self.memo = {}
        self.active = set()

    def value(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return None
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.active:
            warnings["loop in reset cone"] += 1
            return None
        self.active.add(bit)
        result = self.compute(bit)
        self.active.discard(bit)
        self.memo[bit] = result
        return result

    def compute(self, bit):
        if bit in port_of:
            name, _ = port_of[bit]
            if name == self.reset:
                return RESETS[name]
            return STATIC.get(name)
        if bit not in driver:
            return None
        name, _, index = driver[bit]
        cell = cells[name]
        if cell["type"] in STORAGE:
            for control, level, values in async_controls(cell):
                if isinstance(values, dict):
                    if index in values and self.value(control) == level:
                        return values[index]
                elif self.value(control) == level:
                    return values[index]
            return None
        return self.combinational(cell, index)

    def combinational(self, cell, index):
        kind = cell["type"]
        connections = cell["connections"]

        def operand(letter, i):
            bits = connections[letter]
            if i < len(bits):
                return self.value(bits[i])
            if parameter(cell, letter + "_SIGNED"):
                return self.value(bits[-1])
            return 0

        def whole(letter):
            return [self.value(b) for b in connections[letter]]

        def truth(letter):
            values = whole(letter)
            return 1 if 1 in values else (0 if all(v == 0 for v in values) else None)

        if kind in ("$not", "$pos", "$buf"):
            a = operand("A", index)
            return a if kind != "$not" or a is None else 1 - a
        if kind in BITWISE:
            a, b = operand("A", index), operand("B", index)
            if kind == "$and":
                return 0 if 0 in (a, b) else (1 if a == b == 1 else None)
            if kind == "$or":
                return 1 if 1 in (a, b) else (0 if a == b == 0 else None)
            if None in (a, b):
                return None
            return a ^ b if kind == "$xor" else 1 - (a ^ b)
        if kind == "$mux":
            select = self.value(connections["S"][0])
            a, b = self.value(connections["A"][index]), self.value(connections["B"][index])
            if select == 0:
                return a
            if select == 1:
                return b
            return a if a == b else None
        if index != 0:
            return 0 if kind.startswith(("$logic", "$reduce", "$eq", "$ne")) else None
        if kind in ("$reduce_or", "$reduce_bool", "$logic_not"):
            result = truth("A")
            if kind == "$logic_not" and result is not None:
                result = 1 - result
            return result
        if kind == "$reduce_and":
            values = whole("A")
            return 0 if 0 in values else (1 if all(v == 1 for v in values) else None)
        if kind in ("$logic_and", "$logic_or"):
            a, b = truth("A"), truth("B")
            if kind == "$logic_and":
                return 0 if 0 in (a, b) else (1 if a == b == 1 else None)
            return 1 if 1 in (a, b) else (0 if a == b == 0 else None)
        warnings["reset cone through %s (unknown)" % kind] += 1
        return None


evaluators = {reset: Evaluator(reset) for reset in RESETS}
set_memo = {}


def assertion_set(bit, level):
    if (bit, level) not in set_memo:
        set_memo[(bit, level)] = frozenset(reset for reset, evaluator in evaluators.items()
                                           if evaluator.value(bit) == level)
    return set_memo[(bit, level)]


def reset_set(cell, index):
    resets = set()
    for bit, level in reset_bits(cell, index):
        resets |= assertion_set(bit, level)
    return frozenset(resets)


# STRUCTURAL CONE
# The cone of a bit stops at flops, latches, memories, macros and ports. Only
# the flops and reset ports that some raw reset asserts are kept as sources.
def comb_inputs(cell, index):
    kind = cell["type"]
    connections = cell["connections"]

    def operand(letter, i):
        bits = connections[letter]
        if i < len(bits):
            return [bits[i]]
        if parameter(cell, letter + "_SIGNED") and bits:
            return [bits[-1]]
        return []

    if kind in ("$not", "$pos", "$buf"):
        return operand("A", index)
    if kind in BITWISE:
        return operand("A", index) + operand("B", index)
    if kind == "$mux":
        return [connections["A"][index], connections["B"][index], connections["S"][0]]
    if kind == "$pmux":
        width = parameter(cell, "WIDTH")
        cases = len(connections["S"])
        return ([connections["A"][index]] + [connections["B"][k * width + index] for k in range(cases)]
                + list(connections["S"]))
    if kind in CARRY:
        inputs = []
        for letter in ("A", "B"):
            if letter in connections:
                bits = connections[letter]
                inputs += bits[:index + 1]
                if parameter(cell, letter + "_SIGNED") and index >= len(bits) and bits:
                    inputs.append(bits[-1])
        return inputs
    return [b for port, bits in connections.items() if is_input(cell, port) for b in bits]


def source_key(bit):
    if bit in port_of:
        name, index = port_of[bit]
        return (frozenset([name]), ("port", name, index)) if name in RESETS else None
    if bit not in driver:
        return None
    name, _, index = driver[bit]
    if cells[name]["type"] in STORAGE:
        resets = reset_set(cells[name], index)
        return (resets, ("flop", name, index)) if resets else None
    return None


def is_stop(bit):
    if bit in port_of or bit not in driver:
        return True
    kind = cells[driver[bit][0]]["type"]
    return kind in STORAGE or not kind.startswith("$")


source_memo = {}


def sources(bit):
    if not isinstance(bit, int):
        return frozenset()
    if bit in source_memo:
        return source_memo[bit]
    stack = [(bit, False)]
    on_stack = set()
    while stack:
        current, expanded = stack.pop()
        if current in source_memo:
            continue
        if is_stop(current):
            key = source_key(current)
            source_memo[current] = frozenset([key]) if key else frozenset()
            continue
        name, _, index = driver[current]
        cell = cells[name]
        if cell["type"] == "$memrd_v2" and parameter(cell, "CLK_ENABLE"):
            source_memo[current] = frozenset()
            continue
        inputs = [b for b in comb_inputs(cell, index) if isinstance(b, int)]
        if not expanded:
            on_stack.add(current)
            stack.append((current, True))
            for b in inputs:
                if b not in source_memo:
                    if b in on_stack:
                        warnings["combinational loop"] += 1
                        continue
                    stack.append((b, False))
        else:
            on_stack.discard(current)
            found = set()
            for b in inputs:
                found |= source_memo.get(b, frozenset())
            source_memo[current] = frozenset(found)
    return source_memo[bit]


# GATED CLOCKS
def clock_enables(bit, seen=None):
    seen = seen if seen is not None else set()
    if not isinstance(bit, int) or bit in seen or bit not in driver:
        return []
    seen.add(bit)
    name, _, index = driver[bit]
    cell = cells[name]
    if cell["type"] == CLOCK_GATE:
        return list(cell["connections"]["GATE"]) + clock_enables(cell["connections"]["CLK"][0], seen)
    if cell["type"] in STORAGE or not cell["type"].startswith("$"):
        warnings["clock from storage or macro output"] += 1
        return []
    warnings["clock through %s" % cell["type"]] += 1
    enables = []
    for b in comb_inputs(cell, index):
        enables += clock_enables(b, seen)
    return enables


# DESTINATIONS
# (name, bit, own reset set, data bits, clock bit, cell type)
destinations = []
for name, cell in cells.items():
    kind = cell["type"]
    connections = cell["connections"]
    if kind in STORAGE:
        label = storage_name(name, cell)
        # Reset synchronizers and the first stage of every data synchronizer
        # are left out, because they are meant to take a crossing.
        source_file = cell["attributes"].get("src", "").split(":")[0]
        if source_file.endswith("xpic_reset_sync.sv"):
            continue
        if source_file.endswith("xpic_sync.sv") and label.endswith(".meta"):
            continue
        shared = [b for port in ("EN", "SRST", "CE") if port in connections for b in connections[port]]
        for index in range(len(connections["Q"])):
            data = [connections["D"][index]] if "D" in connections else []
            if kind in ("$aldff", "$aldffe") and connections["AD"][index] not in ("0", "1"):
                data.append(connections["AD"][index])
            destinations.append((label, index, reset_set(cell, index), data + shared,
                                 connections.get("CLK", [None])[0], kind))
    elif kind == "$memwr_v2":
        label = storage_name(name, cell)
        clock = connections["CLK"][0] if parameter(cell, "CLK_ENABLE") else None
        for index, bit in enumerate(connections["DATA"]):
            data = [bit, connections["EN"][index]] + list(connections["ADDR"])
            destinations.append((label, index, frozenset(), data, clock, kind))
    elif kind == "$memrd_v2" and parameter(cell, "CLK_ENABLE"):
        warnings["clocked memory read port"] += 1
        label = storage_name(name, cell) + ".rd"
        for index in range(len(connections["DATA"])):
            data = list(connections["ADDR"]) + list(connections["EN"])
            destinations.append((label, index, frozenset(), data, connections["CLK"][0], kind))
    elif not kind.startswith("$") and kind != CLOCK_GATE:
        # Every macro input but its clocks is a destination without reset.
        for port, bits in connections.items():
            if not is_input(cell, port) or port.endswith("CLK"):
                continue
            for index, bit in enumerate(bits):
                destinations.append(("%s.%s" % (name, port), index, frozenset(), [bit], None, kind))

if not destinations:
    sys.exit("%s: no flops, memories or macros in %s" % (options.netlist, TOP))

# CROSSINGS
groups = collections.defaultdict(lambda: [set(), set()])
detail = []
for label, index, own, data, clock, kind in destinations:
    found = set()
    for bit in data + clock_enables(clock):
        for resets, source in sources(bit):
            for reset in resets - own:
                found.add((reset, source))
    for reset, (source_kind, source_name, source_index) in found:
        if source_kind == "port":
            source_label = "port " + source_name
        else:
            source_label = storage_name(source_name, cells[source_name])
        groups[(reset, source_label, label)][0].add(source_index)
        groups[(reset, source_label, label)][1].add(index)
        detail.append("%s: %s[%d] -> %s[%d] (%s, own %s)" % (reset, source_label, source_index, label, index, kind,
                                                            ",".join(sorted(own)) or "none"))

# FOLDED LISTING
# The four partitions and every generate index fold into one row, which sums
# the source bits, destination bits (times words for a memory) and pairs.
def fold(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"u_beam\d", "u_beam*", name))


folded = collections.defaultdict(lambda: [0, 0, 0])
for (reset, source_label, label), (source_bits, destination_bits) in groups.items():
    words = int(memories[label]["size"]) if label in memories else 1
    row = folded[(reset, fold(source_label), fold(label))]
    row[0] += len(source_bits)
    row[1] += len(destination_bits) * words
    row[2] += 1

print("%-11s %-44s %-48s %6s %6s %5s" % ("reset", "source", "destination", "src", "dst", "pairs"))
for key, row in sorted(folded.items()):
    print("%-11s %-44s %-48s %6d %6d %5d" % (key + tuple(row)))
print("# folded groups %d" % len(folded))

for text, count in sorted(warnings.items()):
    print("warning: %s (%d)" % (text, count), file=sys.stderr)

if options.detail:
    with open(options.detail, "w") as handle:
        handle.write("\n".join(sorted(detail)) + "\n")
