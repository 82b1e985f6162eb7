#!/bin/bash
# Scan shift simulation

set -euo pipefail
trap 'echo "scan_shift: FAIL \"$BASH_COMMAND\" stopped with status $?"' ERR

level=$LEVEL
stage=$CHECK_STAGE
slice_stage=$CHECK_SLICE_STAGE
fault=${SCAN_FAULT:-0}
work=build/checks/scan_$level
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
echo "scan_shift: $level from $stage.odb"

# Write the netlists of the level and, at the top, of the slice
netlists=("$work/$level.v")
CHECK_ODB=build/$level/$stage.odb CHECK_NETLIST=$work/$level.v \
  openroad -no_init -no_splash -threads "$THREADS" -exit scripts/signoff/netlist.tcl > "$work/netlist.log" 2>&1
if [ "$level" = tpg_top ]; then
  echo "scan_shift: tpg_slice from $slice_stage.odb"
  CHECK_ODB=build/tpg_slice/$slice_stage.odb CHECK_NETLIST=$work/tpg_slice.v \
    openroad -no_init -no_splash -threads "$THREADS" -exit scripts/signoff/netlist.tcl >> "$work/netlist.log" 2>&1
  netlists+=("$work/tpg_slice.v")
fi

# Count the flops of every chain
TMPDIR=/tmp yosys -q -l "$work/yosys.log" -p "
  read_liberty -lib $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${SRAM_NAME}_typ_1p20V_25C.lib
  read_verilog ${netlists[*]}
  hierarchy -check -top $level
  write_json $work/netlist.json"
python3 scripts/signoff/scan_chains.py "$work/netlist.json" "$level" "$work/lengths.txt" "$work/members.txt"

# Break one link of chain 1 in a copy
if [ "$fault" = 1 ]; then
  python3 scripts/signoff/scan_fault.py "$work/$level.v" "$work/members.txt" 1 "$work/${level}_fault.v"
  netlists[0]=$work/${level}_fault.v
fi

# Delay every flop and latch output by 0.1 ns. With zero delays, a flop
# whose clock passes more buffers samples its neighbour's new Q and a bit is lost.
sed -E 's/^(\s*)(buf|not) \((Q|Q_N), int_fwire_IQ\);/\1\2 #(0.1) (\3, int_fwire_IQ);/' \
  "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_delayed.v"
delayed=$(grep -c '#(0.1)' "$work/sg13g2_stdcell_delayed.v" || true)
if [ "$delayed" -lt 10 ]; then
  echo "scan_shift: FAIL only $delayed flop and latch outputs delayed in the cell models"
  exit 1
fi
echo "scan_shift: $delayed flop and latch outputs delayed by 0.1 ns"

# Compile, leaving out the kit's timing checks, which Icarus does not take
define=""
if [ "$level" = tpg_top ]; then
  define=-DSCAN_TOP
fi
iverilog -g2005 -gno-specify -DFUNCTIONAL $define -s scan_shift_tb -o "$work/sim.vvp" \
  scripts/signoff/scan_shift_tb.v "${netlists[@]}" "$work/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" \
  "$srams/${SRAM_NAME}.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/compile.log" 2>&1 || {
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -n 20
  echo "scan_shift: FAIL compile, see $work/compile.log"
  exit 1
}

# Shift
echo "scan_shift: simulating, $(tr '\n' ' ' < "$work/lengths.txt")"
status=0
timeout "${SCAN_TIMEOUT:-900}" vvp -n "$work/sim.vvp" $(cat "$work/lengths.txt") | tee "$work/sim.log" || status=$?
if [ "$status" -ne 0 ]; then
  echo "scan_shift: FAIL simulation stopped with status $status"
  exit 1
fi
if ! grep -q '^scan_shift: PASS' "$work/sim.log"; then
  grep -q '^scan_shift: FAIL' "$work/sim.log" || echo "scan_shift: FAIL the simulation ended without a verdict"
  exit 1
fi
