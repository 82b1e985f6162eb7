# Fill and final views

source flow/common.tcl
source flow/corners.tcl
set start [clock seconds]
read_corners
# From the last ECO stage of the level (FINAL_FROM: eco, or eco2 where the level runs a second)
read_db $build/[expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "eco"}].odb
set block [ord::get_db_block]

# Rename each net that carries a port's name but does not reach that port.
# The netlist writer gives such a net the port's name, so that the port would
# have two drivers. The top's scan stitching leaves one on each chain's pin
# of the last slice, from whose net the scan_out port was moved.
foreach net [$block getNets] {
  set term [$block findBTerm [$net getName]]
  if {$term ne "NULL" && [$term getNet] ne $net} {
    set name [regsub -all {[][]} [$net getName] _]link
    puts "$level: net [$net getName] does not reach its port, renamed $name"
    $net rename $name
  }
}

# Fill the rows with plain fill cells
# Decap cells are left out because they break Metal1 spacing next to routed wires.
filler_placement $::env(FILL_CELLS)
set violations [check_placement -verbose]
if {$violations > 0} {
  error "finish: $violations placement violations after fill"
}
global_connect

# Write the DEF, the netlist and then the database, ahead of extraction, which drops the router's patches
write_def $build/final.def.tmp
file rename -force $build/final.def.tmp $build/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/final.v.tmp
file rename -force $build/final.v.tmp $build/final.v
puts "$level: wrote $build/final.def and $build/final.v"
save_stage final

# Extract the routed wires
set step [clock seconds]
# Nominal RC goes to final.spef, maximum RC for the slow corner and minimum
# RC for the fast corner to final_slow.spef and final_fast.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
scale_extracted slow
write_spef $build/final_slow.spef
scale_extracted fast
write_spef $build/final_fast.spef
elapsed $step extraction

# Time both corners with the extracted wires
# The SPEF is read again after the constraints, because a later set_load is
# timed wrongly until then, and before them so that the port budgets count
# from the extracted clock arrival.
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
report_parasitic_annotation > $build/reports/final_annotation.rpt
report_stage final
report_corners final
report_worst_paths $build/reports/final_paths.txt 30
report_clock_skew -digits 3 > $build/reports/final_skew.rpt
report_clock_latency -digits 3 > $build/reports/final_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
puts [format "%s: final slew %d capacitance %d fanout %d violations" $level [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
elapsed $start final
