# Repair and detailed placement

source flow/common.tcl
set start [clock seconds]
open_stage global_place
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

# Repair slew, capacitance and fanout
puts "$level: repair_design"
repair_design -verbose
global_connect

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_stage legal

# Repair setup at the slow corner with ideal clocks
puts "$level: repair_timing"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -verbose
global_connect

# Legalize again and tidy the rows
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  error "place: $violations placement violations"
}
estimate_parasitics -placement

report_stage place
report_worst_paths $build/reports/place_paths.txt 30
write_def $build/place.def
save_stage place
elapsed $start place
