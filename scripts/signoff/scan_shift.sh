#!/bin/bash
# Scan shift simulation

set -euo pipefail

level=$LEVEL
stage=$CHECK_STAGE
slice_stage=$CHECK_SLICE_STAGE
level_dir=${SCAN_LEVEL_DIR:-build/$level}
slice_dir=${SCAN_SLICE_DIR:-build/tpg_slice}
work=${SCAN_WORK_DIR:-build/checks/scan_$level}
eco_log=${SCAN_ECO_LOG:-}
fault=${SCAN_FAULT:-0}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
log=$work/scan_shift.log
: > "$log"

# Print a line and keep it in the run's log
say() {
  echo "scan_shift: $*" | tee -a "$log"
}
trap 'say "FAIL \"$BASH_COMMAND\" stopped with status $?"' ERR

# Refuse missing databases
databases=("$level_dir/$stage.odb")
if [ "$level" = tpg_top ]; then
  databases+=("$slice_dir/$slice_stage.odb")
fi
for database in "${databases[@]}"; do
  if [ ! -f "$database" ]; then
    say "FAIL no $database"
    exit 1
  fi
done

# Write the netlists of the level and, at the top, of the slice
say "$level from $level_dir/$stage.odb"
netlists=("$work/$level.v")
CHECK_ODB=$level_dir/$stage.odb CHECK_NETLIST=$work/$level.v \
  openroad -no_init -no_splash -threads "$THREADS" -exit scripts/signoff/netlist.tcl > "$work/netlist.log" 2>&1
if [ "$level" = tpg_top ]; then
  say "tpg_slice from $slice_dir/$slice_stage.odb"
  CHECK_ODB=$slice_dir/$slice_stage.odb CHECK_NETLIST=$work/tpg_slice.v \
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
trace=(python3 scripts/signoff/scan_chains.py "$work/netlist.json" "$level" "$work/lengths.txt" "$work/members.txt")
if [ -n "$eco_log" ]; then
  trace+=(--eco-log "$eco_log")
fi
"${trace[@]}" 2>&1 | tee -a "$log" || { say "FAIL chain trace of $level"; exit 1; }

# Break one link of chain 1 in a copy
if [ "$fault" = 1 ]; then
  python3 scripts/signoff/scan_fault.py "$work/$level.v" "$work/members.txt" 1 "$work/${level}_fault.v" 2>&1 | tee -a "$log" \
    || { say "FAIL no faulty copy of $level"; exit 1; }
  netlists[0]=$work/${level}_fault.v
fi

# Delay every flop and latch output by 0.1 ns. With zero delays, a flop
# whose clock passes more buffers samples its neighbour's new Q and a bit is lost.
sed -E 's/^(\s*)(buf|not) \((Q|Q_N), int_fwire_IQ\);/\1\2 #(0.1) (\3, int_fwire_IQ);/' \
  "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_delayed.v"
delayed=$(grep -c '#(0.1)' "$work/sg13g2_stdcell_delayed.v" || true)
if [ "$delayed" -lt 10 ]; then
  say "FAIL only $delayed flop and latch outputs delayed in the cell models"
  exit 1
fi
say "$delayed flop and latch outputs delayed by 0.1 ns"

# Compile, leaving out the kit's timing checks, which Icarus does not take
define=""
if [ "$level" = tpg_top ]; then
  define=-DSCAN_TOP
fi
iverilog -g2005 -gno-specify -DFUNCTIONAL $define -s scan_shift_tb -o "$work/sim.vvp" \
  scripts/signoff/scan_shift_tb.v "${netlists[@]}" "$work/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" \
  "$srams/${SRAM_NAME}.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/compile.log" 2>&1 || {
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -n 20
  say "FAIL compile, see $work/compile.log"
  exit 1
}

# Shift
lengths=$(sed 's/^+length[0-9]*=//' "$work/lengths.txt" | tr '\n' ' ')
say "simulating chains of ${lengths% } flops"
: > "$work/sim.log"
status=0
timeout "${SCAN_TIMEOUT:-900}" vvp -n "$work/sim.vvp" $(cat "$work/lengths.txt") | tee -a "$log" "$work/sim.log" || status=$?
if [ "$status" -ne 0 ]; then
  say "FAIL simulation stopped with status $status after $SECONDS s"
  exit 1
fi
if ! grep -q '^scan_shift: PASS' "$work/sim.log"; then
  grep -q '^scan_shift: FAIL' "$work/sim.log" || say "FAIL the simulation ended without a verdict"
  say "FAIL $level after $SECONDS s"
  exit 1
fi

# Close with the figures of the run
cycles=$(sed -n 's/^scan_shift: \([0-9]*\) shift cycles at .*/\1/p' "$work/sim.log")
say "PASS $level from $level_dir, chains of ${lengths% } flops, $cycles shift cycles, $SECONDS s"
