#!/bin/bash
# TopMetal2 spacing of one level

set -euo pipefail
trap 'echo "tm2_spacing: FAIL \"$BASH_COMMAND\" stopped with status $?"' ERR

input=$1
fault=${TM2_FAULT:-0}
work=build/checks/tm2_$LEVEL
min_shapes=0
[ "$LEVEL" = tpg_top ] && min_shapes=1
mkdir -p "$work"
echo "tm2_spacing: $LEVEL from $input"

# Plant a wide strap beside a close line in a copy
if [ "$fault" = 1 ]; then
  case $input in
    *.gds)
      "$PYTHON_EXE" scripts/signoff/tm2_fault.py "$input" "$work/fault.gds"
      input=$work/fault.gds ;;
    *.odb)
      CHECK_ODB=$input FAULT_ODB=$work/fault.odb \
        openroad -no_init -no_splash -threads "$THREADS" -exit scripts/signoff/tm2_fault.tcl > "$work/fault.log" 2>&1 || {
        grep -E '^(tm2_fault|Error)' "$work/fault.log"
        echo "tm2_spacing: FAIL no faulty copy, see $work/fault.log"
        exit 1
      }
      grep '^tm2_fault:' "$work/fault.log"
      input=$work/fault.odb ;;
  esac
fi

# Take the layout's TopMetal2 from the GDS, or the grid and pins from the database
case $input in
  *.gds)
    shapes=$input ;;
  *.odb)
    shapes=$work/shapes.txt
    CHECK_ODB=$input CHECK_SHAPES=$shapes \
      openroad -no_init -no_splash -threads "$THREADS" -exit scripts/signoff/tm2_shapes.tcl > "$work/shapes.log" 2>&1
    grep '^tm2_shapes:' "$work/shapes.log" ;;
  *)
    echo "tm2_spacing: FAIL $input is neither a GDS nor a database"
    exit 1 ;;
esac
exec "$PYTHON_EXE" scripts/signoff/tm2_spacing.py "$shapes" --min-shapes "$min_shapes"
