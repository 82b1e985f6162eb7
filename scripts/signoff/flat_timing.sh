#!/bin/bash
# Flat timing across the hierarchy

set -euo pipefail
trap 'echo "flat_timing: FAIL \"$BASH_COMMAND\" stopped with status $?"' ERR

work=${FLAT_WORK_DIR:-build/checks/flat}
top_dir=${FLAT_TOP_DIR:-build/tpg_top}
slice_dir=${FLAT_SLICE_DIR:-build/tpg_slice}
estimate=${ESTIMATE:-0}
rc_spread=${FLAT_RC_SPREAD:-0.11}
mkdir -p "$work"

# Refuse placement estimates unless asked for
top_stage=$CHECK_STAGE
slice_stage=$CHECK_SLICE_STAGE
if [ "$top_stage" != final ] || [ "$slice_stage" != final ]; then
  if [ "$estimate" != 1 ]; then
    echo "flat_timing: FAIL no extracted parasitics: tpg_top is at $top_stage and tpg_slice at $slice_stage, not final"
    echo "flat_timing: ESTIMATE=1 gives a placement estimate, which is no sign-off result"
    exit 1
  fi
  echo "flat_timing: ESTIMATE from tpg_top $top_stage.odb and tpg_slice $slice_stage.odb, placement parasitics, ideal clocks"
  estimate=1
else
  echo "flat_timing: tpg_top and tpg_slice from final.odb, extracted parasitics"
fi

# Copy each database once, so that a rebuild during the run cannot mix two layouts
for level in tpg_top tpg_slice; do
  stage=$top_stage
  dir=$top_dir
  if [ "$level" = tpg_slice ]; then
    stage=$slice_stage
    dir=$slice_dir
  fi
  cp "$dir/$stage.odb" "$work/$level.odb"
  CHECK_ODB=$work/$level.odb CHECK_NETLIST=$work/$level.v \
    openroad -no_init -no_splash -threads "$THREADS" -exit scripts/signoff/netlist.tcl > "$work/${level}_netlist.log" 2>&1
  echo "flat_timing: $level netlist from $dir/$stage.odb"
done

# Extract each level at both RC corners, or estimate each once
for level in tpg_top tpg_slice; do
  if [ "$estimate" = 1 ]; then
    CHECK_ODB=$work/$level.odb CHECK_SPEF=$work/${level}_estimate.spef FLAT_ESTIMATE=1 \
      openroad -no_init -no_splash -threads "$THREADS" -exit scripts/signoff/flat_parasitics.tcl \
      > "$work/${level}_parasitics.log" 2>&1
    ln -sf "${level}_estimate.spef" "$work/${level}_slow.spef"
    ln -sf "${level}_estimate.spef" "$work/${level}_fast.spef"
    echo "flat_timing: $level parasitics estimated"
    continue
  fi
  for corner in slow fast; do
    scale=$(python3 -c "print(1 + $rc_spread if '$corner' == 'slow' else 1 - $rc_spread)")
    CHECK_ODB=$work/$level.odb CHECK_SPEF=$work/${level}_$corner.spef FLAT_ESTIMATE=0 FLAT_RC_SCALE=$scale \
      openroad -no_init -no_splash -threads "$THREADS" -exit scripts/signoff/flat_parasitics.tcl \
      > "$work/${level}_${corner}_parasitics.log" 2>&1
    echo "flat_timing: $level extracted, $corner corner, RC x $scale"
  done
done

# Time each mode at each corner in a session of its own
failed=0
for mode in func shift; do
  for corner in slow fast; do
    log=$work/${mode}_$corner.log
    SDC_MODE=$mode FLAT_CORNER=$corner FLAT_WORK=$work FLAT_ESTIMATE=$estimate \
      FLAT_TOP_SPEF=$work/tpg_top_$corner.spef FLAT_SLICE_SPEF=$work/tpg_slice_$corner.spef \
      timeout "${FLAT_TIMEOUT:-1200}" sta -no_init -no_splash -threads "$THREADS" -exit scripts/signoff/flat_timing.tcl \
      > "$log" 2>&1 || { echo "flat_timing: FAIL the $mode $corner session stopped, see $log"; exit 1; }
    if [ "$(grep -c "^flat_timing: $mode $corner \(setup\|hold\) wns" "$log")" -ne 2 ]; then
      echo "flat_timing: FAIL no slack from the $mode $corner session, see $log"
      exit 1
    fi
    while read -r _ _ _ check _ wns _ tns; do
      verdict=pass
      if python3 -c "import sys; sys.exit(0 if $wns < 0 else 1)"; then
        verdict=FAIL
        failed=$((failed + 1))
      fi
      printf 'flat_timing: %-4s %-5s %-4s %-5s WNS %9.3f ns TNS %11.3f ns\n' "$verdict" "$mode" "$corner" "$check" "$wns" "$tns"
    done < <(grep "^flat_timing: $mode $corner \(setup\|hold\) wns" "$log")
  done
done

# Judge
if [ "$failed" -gt 0 ]; then
  echo "flat_timing: FAIL negative slack in $failed of 8 checks"
  exit 1
fi
if [ "$estimate" = 1 ]; then
  echo "flat_timing: ESTIMATE no negative slack on placement parasitics, not a sign-off result"
else
  echo "flat_timing: PASS no negative slack in 8 checks"
fi
