import argparse
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser(description="Write the README of the handoff folder.")
parser.add_argument("--folder", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--instances", required=True, help="the partition's instance names in the top")
parser.add_argument("--corner", nargs=4, action="append", required=True,
                    metavar=("NAME", "MODEL", "CELL_LIB", "SRAM_LIB"))
parser.add_argument("--modes", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--manifest", required=True, help="the list of views with sizes and checksums")
arguments = parser.parse_args()


# LIBERTY HEADERS
def operating_point(path):
    with open(path) as source:
        head = source.read(200000)
    library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)", head, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-0-9.eE+]+)", head, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-0-9.eE+]+)", head, re.M)
    if not (library and voltage and temperature):
        sys.exit(f"{path}: no library name, nom_voltage or nom_temperature")
    return library.group(1), float(voltage.group(1)), float(temperature.group(1))


def point_text(voltage, temperature):
    return f"{voltage:g} V, {temperature:g} C"


corners = []
for name, model, cell_lib, sram_lib in arguments.corner:
    for path in (model, cell_lib, sram_lib):
        if not os.path.isfile(path):
            sys.exit(f"corner {name}: no file {path}")
    corners.append((name, os.path.basename(model), operating_point(model), operating_point(cell_lib),
                    operating_point(sram_lib)))


# FILES
def content(file):
    for pattern, text in (
            (r"\.gds$", "layout"),
            (r"\.lef$", "abstract"),
            (r"\.(\w+)\.lib$", "timing model, {} corner"),
            (r"\.pg\.v$", "netlist with supply connections"),
            (r"\.v$", "netlist"),
            (r"\.(\w+)\.spef$", "parasitics, {} corner"),
            (r"_([a-z]+)\.sdc$", "constraints, {}")):
        match = re.search(pattern, file)
        if match:
            return text.format(*match.groups())
    sys.exit(f"{file}: not a kind of view that the handoff holds")


# A view must repeat byte for byte from the same checkout, so it may hold no
# date and no path of the build machine. The GDS headers' dates are zero, the
# SPEF date is empty, and no text view names the checkout or the build.
local_paths = sorted({os.path.realpath(path).encode() for path in (os.getcwd(), arguments.folder)}
                     | {os.path.abspath(path).encode() for path in (os.getcwd(), arguments.folder)})


def unrepeatable(file, head):
    if file.endswith(".gds"):
        if head[2:4] != b"\x00\x02" or head[8:10] != b"\x01\x02" or any(head[10:34]):
            return "the library header carries a date"
        return None
    date = re.search(rb"^\*DATE \"([^\"]*)\"", head, re.M)
    if file.endswith(".spef") and (date is None or date.group(1)):
        return "the SPEF header carries a date"
    return None


excluded = {os.path.basename(arguments.out), os.path.basename(arguments.manifest)}
files = sorted(file for file in os.listdir(arguments.folder)
               if file not in excluded and not file.startswith("."))
rows = []
sizes = {}
problems = []
for file in files:
    digest = hashlib.md5()
    with open(os.path.join(arguments.folder, file), "rb") as source:
        head = source.read(4096)
        problem = unrepeatable(file, head)
        tail = b""
        source.seek(0)
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
            if problem is None and not file.endswith(".gds"):
                window = tail + block
                for path in local_paths:
                    if path in window:
                        problem = f"it names {path.decode()}"
                tail = block[-4096:]
    if problem:
        problems.append(f"{file}: {problem}")
    sizes[file] = os.path.getsize(os.path.join(arguments.folder, file))
    design = arguments.top if file.startswith(arguments.top) else arguments.partition
    rows.append((file, design, content(file), digest.hexdigest()))
if problems:
    sys.exit("views that would not repeat:\n  " + "\n  ".join(problems))


def table(header, lines):
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    text = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [header, ["-" * width for width in widths]] + lines]
    return "\n".join(text)


# README
top, partition = arguments.top, arguments.partition
corner_rows = []
mismatches = []
for name, model, model_point, cell_point, sram_point in corners:
    corner_rows.append([name, model, point_text(*model_point[1:]), cell_point[0], sram_point[0],
                        point_text(*sram_point[1:])])
    if model_point[1:] != cell_point[1:]:
        sys.exit(f"corner {name}: {model} is at {point_text(*model_point[1:])}, "
                 f"the cells at {point_text(*cell_point[1:])}")
    if sram_point[1:] != cell_point[1:]:
        mismatches.append(f"At the {name} corner the SRAM's Liberty is characterized at "
                          f"{point_text(*sram_point[1:])}, the cells' at {point_text(*cell_point[1:])}. "
                          f"The {name} model takes the SRAM's figures as they are.")

text = f"""{top} handoff

This folder holds the final views of {top} and of {partition}, which {top}
places as {", ".join(arguments.instances.split())}. Every file was copied from
the final stage of the layout flow, except the netlists with supply
connections, which were written from the same final database.

FILES

{table(["file", "design", "content", "md5"], rows)}

CORNERS

The timing models of {top} stand for the whole design, partitions included.
Each was written in a session that held only its own corner, with the
functional constraints and without the input driving cell. Every partition
holds the SRAM RM_IHPSG13_2P_256x32_c2_bm_bist, whose Liberty at each corner
is named here.

{table(["corner", "model", "model PVT", "cell Liberty", "SRAM Liberty", "SRAM PVT"], corner_rows)}

{chr(10).join(mismatches) if mismatches else "The SRAM and the cells share the operating point at every corner."}

CONSTRAINTS

The constraints cover the modes {", ".join(arguments.modes.split())}. Each mode file sources its
neighbours from its own folder, so the files must stay together. The port
budgets count from the clock arrival at the register nearest the mean of all
registers, which the common file finds with the sign-off kit's helper
(/opt/signoff/sdc.tcl). The models hold the clock tree inside their clock pins
(min_clock_tree_path and max_clock_tree_path), so a budget given at the model's
pins must add that register's arrival.
"""
with open(arguments.out, "w") as target:
    target.write(text)

# MANIFEST
manifest = f"""Hand-off views of {top}: generated by flow/handoff/manifest.py in make handoff.

Every view repeats byte for byte from the same checkout: the GDS are
written without timestamps, the SPEF with an empty date line, and no view
names a path of the build.

{table(["file", "design", "content", "bytes", "md5"],
       [[file, design, kind, sizes[file], digest] for file, design, kind, digest in rows])}
"""
with open(arguments.manifest, "w") as target:
    target.write(manifest)
print(f"README {arguments.out}: {len(rows)} files, corners {', '.join(corner[0] for corner in corners)}")
