#!/bin/bash
# Floorplan and scan targets of a placed level
set -uo pipefail
odb=$1
log=$BUILD_DIR/logs/check_targets.log
echo "check_targets: $LEVEL, $odb"
CHECK_ODB=$odb openroad -no_init -no_splash -threads "$THREADS" -exit scripts/check_targets.tcl > "$log" 2>&1
status=$?
grep -E '^check_targets:' "$log"
if ! grep -q '^check_targets: [0-9]* failed of [0-9]*' "$log"; then
  echo "check_targets: FAIL the session stopped early, see $log"
  exit 1
fi
exit $status
