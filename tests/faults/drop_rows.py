import argparse
import re

parser = argparse.ArgumentParser(description="A copy of a DEF without its lowest rows, which shrinks the core.")
parser.add_argument("source", help="the layout's DEF")
parser.add_argument("target", help="the damaged copy")
parser.add_argument("--rows", type=int, default=10, help="rows to leave out, counted from the bottom")
arguments = parser.parse_args()

with open(arguments.source) as source:
    lines = source.readlines()

# A row split around the macros has several pieces at one height.
row = re.compile(r"^ROW \S+ \S+ -?\d+ (-?\d+) ")
heights = sorted({int(found[1]) for line in lines if (found := row.match(line))})
dropped = set(heights[:arguments.rows])
kept = [line for line in lines if not ((found := row.match(line)) and int(found[1]) in dropped)]

with open(arguments.target, "w") as target:
    target.writelines(kept)
print(f"{arguments.target}: {len(lines) - len(kept)} row pieces at the {len(dropped)} lowest places left out")
