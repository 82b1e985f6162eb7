# Flat timing of the top and its slices

set mode $::env(SDC_MODE)
set corner $::env(FLAT_CORNER)
set work $::env(FLAT_WORK)
set name ${mode}_$corner
puts "flat_timing: $name session"

# Read the cells of the corner and link the top through the slice's netlist
foreach lib $::env(LIB_[string toupper $corner]) {
  read_liberty $lib
}
read_verilog $work/tpg_top.v
read_verilog $work/tpg_slice.v
link_design tpg_top
set slices [get_cells u_slice*]
if {[llength $slices] != 4} {
  error "flat_timing: [llength $slices] slice instances, expected 4"
}

# Annotate the top and every slice instance
proc read_parasitics {slices} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  }
}
read_parasitics $slices

# Constrain with the top's SDC, with propagated clocks once the tree is built
if {!$::env(FLAT_ESTIMATE)} {
  set clock_tree_built 1
}
read_sdc flow/sdc/tpg_top.sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Bound the slices' own crossings into clk_ring as their SDC does. The top's
# constraints cannot name them, because its timing views hold no such path.
set_max_delay 7.485 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]

# Time once, then read the parasitics again. Loads that the SDC sets after the
# first read are timed wrongly until then, and a second read with no timing
# in between leaves wrong wire loads in this OpenSTA.
sta::worst_slack_cmd max
read_parasitics $slices

# Shorten clk to plant a failure
if {[info exists ::env(FLAT_CLK_PERIOD)] && $::env(FLAT_CLK_PERIOD) ne ""} {
  create_clock -name clk -period $::env(FLAT_CLK_PERIOD) [get_ports clk]
  if {!$::env(FLAT_ESTIMATE)} {
    set_propagated_clock [get_clocks clk]
  }
  puts "flat_timing: clk period set to $::env(FLAT_CLK_PERIOD) ns"
}

# Report the worst slack and the total negative slack of both checks
report_parasitic_annotation
set report $work/$name.rpt
foreach {check path_delay} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $path_delay]]
  puts [format "flat_timing: %s %s %s wns %.3f tns %.3f" $mode $corner $check $wns $tns]
}
report_checks -path_delay max -digits 3 -fields {fanout cap slew} > $report
report_checks -path_delay min -digits 3 -fields {fanout cap slew} >> $report
report_checks -path_delay max -digits 3 -group_path_count 100 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -digits 3 -group_path_count 100 -endpoint_path_count 1 -format end >> $report
puts "flat_timing: paths in $report"
