#!/bin/bash
# Channels between the top's slices

set -euo pipefail
trap 'echo "channels: FAIL \"$BASH_COMMAND\" stopped with status $?"' ERR

odb=$1
work=build/checks/channels
mkdir -p "$work"

# Move a slice apart in a copy
if [ "${CHANNELS_FAULT:-0}" = 1 ]; then
  CHECK_ODB=$odb FAULT_ODB=$work/fault.odb \
    openroad -no_init -no_splash -threads "$THREADS" -exit scripts/signoff/channels_fault.tcl > "$work/fault.log" 2>&1
  grep '^channels_fault:' "$work/fault.log"
  odb=$work/fault.odb
fi

# Measure, and fail on a session that ends without a verdict
status=0
CHECK_ODB=$odb openroad -no_init -no_splash -threads "$THREADS" -exit scripts/signoff/channels.tcl > "$work/channels.log" 2>&1 || status=$?
grep -E '^(channels|Error)' "$work/channels.log" || true
if ! grep -q '^channels: [0-9]* failed of [0-9]*' "$work/channels.log"; then
  echo "channels: FAIL the session stopped early, see $work/channels.log"
  exit 1
fi
exit $status
