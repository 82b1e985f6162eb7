#!/bin/bash
# Four-state reset simulation of the top

set -euo pipefail
trap 'echo "reset_x: FAIL \"$BASH_COMMAND\" stopped with status $?"' ERR

view=$1
fault=${RESET_FAULT:-0}
work=build/checks/reset_x_$view
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$work"
mkdir -p "$work"

# Take the RTL of the design file, or the netlists of the top and the slice
if [ "$view" = rtl ]; then
  sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  echo "reset_x: RTL, $(wc -w <<< "$sources") files from design.json"
else
  echo "reset_x: netlists of tpg_top from $CHECK_STAGE.odb and tpg_slice from $CHECK_SLICE_STAGE.odb"
  CHECK_ODB=build/tpg_top/$CHECK_STAGE.odb CHECK_NETLIST=$work/tpg_top.v \
    openroad -no_init -no_splash -threads "$THREADS" -exit scripts/signoff/netlist.tcl > "$work/netlist.log" 2>&1
  CHECK_ODB=build/tpg_slice/$CHECK_SLICE_STAGE.odb CHECK_NETLIST=$work/tpg_slice.v \
    openroad -no_init -no_splash -threads "$THREADS" -exit scripts/signoff/netlist.tcl >> "$work/netlist.log" 2>&1
  sources="$work/tpg_top.v $work/tpg_slice.v"
fi

# Drop the reset of the top's config_active flag in a copy of the RTL
if [ "$fault" = 1 ]; then
  test "$view" = rtl || { echo "reset_x: FAIL the faulty copy is made from the RTL only"; exit 1; }
  mkdir -p "$work/fault"
  copied=""
  for file in $sources; do
    cp "$file" "$work/fault/"
    copied="$copied $work/fault/$(basename "$file")"
  done
  sources=$copied
  target=$work/fault/tpg_config_control.v
  before=$(wc -l < "$target")
  sed -i '/config_active <= 1.b0;/d' "$target"
  if [ "$(wc -l < "$target")" -ne $((before - 1)) ]; then
    echo "reset_x: FAIL no single reset of config_active in $target"
    exit 1
  fi
  echo "reset_x: removed the reset of config_active in $target"
fi

# Delay every flop and latch output by 0.1 ns, as in the scan simulation
sed -E 's/^(\s*)(buf|not) \((Q|Q_N), int_fwire_IQ\);/\1\2 #(0.1) (\3, int_fwire_IQ);/' \
  "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_delayed.v"

# Compile, leaving out the kit's timing checks, which Icarus does not take
iverilog -g2012 -gno-specify -DFUNCTIONAL -s reset_x_tb -o "$work/sim.vvp" \
  scripts/signoff/reset_x_tb.v $sources "$work/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" \
  "$srams/${SRAM_NAME}.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/compile.log" 2>&1 || {
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -n 20
  echo "reset_x: FAIL compile, see $work/compile.log"
  exit 1
}

# Run from the unknown state
status=0
timeout "${RESET_TIMEOUT:-900}" vvp -n "$work/sim.vvp" | tee "$work/sim.log" || status=$?
if [ "$status" -ne 0 ]; then
  echo "reset_x: FAIL simulation stopped with status $status"
  exit 1
fi
if ! grep -q '^reset_x: PASS' "$work/sim.log"; then
  grep -q '^reset_x: FAIL' "$work/sim.log" || echo "reset_x: FAIL the simulation ended without a verdict"
  exit 1
fi
