#!/bin/bash
# Top timing models against flat timing

set -euo pipefail
trap 'echo "model_check: FAIL \"$BASH_COMMAND\" stopped with status $?"' ERR

handoff=${MODEL_CHECK_HANDOFF:-build/handoff}
models=${MODEL_CHECK_MODELS:-$handoff/tpg_top}
work=${MODEL_CHECK_WORK:-build/checks/models}
corners=${MODEL_CHECK_CORNERS:-slow typ fast}
load=${MODEL_CHECK_LOAD:-0.010}
tolerance=${MODEL_CHECK_TOLERANCE:-0.05}
threads=${MODEL_CHECK_THREADS:-4}
mkdir -p "$work"

# Name the parasitics of a level at a corner as the hand-off keeps them
spef() {
  if [ "$2" = typ ]; then
    echo "$handoff/work/$1_typ.spef"
  else
    echo "$handoff/$1/$1_$2.spef"
  fi
}

# Time each corner flat in a session of its own, then compare its model
failed=0
compared=0
for corner in $corners; do
  model=$models/tpg_top_$corner.lib
  libs_name=LIB_${corner^^}
  for file in "$model" "$handoff/tpg_top/tpg_top.v" "$handoff/tpg_slice/tpg_slice.v" \
      "$(spef tpg_top "$corner")" "$(spef tpg_slice "$corner")" ${!libs_name:-}; do
    if [ ! -s "$file" ]; then
      echo "model_check: FAIL $corner needs $file, which is missing or empty"
      exit 1
    fi
  done
  if [ -z "${!libs_name:-}" ]; then
    echo "model_check: FAIL $libs_name is not set"
    exit 1
  fi

  figures=$work/flat_$corner.txt
  log=$work/flat_$corner.log
  rm -f "$figures"
  echo "model_check: $corner flat session, log in $log"
  start=$(date +%s)
  CORNER=$corner SDC=flow/sdc/tpg_top.sdc SDC_MODE=merged MODEL_CHECK_FIGURES=$figures MODEL_CHECK_LOAD=$load \
    FLAT_TOP_NETLIST=$handoff/tpg_top/tpg_top.v FLAT_SLICE_NETLIST=$handoff/tpg_slice/tpg_slice.v \
    FLAT_TOP_SPEF=$(spef tpg_top "$corner") FLAT_SLICE_SPEF=$(spef tpg_slice "$corner") \
    timeout "${MODEL_CHECK_TIMEOUT:-1800}" sta -no_init -no_splash -threads "$threads" -exit scripts/signoff/model_check.tcl \
    > "$log" 2>&1 || { echo "model_check: FAIL the $corner session stopped with status $?, see $log"; exit 1; }
  if [ ! -s "$figures" ]; then
    echo "model_check: FAIL the $corner session wrote no figures, see $log"
    exit 1
  fi
  echo "model_check: $corner flat session took $(( $(date +%s) - start )) s"

  status=0
  python3 scripts/signoff/model_check.py --corner "$corner" --model "$model" --flat "$figures" \
    --load "$load" --tolerance "$tolerance" | tee "$work/compare_$corner.txt" || status=$?
  count=$(grep -c "^model_check: \(pass\|FAIL\) $corner .* diff " "$work/compare_$corner.txt" || true)
  compared=$((compared + count))
  [ "$status" -eq 0 ] || failed=$((failed + 1))
done

# Judge
if [ "$compared" -eq 0 ]; then
  echo "model_check: FAIL no item compared"
  exit 1
fi
if [ "$failed" -gt 0 ]; then
  echo "model_check: FAIL $failed of $(wc -w <<< "$corners") corners, $compared items compared at $load pF within $tolerance ns"
  exit 1
fi
echo "model_check: PASS $compared items at $(wc -w <<< "$corners") corners within $tolerance ns, outputs at $load pF"
