#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

import numpy

EPS0 = 8.8541878128e-3  # fF/um
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
ITF = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf")
FLOW_RULES = "/opt/orfs/flow/platforms/ihp-sg13g2/IHP_rcx_patterns.rules"
KIT_RULES = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.nom.magic.rules")

# OpenRCX numbers its routing layers from 1, with 0 for the substrate
RULES_LAYER = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5,
               "TopMetal1": 6, "TopMetal2": 7}
ABOVE = {"Metal1": "Metal2", "Metal2": "Metal3", "Metal3": "Metal4", "Metal4": "Metal5",
         "Metal5": "TopMetal1"}
BELOW = {value: key for key, value in ABOVE.items()}

SPACINGS = [0.22, 0.28, 0.56, 0.76, 1.26, 2.5]
WIDE_SPACINGS = [0.56, 0.76]
UPPER_SPACINGS = [0.28, 1.26]
HALF_WIDTH = 30.0  # um, side walls of the field domain


class InputError(Exception):
    pass


# ITF STACK

ITF_KEYS = {"THICKNESS", "ER", "WMIN", "SMIN", "RPSQ", "LAYER_TYPE", "FROM", "TO", "AREA", "RPV"}


def read_itf(path):
    if not os.path.isfile(path):
        raise InputError(f"ITF file not found: {path}")
    entries = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("$"):
                continue
            if re.fullmatch(r"TECHNOLOGY\s*=\s*\S+", line):
                continue
            match = re.fullmatch(r"(DIELECTRIC|CONDUCTOR|VIA)\s+(\S+)\s*\{(.*)\}", line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed ITF line: {line}")
            kind, name, body = match.groups()
            fields = {}
            for token in body.split():
                pair = token.split("=")
                if len(pair) != 2 or pair[0] not in ITF_KEYS:
                    raise InputError(f"{path}:{number}: unparsed ITF field {token!r}")
                fields[pair[0]] = pair[1]
            try:
                if kind == "DIELECTRIC":
                    entries.append((kind, name, float(fields["THICKNESS"]), float(fields["ER"])))
                elif kind == "CONDUCTOR":
                    entries.append((kind, name, float(fields["THICKNESS"]), float(fields["WMIN"])))
            except (KeyError, ValueError) as error:
                raise InputError(f"{path}:{number}: bad or missing field {error} in: {line}")
    return Stack(entries)


class Stack:
    """Layers bottom up. Only dielectrics add height, as in the ITF convention, so a
    conductor sits on the dielectric listed below it and is embedded in those above."""

    def __init__(self, entries):
        self.dielectrics = []  # (bottom, top, er, name)
        self.conductors = {}  # name -> (bottom, top, wmin)
        height = 0.0
        for kind, name, thickness, value in reversed(entries):
            if kind == "DIELECTRIC":
                self.dielectrics.append((height, height + thickness, value, name))
                height += thickness
            else:
                self.conductors[name] = (height, height + thickness, value)
        self.top = height
        for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "GatPoly"):
            if name not in self.conductors:
                raise InputError(f"ITF has no conductor {name}")
        # Ground plane at the top of the field oxide, where Activ and GatPoly start,
        # which stands for a cell area full of diffusion and poly below the wires.
        self.ground = self.conductors["GatPoly"][0]

    def permittivity(self, z):
        for bottom, top, er, _ in self.dielectrics:
            if bottom <= z < top:
                return er
        raise InputError(f"no dielectric at z={z:.3f} um")

    def interfaces(self):
        points = {self.top}
        for bottom, top, _, _ in self.dielectrics:
            points.update((bottom, top))
        return sorted(point for point in points if point >= self.ground)


# GRID

def axis(low, high, keys, core_low, core_high, step, growth, largest):
    """Node coordinates from low to high through every key, with spacing `step` inside
    the core interval growing linearly with the distance from it, up to `largest`."""
    keys = sorted({low, high} | {key for key in keys if low < key < high})
    nodes = [low]
    for start, end in zip(keys, keys[1:]):
        samples = numpy.linspace(start, end, 401)
        distance = numpy.maximum(0.0, numpy.maximum(core_low - samples, samples - core_high))
        density = 1.0 / numpy.minimum(largest, step + growth * distance)
        cumulative = numpy.concatenate(([0.0], numpy.cumsum(0.5 * (density[1:] + density[:-1])
                                                            * numpy.diff(samples))))
        count = max(1, int(numpy.ceil(cumulative[-1] - 1e-9)))
        targets = numpy.linspace(0.0, cumulative[-1], count + 1)[1:]
        nodes.extend(numpy.interp(targets, cumulative, samples))
        nodes[-1] = end
    return numpy.array(nodes)


# FIELD SOLVER

class Solution:
    def __init__(self, charges, nodes, iterations, balance):
        self.charges = charges
        self.nodes = nodes
        self.iterations = iterations
        self.balance = balance


def solve(stack, conductors, victim, step, growth=0.25, largest=1.5, half_width=HALF_WIDTH,
          core_x=None, core_z=None):
    """conductors: name -> (x0, x1, z0, z1); the bottom boundary is the substrate.
    Returns the charge per um on every conductor, in fF/um, with the victim at 1 V."""
    xkeys = [0.0]
    zkeys = list(stack.interfaces())
    for x0, x1, z0, z1 in conductors.values():
        xkeys += [x0, x1]
        zkeys += [z0, z1]
    vx0, vx1, vz0, vz1 = conductors[victim]
    if core_x is None:
        core_x = (vx0 - 1.0, vx1 + 1.0)
    if core_z is None:
        core_z = (vz0 - 0.6, vz1 + 0.6)
    x = axis(-half_width, half_width, xkeys, core_x[0], core_x[1], step, growth, largest)
    z = axis(stack.ground, stack.top, zkeys, core_z[0], core_z[1], step, growth, largest)

    # Cell permittivity varies with height only
    dx = numpy.diff(x)
    dz = numpy.diff(z)
    eps = numpy.array([stack.permittivity(0.5 * (z[k] + z[k + 1])) for k in range(len(dz))])
    nx, nz = len(x), len(z)

    # Edge conductances of the finite-volume stencil, zero flux through the open sides and top
    weight_z = numpy.zeros(nz)
    weight_z[:-1] += 0.5 * eps * dz
    weight_z[1:] += 0.5 * eps * dz
    cx = weight_z[None, :] / dx[:, None]
    weight_x = numpy.zeros(nx)
    weight_x[:-1] += 0.5 * dx
    weight_x[1:] += 0.5 * dx
    cz = weight_x[:, None] * (eps / dz)[None, :]
    diagonal = numpy.zeros((nx, nz))
    diagonal[:-1, :] += cx
    diagonal[1:, :] += cx
    diagonal[:, :-1] += cz
    diagonal[:, 1:] += cz

    def apply(field):
        result = diagonal * field
        result[:-1, :] -= cx * field[1:, :]
        result[1:, :] -= cx * field[:-1, :]
        result[:, :-1] -= cz * field[:, 1:]
        result[:, 1:] -= cz * field[:, :-1]
        return result

    # Conductor nodes, grid lines lie on every conductor edge
    names = ["substrate"] + list(conductors)
    label = numpy.full((nx, nz), -1)
    label[:, 0] = 0
    tolerance = 1e-9
    for index, name in enumerate(names[1:], 1):
        x0, x1, z0, z1 = conductors[name]
        inside_x = (x >= x0 - tolerance) & (x <= x1 + tolerance)
        inside_z = (z >= z0 - tolerance) & (z <= z1 + tolerance)
        label[numpy.ix_(inside_x, inside_z)] = index
    free = label < 0
    fixed = numpy.zeros((nx, nz))
    fixed[label == names.index(victim)] = 1.0

    # Jacobi-preconditioned conjugate gradients on the free nodes
    residual = numpy.where(free, -apply(fixed), 0.0)
    field = numpy.zeros((nx, nz))
    inverse = numpy.where(free, 1.0 / diagonal, 0.0)
    preconditioned = inverse * residual
    direction = preconditioned.copy()
    rho = numpy.sum(residual * preconditioned)
    reference = numpy.sqrt(numpy.sum(residual * residual))
    iterations = 0
    while numpy.sqrt(numpy.sum(residual * residual)) > 1e-9 * reference:
        iterations += 1
        if iterations > 200000:
            raise RuntimeError("conjugate gradients did not converge")
        product = numpy.where(free, apply(direction), 0.0)
        alpha = rho / numpy.sum(direction * product)
        field += alpha * direction
        residual -= alpha * product
        preconditioned = inverse * residual
        rho_next = numpy.sum(residual * preconditioned)
        direction = preconditioned + (rho_next / rho) * direction
        rho = rho_next

    # Charge by Gauss, the net flux out of each conductor's nodes
    flux = apply(field + fixed)
    charges = {name: EPS0 * float(numpy.sum(flux[label == index]))
               for index, name in enumerate(names)}
    balance = sum(charges.values()) / charges[victim]
    return Solution(charges, nx * nz, iterations, balance)


# CASES

def layer_box(stack, layer, x0, x1):
    bottom, top, _ = stack.conductors[layer]
    return (x0, x1, bottom, top)


def wire_case(stack, layer, width, spacing, planes, neighbour_width=0.2):
    conductors = {"victim": layer_box(stack, layer, -width / 2, width / 2)}
    offset = width / 2 + spacing
    conductors["left"] = layer_box(stack, layer, -offset - neighbour_width, -offset)
    conductors["right"] = layer_box(stack, layer, offset, offset + neighbour_width)
    for plane in planes:
        conductors[plane] = layer_box(stack, plane, -HALF_WIDTH, HALF_WIDTH)
    return conductors


def plane_sets(layer):
    sets = [()]
    sets.append((BELOW[layer], ABOVE[layer]))
    if layer == "Metal3":
        sets.append(("Metal1", "Metal5"))
    return sets


def case_list():
    cases = []
    for planes in plane_sets("Metal3"):
        for spacing in SPACINGS:
            cases.append(("Metal3", 0.2, spacing, planes))
        for spacing in WIDE_SPACINGS:
            cases.append(("Metal3", 0.4, spacing, planes))
    for layer in ("Metal4", "Metal5"):
        for planes in plane_sets(layer):
            for spacing in UPPER_SPACINGS:
                cases.append((layer, 0.2, spacing, planes))
    return cases


def capacitances(stack, layer, width, spacing, planes, step):
    conductors = wire_case(stack, layer, width, spacing, planes)
    reach = width / 2 + spacing + 0.2 + 0.5
    solution = solve(stack, conductors, "victim", step, core_x=(-reach, reach))
    charges = solution.charges
    result = {
        "total": charges["victim"],
        "left": -charges["left"],
        "right": -charges["right"],
        "below": -charges[planes[0]] if planes else 0.0,
        "above": -charges[planes[1]] if planes else 0.0,
        "substrate": -charges["substrate"],
        "nodes": solution.nodes,
        "iterations": solution.iterations,
        "balance": solution.balance,
    }
    result["share"] = (result["left"] + result["right"]) / result["total"]
    return result


def case_name(layer, width, spacing, planes):
    context = "/".join(planes) if planes else "none"
    return f"{layer} w={width:.2f} s={spacing:.2f} planes={context}"


# OPENRCX RULES

def read_rules(path):
    """Tables keyed by (metal, over, under), each a list of rows (distance, coupling,
    fringe) in um and fF/um. Rows are per side of the wire, as OpenRCX books them."""
    if not os.path.isfile(path):
        raise InputError(f"rules file not found: {path}")
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    tables = {}
    header = re.compile(r"(Extraction Rules for OpenRCX|DIAGMODEL \S+|LayerCount \d+|"
                        r"DensityRate [\d. ]+|DensityModel \d+|END DensityModel \d+|"
                        r"Metal \d+ (OVER|UNDER|OVERUNDER|DIAGUNDER|RESOVER)|"
                        r"WIDTH Table \d+ entries:[\d. ]*)")
    table = re.compile(r"Metal (\d+) (OVER|UNDER|DIAGUNDER|RESOVER) (\d+)( UNDER (\d+))?")
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if not line or header.fullmatch(line):
            continue
        match = table.fullmatch(line)
        if not match:
            raise InputError(f"{path}:{index}: unparsed rules line: {line}")
        metal, kind, first, _, second = match.groups()
        dist = re.fullmatch(r"DIST count (\d+) width (\S+)( diag_width \S+ diag_dist \S+)?",
                            lines[index] if index < len(lines) else "")
        if not dist:
            raise InputError(f"{path}:{index + 1}: expected a DIST line after: {line}")
        index += 1
        count = int(dist.group(1))
        rows = []
        for _ in range(count):
            fields = lines[index].split() if index < len(lines) else []
            index += 1
            if len(fields) != 4:
                raise InputError(f"{path}:{index}: bad rules row: {lines[index - 1]}")
            rows.append(tuple(float(field) for field in fields))
        if index >= len(lines) or lines[index] != "END DIST":
            raise InputError(f"{path}:{index + 1}: DIST count {count} does not match the rows")
        index += 1
        if kind == "OVER":
            key = (int(metal), int(first), int(second) if second else None)
        elif kind == "UNDER":
            key = (int(metal), None, int(first))
        else:
            continue
        # The files hold pF/um, printed here as fF/um
        tables[key] = [(row[0], 1000.0 * row[1], 1000.0 * row[2]) for row in rows]
    return tables


def rules_lookup(tables, layer, spacing, planes):
    metal = RULES_LAYER[layer]
    if planes:
        key = (metal, RULES_LAYER[planes[0]], RULES_LAYER[planes[1]])
    else:
        key = (metal, 0, None)
    if key not in tables:
        raise InputError(f"rules have no table for {key}")
    rows = tables[key]
    # OpenRCX holds the first row below the first distance and takes the last row,
    # whose coupling is folded into fringe, beyond the last distance.
    distances = [row[0] for row in rows]
    coupling = float(numpy.interp(spacing, distances, [row[1] for row in rows]))
    fringe = float(numpy.interp(spacing, distances, [row[2] for row in rows]))
    return {"coupling": coupling, "total": 2.0 * (coupling + fringe),
            "share": coupling / (coupling + fringe)}


# SELF-TEST

def selftest(stack, expect_er=None, expect_gap=None):
    """Full-width plates with open sides carry a uniform field, so eps*A/d is exact."""
    failures = 0
    bottom2, top2, _ = stack.conductors["Metal2"]
    bottom3, _, _ = stack.conductors["Metal3"]
    gap = bottom3 - top2
    er = stack.permittivity(0.5 * (top2 + bottom3))
    metal1 = stack.conductors["Metal1"]
    series = sum((min(top, metal1[0]) - max(bottom, stack.ground)) / value
                 for bottom, top, value, _ in stack.dielectrics
                 if top > stack.ground and bottom < metal1[0])
    checks = [
        ("Metal3 plate over Metal2 plate", {"upper": layer_box(stack, "Metal3", -5, 5),
                                            "lower": layer_box(stack, "Metal2", -5, 5)},
         "lower", EPS0 * (expect_er or er) * 10.0 / (expect_gap or gap)),
        ("Metal1 plate over substrate", {"upper": layer_box(stack, "Metal1", -5, 5)},
         "substrate", EPS0 * 10.0 / series),
    ]
    for name, conductors, target, expected in checks:
        solution = solve(stack, conductors, "upper", 0.05, half_width=5.0,
                         core_x=(-5, 5), core_z=(stack.ground, stack.top))
        found = -solution.charges[target]
        error = found / expected - 1.0
        verdict = "PASS" if abs(error) <= 0.02 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {name}: solver {found:.4f} fF/um, analytic {expected:.4f} fF/um, "
              f"error {100 * error:+.2f}%")
    return failures


# REPORT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--itf", default=ITF)
    parser.add_argument("--flow-rules", default=FLOW_RULES)
    parser.add_argument("--kit-rules", default=KIT_RULES)
    parser.add_argument("--step", type=float, default=0.02, help="finest grid step, um")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--expect-er", type=float, help="self-test: permittivity to expect")
    parser.add_argument("--expect-gap", type=float, help="self-test: plate distance to expect, um")
    parser.add_argument("--converge", action="store_true", help="repeat every case at half the step")
    args = parser.parse_args()

    try:
        stack = read_itf(args.itf)
        print(f"ITF {args.itf}: ground plane at the top of the field oxide, z={stack.ground:.3f} um,"
              f" stack top z={stack.top:.3f} um")
        for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
            bottom, top, _ = stack.conductors[name]
            print(f"  {name:9s} z={bottom:.3f}..{top:.3f} um")
        if args.selftest:
            failures = selftest(stack, args.expect_er, args.expect_gap)
            print("SELFTEST", "FAIL" if failures else "PASS")
            return 1 if failures else 0
        flow = read_rules(args.flow_rules)
        kit = read_rules(args.kit_rules)
    except InputError as error:
        print(f"FAIL {error}")
        return 1

    # FIELD SOLUTIONS
    print()
    print(f"Field solver, finest step {args.step} um, victim at 1 V, all else at 0 V, fF/um")
    print(f"{'case':50s} {'total':>7s} {'left':>7s} {'right':>7s} {'below':>7s} {'above':>7s}"
          f" {'subst':>7s}"
          f" {'share':>6s}" + (f" {'total/2':>7s} {'cc/2':>7s} {'dtot':>6s} {'dcc':>6s}"
                               if args.converge else ""))
    results = {}
    worst = 0.0
    for layer, width, spacing, planes in case_list():
        started = time.time()
        result = capacitances(stack, layer, width, spacing, planes, args.step)
        if abs(result["balance"]) > 1e-3:
            print(f"FAIL charge balance {result['balance']:.2e} in "
                  f"{case_name(layer, width, spacing, planes)}")
            return 1
        results[(layer, width, spacing, planes)] = result
        line = (f"{case_name(layer, width, spacing, planes):50s} {result['total']:7.4f}"
                f" {result['left']:7.4f} {result['right']:7.4f} {result['below']:7.4f}"
                f" {result['above']:7.4f}"
                f" {result['substrate']:7.4f} {result['share']:6.1%}")
        if args.converge:
            fine = capacitances(stack, layer, width, spacing, planes, args.step / 2)
            total_change = result["total"] / fine["total"] - 1
            coupling_change = result["left"] / fine["left"] - 1
            worst = max(worst, abs(total_change), abs(coupling_change))
            line += (f" {fine['total']:7.4f} {fine['left']:7.4f} {total_change:+6.1%}"
                     f" {coupling_change:+6.1%}")
        print(line + f"   [{result['nodes']} nodes, {result['iterations']} it,"
                     f" {time.time() - started:.0f} s]", flush=True)
    if args.converge:
        print(f"Largest change on halving the step: {worst:.1%}"
              f" ({'within' if worst <= 0.02 else 'OUTSIDE'} 2%)")

    # RULES AGAINST THE SOLVER
    # The rules hold width 0.2 only, and OpenRCX applies the last width to wider wires.
    print()
    print("OpenRCX rules against the solver, fF/um, neighbours on both sides, cc per neighbour")
    print(f"{'case':50s} {'solver':>22s} {'flow rules':>22s} {'kit rules':>22s}")
    print(f"{'':50s}" + f" {'total':>7s} {'cc':>7s} {'share':>6s}" * 3)
    errors = {label: {"total": [], "coupling": [], "share": []} for label in ("flow", "kit")}
    for (layer, width, spacing, planes), result in results.items():
        solver_cc = 0.5 * (result["left"] + result["right"])
        line = (f"{case_name(layer, width, spacing, planes):50s} {result['total']:7.4f}"
                f" {solver_cc:7.4f} {result['share']:6.1%}")
        for label, tables in (("flow", flow), ("kit", kit)):
            rules = rules_lookup(tables, layer, spacing, planes)
            line += f" {rules['total']:7.4f} {rules['coupling']:7.4f} {rules['share']:6.1%}"
            errors[label]["total"].append(rules["total"] / result["total"] - 1)
            errors[label]["coupling"].append(rules["coupling"] / solver_cc)
            errors[label]["share"].append(rules["share"] - result["share"])
        print(line)
    print()
    for label in ("flow", "kit"):
        total = numpy.array(errors[label]["total"])
        coupling = numpy.array(errors[label]["coupling"])
        share = numpy.array(errors[label]["share"])
        print(f"{label} rules: total {numpy.mean(total):+.0%} on average"
              f" ({total.min():+.0%} .. {total.max():+.0%}, rms {numpy.sqrt(numpy.mean(total ** 2)):.0%}),"
              f" coupling x{coupling.min():.2f} .. x{coupling.max():.2f} of the solver's,"
              f" coupled share {100 * numpy.mean(share):+.0f} points on average"
              f" ({100 * share.min():+.0f} .. {100 * share.max():+.0f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
