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

# Place by timing and routability
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
global_connect

report_stage global_place
save_stage global_place
elapsed $start global_place
