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

# Put the code bus's port cells over their pins and stack the input registers above
# Left to the global placer, some input registers went up to the junction, so
# that their lanes climbed the spine, came back down to the distribution
# registers and climbed again, and the global route overflowed in the spine
# (run R22). With the registers stacked from the third row, the port buffers
# and the hold buffers that the tree stage put into 182 code lanes found no
# room by their pins and sat in front of the frame_data pins, where the
# detailed router spent most of its passes (run R23). A hold buffer added
# after placement goes where room is left, not by its lane (trials D and H
# of R23). So each code lane's port cell is a delay cell
# (CODE_PORT_CELL), which holds the input register's hold time without a
# hold buffer, fixed over its pin through global placement with the lanes
# dealt over the first CODE_PORT_ROWS rows in turn, and the registers
# are stacked above those rows in 16 um columns.
set input_registers {}
if {$::env(LEVEL) eq "tpg_top"} {
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set port_rows $::env(CODE_PORT_ROWS)
  set column_width 16000
  set port_master [[ord::get_db] findMaster $::env(CODE_PORT_CELL)]
  if {$port_master eq "NULL"} {
    error "global_place: no cell $::env(CODE_PORT_CELL)"
  }
  set port_width [$port_master getWidth]
  foreach inst [$block getInsts] {
    if {[regexp {^u_code_input\.edge_data\\?\[([0-9]+)\\?\]_reg$} [$inst getName] -> lane]} {
      set bterm [$block findBTerm "code_data\[$lane\]"]
      set pin [$bterm getBBox]
      set loads [[$bterm getNet] getITerms]
      if {[llength $loads] != 1} {
        error "global_place: code_data\[$lane\] drives [llength $loads] pins, expected its port buffer alone"
      }
      set buffer [[lindex $loads 0] getInst]
      set output [[$buffer findITerm X] getNet]
      if {[lsearch -exact [lmap iterm [$output getITerms] {$iterm getInst}] $inst] < 0} {
        error "global_place: the port buffer of code_data\[$lane\] does not drive [$inst getName]"
      }
      lappend input_registers [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst $buffer]
    }
  }
  if {[llength $input_registers] != 256} {
    error "global_place: [llength $input_registers] input registers of the code bus found, not 256"
  }
  set input_registers [lsort -integer -index 0 $input_registers]
  set first_x [lindex $input_registers 0 0]
  # The row segment under the first pin sets the site grid
  set origin ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$core yMin] && [$box xMin] <= $first_x && [$box xMax] > $first_x} {
      set origin [$box xMin]
      set row_end [$box xMax]
    }
  }
  if {$origin eq ""} {
    error "global_place: no row under the first code pin"
  }
  array set height {}
  array set row_next {}
  set index 0
  set east 0
  foreach entry $input_registers {
    lassign $entry pin_x inst buffer
    if {![$buffer swapMaster $port_master]} {
      error "global_place: [$buffer getName] cannot become $::env(CODE_PORT_CELL)"
    }
    # Over its pin, in the next row, one site clear of its row neighbour on
    # each side as the legalizer's padding keeps
    set row [expr {$index % $port_rows}]
    set x [expr {$origin + (($pin_x - $port_width / 2 - $origin) / $site_width) * $site_width}]
    if {[info exists row_next($row)] && $x < $row_next($row)} {
      set x $row_next($row)
    }
    set x [expr {max($x, $origin)}]
    set row_next($row) [expr {$x + $port_width + 2 * $site_width}]
    $buffer setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $buffer setPlacementStatus FIRM
    set east [expr {max($east, $x + $port_width)}]
    incr index
    set column [expr {($pin_x - $first_x) / $column_width}]
    if {![info exists height($column)]} {
      set height($column) 0
    }
    set x [expr {$first_x + $column * $column_width}]
    set y [expr {[$core yMin] + ($port_rows + $height($column)) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr height($column)
  }
  if {$east > $row_end} {
    error "global_place: the code bus's port cells reach [expr {$east / 1000.0}] um, past the row's end"
  }
  puts [format "%s: 256 code port cells (%s) over their pins in %d rows, 256 input registers above them in %d columns" \
    $::env(LEVEL) $::env(CODE_PORT_CELL) $port_rows [array size height]]
}

# Place by timing and routability
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1
foreach entry $input_registers {
  [lindex $entry 1] setPlacementStatus PLACED
  [lindex $entry 2] setPlacementStatus PLACED
}
estimate_parasitics -placement
global_connect

report_stage global_place
save_stage global_place
elapsed $start global_place
