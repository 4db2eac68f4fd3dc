#!/usr/bin/env bash
# The tiled deck check on layouts that break or keep the kit's rules, and
# without its input. Each case must end as the table says; any other ending
# fails the self-test.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(readlink -m "${SCRATCH:-$(mktemp -d)}")
python=${PYTHON_EXE:-python3}
mkdir -p "$scratch"
cd "$root"

if ! "$python" tests/cases/kit_decks_cases.py "$scratch" > "$scratch/cases.log" 2>&1; then
  echo "FAIL kit decks selftest: the cases were not written ($scratch/cases.log)"
  exit 1
fi

passed=0
failed=0
# case, layout, decks, seconds a deck may take, the kit's cells apart or
# not, expected status, line the output must hold
cases="
plate    plate    maximal       600  no   1  ^MARKERS maximal Slt.c.TM2:
slotted  slotted  maximal,main  600  no   0  ^PASS kit decks$
narrow   narrow   main          600  no   1  ^MARKERS main TM2.bR:
missing  missing  maximal       600  no   1  ^FAIL kit decks: no layout
slow     slotted  maximal       1    no   1  ^FAIL kit decks: maximal on TILE_0_0: timed out
kit      kitcell  maximal       600  no   1  ^MARKERS maximal Slt.c.TM2: .* markers
kitapart kitcell  maximal       600  yes  0  ^KIT CELL (not counted) maximal Slt.c.TM2:
"
while read -r name layout decks seconds apart expected line; do
  [ -n "$name" ] || continue
  log=$scratch/$name.log
  extra=()
  [ "$layout" = kitcell ] && extra+=(--kit-macro RM_IHPSG13_CASE)
  [ "$apart" = yes ] && extra+=(--kit-cells-apart)
  "$python" checks/kit_decks_tiled.py --gds "$scratch/$layout.gds" --out "$scratch/$name" --decks "$decks" \
    --tile 100 --border 20 --jobs 4 --timeout "$seconds" "${extra[@]}" > "$log" 2>&1
  status=$?
  if [ "$status" -eq "$expected" ] && grep -q -- "$line" "$log"; then
    echo "OK   $name: status $status, $(grep -m1 -- "$line" "$log")"
    passed=$((passed + 1))
  else
    echo "BAD  $name: expected status $expected and a line $line, got status $status: $(grep -E '^(FAIL|MARKERS|PASS)' "$log" | head -3 | tr '\n' ' ')"
    failed=$((failed + 1))
  fi
done <<< "$cases"

echo "kit decks selftest: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "FAIL kit decks selftest"
  exit 1
fi
echo "PASS kit decks selftest"
