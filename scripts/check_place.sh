#!/bin/bash
# Placement checks

set -uo pipefail
odb=$1
logs=$BUILD_DIR/logs
failed=0

# Read the database in one session a mode, since an SDC is read once a session
for mode in func shift merged; do
  log=$logs/check_place_$mode.log
  echo "check_place: mode $mode"
  CHECK_ODB=$odb CHECK_SETUP=$logs/check_setup_$mode.txt CHECK_MACROS=$([ $mode = merged ] && echo 1 || echo 0) \
    SDC_MODE=$mode openroad -no_init -no_splash -threads "$THREADS" -exit scripts/check_place.tcl > "$log" 2>&1
  status=$?
  grep -E '^check_place:' "$log"

  # A session that stops early or names nothing in the SDC fails too
  if ! grep -q "^check_place: [0-9]* failed in mode $mode" "$log"; then
    echo "check_place: FAIL the $mode session stopped, see $log"
    failed=$((failed + 1))
  elif [ $status -ne 0 ]; then
    failed=$((failed + 1))
  fi
  unmatched=$(grep -E 'STA-(0349|0363|0366|0367|0391|0471)|not found' "$log" || true)
  if [ -n "$unmatched" ]; then
    echo "check_place: FAIL constraints that match nothing in mode $mode:"
    echo "$unmatched"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "check_place: $failed failures"
  exit 1
fi
echo "check_place: all modes pass"
