#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
handoff=$(readlink -f "${HANDOFF:-$root/build/handoff}")
scratch=${SCRATCH:-$(mktemp -d)}
mkdir -p "$scratch"
cd "$root"
map=$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map
python=${PYTHON_EXE:-python3}

failed=0
cases=0
expect() {
  local name=$1 want_status=$2 status=$3 log=$4
  shift 4
  cases=$((cases + 1))
  if { [ "$want_status" = fail ] && [ "$status" -eq 0 ]; } || { [ "$want_status" = pass ] && [ "$status" -ne 0 ]; }; then
    echo "BAD  $name: exit $status, see $log"
    failed=$((failed + 1))
    return
  fi
  for pattern in "$@"; do
    if ! grep -q -- "$pattern" "$log"; then
      echo "BAD  $name: no line like '$pattern', see $log"
      failed=$((failed + 1))
      return
    fi
  done
  echo "OK   $name: $(grep -E '^(FAIL|lef_readback|liberty_readback|README)|^  [a-z_.]+: ' "$log" | head -n 1)"
}

damage() {
  local name=$1
  shift
  if ! $python tests/cases/handoff_damage.py "$@" > "$scratch/$name.damage.log" 2>&1; then
    echo "BAD  $name: damage did not apply, see $scratch/$name.damage.log"
    failed=$((failed + 1))
    return 1
  fi
}

lef_check() {
  local log=$1
  shift
  $python checks/lef_readback.py --map "$map" "$@" > "$log" 2>&1
}

# SMALL ABSTRACT
demo=$scratch/demo
if damage demo block --lef "$demo.lef" --gds "$demo.gds"; then
  lef_check "$scratch/lef_good.log" --level demo_block "$demo.lef" "$demo.gds"
  expect lef_good pass $? "$scratch/lef_good.log" "^PASS demo_block outline:" "^PASS demo_block pins: 3 pins"

  damage lef_shift lef-shift "$demo.lef" "$scratch/shift.lef" --pin data_in --dx 1.0 && {
    lef_check "$scratch/lef_shift.log" --level demo_block "$scratch/shift.lef" "$demo.gds"
    expect lef_shift fail $? "$scratch/lef_shift.log" "^FAIL demo_block pins: .*data_in Metal2 .* not covered" \
      "^PASS demo_block outline:"
  }
  damage lef_layer lef-layer "$demo.lef" "$scratch/layer.lef" --pin "data_out[0]" --layer Metal4 && {
    lef_check "$scratch/lef_layer.log" --level demo_block "$scratch/layer.lef" "$demo.gds"
    expect lef_layer fail $? "$scratch/lef_layer.log" "^FAIL demo_block pins: .*data_out\[0\] Metal4"
  }
  damage lef_size lef-size "$demo.lef" "$scratch/size.lef" --dx 1.0 && {
    lef_check "$scratch/lef_size.log" --level demo_block "$scratch/size.lef" "$demo.gds"
    expect lef_size fail $? "$scratch/lef_size.log" "^FAIL demo_block outline: LEF (0,0;101,50)"
  }
  damage lef_drop lef-drop "$demo.lef" "$scratch/drop.lef" --pin "data_out[0]" && {
    lef_check "$scratch/lef_drop.log" --level demo_block "$scratch/drop.lef" "$demo.gds"
    expect lef_drop fail $? "$scratch/lef_drop.log" "^FAIL demo_block pins: .*GDS label data_out\[0\] names no LEF pin"
  }
fi

# VIEWS OF THE HANDOFF FOLDER
missing=""
for file in xpic_top.lef xpic_top.gds xpic_top.slow.lib xpic_top.fast.lib xpic_top.v xpic_beam.v \
    xpic_top.slow.spef xpic_top.fast.spef xpic_beam.slow.spef xpic_beam.fast.spef xpic_top_func.sdc; do
  [ -f "$handoff/$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
  echo "BAD  handoff views: missing in $handoff:$missing (make handoff first)"
  failed=$((failed + 1))
  cases=$((cases + 1))
else
  lef_check "$scratch/lef_top_good.log" --level xpic_top "$handoff/xpic_top.lef" "$handoff/xpic_top.gds"
  expect lef_top_good pass $? "$scratch/lef_top_good.log" "^PASS xpic_top pins:"
  damage lef_top_shift lef-shift "$handoff/xpic_top.lef" "$scratch/xpic_top_shift.lef" --pin "chn_hi[0]" --dx 0.48 && {
    lef_check "$scratch/lef_top_shift.log" --level xpic_top "$scratch/xpic_top_shift.lef" "$handoff/xpic_top.gds"
    expect lef_top_shift fail $? "$scratch/lef_top_shift.log" "^FAIL xpic_top pins: .*chn_hi\[0\]"
  }

  # The model sessions take the damaged model, the flat sessions the same
  # netlists and parasitics as the good case.
  liberty_check() {
    local log=$1 out=$2
    shift 2
    mkdir -p "$out"
    env "$@" HANDOFF="$handoff" FLAT_CONSTRAINTS="$handoff" READBACK_OUT="$out" THREADS="${THREADS:-3}" \
      TOP_NETLIST="$handoff/xpic_top.v" BEAM_NETLIST="$handoff/xpic_beam.v" \
      TOP_SPEF_SLOW="$handoff/xpic_top.slow.spef" TOP_SPEF_FAST="$handoff/xpic_top.fast.spef" \
      BEAM_SPEF_SLOW="$handoff/xpic_beam.slow.spef" BEAM_SPEF_FAST="$handoff/xpic_beam.fast.spef" \
      sta -no_splash -exit checks/liberty_readback.tcl > "$log" 2>&1
  }

  liberty_check "$scratch/lib_good.log" "$scratch/lib_good"
  expect lib_good pass $? "$scratch/lib_good.log" "^PASS slow setup:" "^PASS slow hold:" \
    "^PASS fast setup:" "^PASS fast hold:"

  damage lib_output lib-arc "$handoff/xpic_top.slow.lib" "$scratch/output.slow.lib" --pin "rtr_hi[0]" --delta 1.0 && {
    liberty_check "$scratch/lib_output.log" "$scratch/lib_output" READBACK_CORNERS=slow \
      MODEL_LIB_SLOW="$scratch/output.slow.lib"
    expect lib_output fail $? "$scratch/lib_output.log" "^FAIL slow setup: .*rtr_hi\[0\] -[01]\.[0-9]* ns" \
      "^FAIL slow hold: .*rtr_hi\[0\] +[01]\.[0-9]* ns"
  }
  damage lib_input lib-arc "$handoff/xpic_top.fast.lib" "$scratch/input.fast.lib" --pin "chn_vq[5]" --delta 1.0 && {
    liberty_check "$scratch/lib_input.log" "$scratch/lib_input" READBACK_CORNERS=fast \
      MODEL_LIB_FAST="$scratch/input.fast.lib"
    expect lib_input fail $? "$scratch/lib_input.log" "^FAIL fast setup: .*chn_vq\[5\] -[01]\.[0-9]* ns" \
      "^FAIL fast hold: .*chn_vq\[5\] -[01]\.[0-9]* ns"
  }

  # MANIFEST
  # Folders of links to the views, with one view replaced by a copy that
  # carries a date or a path of the build.
  manifest_check() {
    local log=$1 folder=$2
    python3 flow/handoff/manifest.py --folder "$folder" --out "$folder/README.txt" \
      --manifest "$folder/MANIFEST.txt" --top xpic_top --partition xpic_beam \
      --instances "u_beam0 u_beam1 u_beam2 u_beam3" --modes "func shift mbist" \
      --corner slow "$folder/xpic_top.slow.lib" \
        "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
      > "$log" 2>&1
  }
  linked_views() {
    local folder=$1
    rm -rf "$folder"
    mkdir -p "$folder"
    for file in "$handoff"/*; do
      case $file in */README.txt|*/MANIFEST.txt) ;; *) ln -s "$file" "$folder/" ;; esac
    done
  }

  linked_views "$scratch/manifest_good"
  manifest_check "$scratch/manifest_good.log" "$scratch/manifest_good"
  expect manifest_good pass $? "$scratch/manifest_good.log" "^README "

  linked_views "$scratch/manifest_spef"
  rm "$scratch/manifest_spef/xpic_top.typ.spef"
  sed '3s/^\*DATE ""$/*DATE "12:00:00 Friday December 25, 2026"/' "$handoff/xpic_top.typ.spef" \
    > "$scratch/manifest_spef/xpic_top.typ.spef"
  manifest_check "$scratch/manifest_spef.log" "$scratch/manifest_spef"
  expect manifest_spef fail $? "$scratch/manifest_spef.log" "xpic_top.typ.spef: the SPEF header carries a date"

  linked_views "$scratch/manifest_gds"
  rm "$scratch/manifest_gds/xpic_beam.gds"
  $python -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); layout.write(sys.argv[2])' \
    "$handoff/xpic_beam.gds" "$scratch/manifest_gds/xpic_beam.gds"
  manifest_check "$scratch/manifest_gds.log" "$scratch/manifest_gds"
  expect manifest_gds fail $? "$scratch/manifest_gds.log" "xpic_beam.gds: the library header carries a date"

  linked_views "$scratch/manifest_path"
  rm "$scratch/manifest_path/xpic_top_func.sdc"
  { cat "$handoff/xpic_top_func.sdc"; echo "# $scratch/manifest_path"; } > "$scratch/manifest_path/xpic_top_func.sdc"
  manifest_check "$scratch/manifest_path.log" "$scratch/manifest_path"
  expect manifest_path fail $? "$scratch/manifest_path.log" "xpic_top_func.sdc: it names "
fi

echo "handoff selftest: $((cases - failed)) of $cases cases as expected"
[ $failed -eq 0 ] && [ $cases -gt 0 ]
