# Top timing model from flat timing

set corner $::env(CORNER)
set output $::env(HANDOFF_OUTPUT)
puts "tpg_top: handoff lib at the $corner corner, flat with the slices"

# Load and constrain the flat top
set flat_dropped {}
source flow/flat_top.tcl

# Write the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tpg_top_$corner -cell_name tpg_top $output.tmp
set handle [open $output.tmp]
set text [read $handle]
close $handle
if {![regexp -line {^\s*cell\s*\("?tpg_top"?\)} $text]} {
  error "handoff: $output.tmp has no cell tpg_top"
}
file rename -force $output.tmp $output
puts "tpg_top: wrote $output, [file size $output] bytes"

# Report the latencies without derates, as the model counts them
unset_timing_derate
report_clock_latency -include_internal_latency -digits 3
