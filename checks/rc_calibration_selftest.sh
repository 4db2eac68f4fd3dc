#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=${SCRATCH:-$(mktemp -d)}
mkdir -p "$scratch"
python=${PYTHON:-python3}
itf=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf
flow_rules=/opt/orfs/flow/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# DAMAGED INPUTS
# A misspelt keyword in the stack and a rules table one row short, both in scratch.
sed 's/^DIELECTRIC ox3/DIELECTRC ox3/' "$itf" > "$scratch/bad_keyword.itf"
awk '!(/^0.525 / && !done) {print} /^0.525 / {done = 1}' "$flow_rules" > "$scratch/short_table.rules"

# CASES
# name, exit status the solver must give, arguments
table="
good         0 --selftest
wrong_er     1 --selftest --expect-er 3.9
wrong_gap    1 --selftest --expect-gap 0.49
missing_itf  1 --selftest --itf $scratch/no_such.itf
bad_itf      1 --selftest --itf $scratch/bad_keyword.itf
bad_rules    1 --flow-rules $scratch/short_table.rules
"

passed=0
failed=0
while read -r name expected arguments; do
  [ -z "$name" ] && continue
  log=$scratch/$name.log
  # shellcheck disable=SC2086
  "$python" "$root/checks/rc_calibration.py" $arguments > "$log" 2>&1
  status=$?
  [ "$status" -ne 0 ] && status=1
  if [ "$status" -eq "$expected" ]; then
    echo "OK   $name: exit $status, $(grep -m1 -E 'FAIL|SELFTEST' "$log")"
    passed=$((passed + 1))
  else
    echo "BAD  $name: exit $status, expected $expected, see $log"
    failed=$((failed + 1))
  fi
done <<< "$table"

echo "rc_calibration self-test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
