#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(readlink -m "${BUILD:-$root/build}")
scratch=${SCRATCH:-$(mktemp -d)}
mkdir -p "$scratch"
cd "$root"

# CASES
# name, line that must (damaged cases) or must not (good) appear. Each case
# runs the tree check on the partition's final layout, damaged as below.
table="
good       FAIL noise clk_sram:
neighbour  FAIL noise clk_sram:
missing    FAIL inputs:
credit     FAIL timing func slow:
diagnostic FAIL diagnostic:
"

passed=0
failed=0
while read -r name expected; do
  [ -z "$name" ] && continue
  log=$scratch/$name.log
  def=$scratch/$name.def

  # DAMAGE
  # neighbour: wires of rst_n beside the SRAM branch's root net clk_sram at
  # minimum spacing, on both sides of every straight piece. missing: no layout.
  # credit: 50 ps added to every path's setup credit, which the sessions'
  # test against the timer's reconvergence removal must refuse. diagnostic:
  # the coupling of the nets above the leaves scaled to none, which must fail.
  settings=()
  case $name in
    good)
      def=$build/xpic_beam/6_final.def
      ;;
    neighbour)
      if ! GOOD_DEF=$build/xpic_beam/6_final.def BAD_DEF=$def CLOCK_NET=clk_sram AGGRESSOR=rst_n EVERY_SHAPE=1 \
          openroad -exit -no_init tests/faults/clock_neighbour.tcl > "$scratch/$name.damage.log" 2>&1; then
        echo "BAD  $name: damage did not apply, see $scratch/$name.damage.log"
        failed=$((failed + 1))
        continue
      fi
      ;;
    missing)
      rm -f "$def"
      ;;
    credit)
      def=$build/xpic_beam/6_final.def
      settings=(SETUP_CREDIT_DAMAGE=0.05)
      ;;
    diagnostic)
      def=$build/xpic_beam/6_final.def
      settings=(COUPLING_SCALE=0)
      ;;
  esac

  env "${settings[@]}" LEVEL=xpic_beam DEF=$def BUILD=$build CLOCK_TREES_OUT=$scratch/$name THREADS=${THREADS:-4} \
    openroad -exit -no_init checks/clock_trees.tcl > "$log" 2>&1
  status=$?
  line=$(grep -F "$expected" "$log" | head -1)
  # The good layout must finish with clk_sram passing, whatever else fails.
  if [ "$name" = good ]; then
    if [ -z "$line" ] && grep -q "^PASS clock nets:" "$log" && grep -q "^clock_trees: " "$log"; then
      echo "OK   $name: no '$expected' line, $(grep '^clock_trees: ' "$log")"
      passed=$((passed + 1))
    else
      echo "BAD  $name: '${line:-no summary}'"
      failed=$((failed + 1))
    fi
    continue
  fi
  # The credit case must fail on the test, not on anything else in the session.
  if [ "$name" = credit ] && ! grep -q "with reconvergence removal, before the tree derates" "$scratch/$name/session.func.slow.log"; then
    line=""
  fi
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "OK   $name: $line"
    passed=$((passed + 1))
  else
    echo "BAD  $name: expected '$expected', got status $status: $(grep -E '^FAIL' "$log" | head -3 | tr '\n' ' ')"
    failed=$((failed + 1))
  fi
done <<< "$table"

echo "clock_trees_selftest: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
