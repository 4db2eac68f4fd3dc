import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="A copy of a DEF with the special wires of one net on one layer drawn narrower.")
parser.add_argument("source", help="the layout's DEF")
parser.add_argument("target", help="the damaged copy")
parser.add_argument("--net", required=True, help="supply net")
parser.add_argument("--layer", required=True)
parser.add_argument("--factor", type=float, default=0.5, help="new width over the drawn one")
arguments = parser.parse_args()

with open(arguments.source) as source:
    text = source.read()

# NET BLOCK
start = text.find("\nSPECIALNETS")
end = text.find("\nEND SPECIALNETS", start)
if start < 0 or end < 0:
    sys.exit(f"{arguments.source} has no SPECIALNETS")
heads = list(re.finditer(r"\n\s*- (\S+)", text[start:end]))
found = [number for number, head in enumerate(heads) if head[1] == arguments.net]
if not found:
    sys.exit(f"no special net {arguments.net}")
number = found[0]
begin = start + heads[number].start()
finish = start + heads[number + 1].start() if number + 1 < len(heads) else end

# WIDTHS
# Vias are written with width 0 and stay as they are. Widths are rounded to
# 10 nm, so that the half width stays on the 5 nm grid.
changed = 0


def narrowed(wire):
    global changed
    width = int(wire[2])
    if width == 0:
        return wire[0]
    changed += 1
    return f"{wire[1]}{max(10, round(width * arguments.factor / 10) * 10)}{wire[3]}"


pattern = r"((?:ROUTED|NEW) " + re.escape(arguments.layer) + r" )(\d+)( \+ SHAPE)"
block = re.sub(pattern, narrowed, text[begin:finish])
if not changed:
    sys.exit(f"{arguments.net} has no wire on {arguments.layer}")

with open(arguments.target, "w") as target:
    target.write(text[:begin] + block + text[finish:])
print(f"{arguments.target}: {changed} {arguments.net} wires on {arguments.layer} at {arguments.factor:g} of their width")
