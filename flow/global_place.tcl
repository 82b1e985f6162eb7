# Global placement

source flow/common.tcl
source flow/scan.tcl
set start [clock seconds]
open_stage pdn
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)

# Spread the cells once by connectivity, then stitch the scan chains by location
global_placement -skip_nesterov_place
stitch_scan_chains $::env(SCAN_FLOP_CELL) $::env(LOCKUP_CELL) $::env(TIE_HI)
global_connect

# Buffer the ports, so the block's views see one cell at each pin
buffer_ports -buffer_cell sg13g2_buf_2
global_connect

# Stack the code bus's input registers above their pins in the spine
# Left to the global placer, some of them went up to the junction, so that
# their lanes climbed the spine, came back down to the distribution registers
# and climbed again, and the global route overflowed in the spine (run R22).
set input_registers {}
if {$::env(LEVEL) eq "tpg_top"} {
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set column_width 16000
  foreach inst [$block getInsts] {
    if {[regexp {^u_code_input\.edge_data\\?\[([0-9]+)\\?\]_reg$} [$inst getName] -> lane]} {
      set pin [[$block findBTerm "code_data\[$lane\]"] getBBox]
      lappend input_registers [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst]
    }
  }
  if {[llength $input_registers] != 256} {
    error "global_place: [llength $input_registers] input registers of the code bus found, not 256"
  }
  set input_registers [lsort -integer -index 0 $input_registers]
  set first_x [lindex $input_registers 0 0]
  array set height {}
  foreach entry $input_registers {
    lassign $entry pin_x inst
    set column [expr {($pin_x - $first_x) / $column_width}]
    if {![info exists height($column)]} {
      set height($column) 0
    }
    set x [expr {$first_x + $column * $column_width}]
    set y [expr {[$core yMin] + (2 + $height($column)) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr height($column)
  }
  puts "$::env(LEVEL): [llength $input_registers] input registers above their pins in [array size height] columns"
}

# Place by timing and routability
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1
foreach entry $input_registers {
  [lindex $entry 1] setPlacementStatus PLACED
}
estimate_parasitics -placement
global_connect

report_stage global_place
save_stage global_place
elapsed $start global_place
