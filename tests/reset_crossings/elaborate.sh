#!/bin/bash
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../.." && pwd)
root=$1
out=$(readlink -m "$2")
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$repository/designs/xpic_top.json")

rm -f "$out"
cd "$root"
yosys -q -l "${out%.json}.log" -p "
read_slang --ignore-assertions --top xpic_top $here/blackboxes.sv $files
hierarchy -top xpic_top
proc
flatten
opt_clean
stat
write_json $out
"
test -s "$out" || { echo "elaborate.sh: no netlist $out" >&2; exit 1; }
