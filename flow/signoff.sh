#!/bin/bash
# Full sign-off

# Both levels are built to GDS, then the late change's ECO and the top's
# reassembly, the sign-off command on the four configurations, the own
# scripts with their faulty copies, flat timing and scan shift of the
# late change, and the hand-off views with the top's models checked
# against flat timing.
# Every part runs, and any failure fails. The slice's sign-off and ECO run
# beside the top's build. The tops' sign-off runs go one after the other,
# since each writes runs/signoff.csv under --record. THREADS pins the flow's
# thread count, so that a run repeats exactly.

set -uo pipefail
threads=${THREADS:?THREADS is not set}
jobs=${SIGNOFF_JOBS:-4}
flags=${SIGNOFF_FLAGS:-}
out=${SIGNOFF_OUT:-build/signoff}
logs=$out/logs
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.rc
configs="tpg_slice tpg_top tpg_slice_eco tpg_top_eco"
make="make --no-print-directory THREADS=$threads"

# Run one part with its log and exit status, and say how it ended
part() {
  local name=$1
  shift
  local start rc
  start=$(date +%s)
  echo "signoff: $name started"
  "$@" > "$logs/$name.log" 2>&1
  rc=$?
  echo "$rc" > "$logs/$name.rc"
  printf 'signoff: %s %s after %d min\n' "$name" "$([ "$rc" = 0 ] && echo ended || echo "FAILED (exit $rc)")" \
    $(( ($(date +%s) - start) / 60 ))
  return "$rc"
}

# One configuration; only SIGNOFF PASS passes, and OPEN or PARTIAL does not
config() {
  signoff run "signoff/$1.toml" -j "$jobs" $flags --out "$out/$1"
  local rc=$?
  tail -1 "$logs/$1.log" 2>/dev/null | grep -q '^SIGNOFF PASS' && return 0
  [ "$rc" = 0 ] && return 3
  return "$rc"
}

# The slice to its GDS and its views from the final database
$make LEVEL=tpg_slice BUILD_DIR=build/tpg_slice SDC=flow/sdc/tpg_slice.sdc gds || { echo "signoff: FAIL tpg_slice build"; exit 1; }
$make LEVEL=tpg_slice BUILD_DIR=build/tpg_slice SDC=flow/sdc/tpg_slice.sdc VIEWS_FROM=final views \
  || { echo "signoff: FAIL tpg_slice views"; exit 1; }

# Beside the top: the slice's sign-off, its ECO, the ECO'd slice's sign-off and scan shift
(
  part tpg_slice config tpg_slice
  if part eco-slice $make eco-slice; then
    part tpg_slice_eco config tpg_slice_eco
    part scan-eco-slice $make LEVEL=tpg_slice SDC=flow/sdc/tpg_slice.sdc check-scan-eco
    part scan-eco-slice-fault $make LEVEL=tpg_slice SDC=flow/sdc/tpg_slice.sdc check-scan-eco-fault
  fi
) &
side=$!

# The top to its GDS
$make LEVEL=tpg_top BUILD_DIR=build/tpg_top SDC=flow/sdc/tpg_top.sdc VIEWS_FROM=final gds
top=$?
wait "$side"
if [ "$top" != 0 ]; then
  echo "signoff: FAIL tpg_top build"
  exit 1
fi

# The top's reassembly, then both tops' sign-off beside the own scripts. The
# two run one after the other, since each writes runs/signoff.csv under --record.
part eco-top $make eco-top
(
  part tpg_top config tpg_top
  test "$(cat "$logs/eco-top.rc")" = 0 && part tpg_top_eco config tpg_top_eco
) &
part own-checks $make own-checks
part own-checks-fault $make own-checks-fault
if [ "$(cat "$logs/eco-top.rc")" = 0 ]; then
  part flat-timing-eco $make LEVEL=tpg_top SDC=flow/sdc/tpg_top.sdc check-flat-timing-eco
  part scan-eco-top $make LEVEL=tpg_top SDC=flow/sdc/tpg_top.sdc check-scan-eco
  part scan-eco-top-fault $make LEVEL=tpg_top SDC=flow/sdc/tpg_top.sdc check-scan-eco-fault
  part handoff $make handoff
  part check-models $make check-models
  part check-models-fault $make check-models-fault
fi
wait

# Verdict
failed=""
for config in $configs; do
  verdict=$(tail -1 "$logs/$config.log" 2>/dev/null | grep '^SIGNOFF' || echo "no verdict")
  echo "signoff: $config: $verdict"
done
for name in tpg_slice eco-slice tpg_slice_eco scan-eco-slice scan-eco-slice-fault eco-top tpg_top tpg_top_eco \
  own-checks own-checks-fault flat-timing-eco scan-eco-top scan-eco-top-fault handoff check-models check-models-fault; do
  if [ "$(cat "$logs/$name.rc" 2>/dev/null)" != 0 ]; then
    failed="$failed $name"
  fi
done
if [ -n "$failed" ]; then
  echo "signoff: FAIL$failed (logs in $logs)"
  exit 1
fi
echo "signoff: PASS, four configurations, the own checks, their faulty copies, flat timing and scan shift of the reassembled top, and the hand-off models against flat timing"
