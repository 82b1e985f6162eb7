# Slice views

source flow/common.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
set views $build/views

# Write the abstract
if {$corner eq "lef"} {
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views/tpg_slice.lef.tmp
  file rename -force $views/tpg_slice.lef.tmp $views/tpg_slice.lef
  puts "$level: wrote $views/tpg_slice.lef from $stage"
  exit
}

# Write the timing model of one corner, without a driving cell on the clocks
read_timing $corner
read_db $build/$stage.odb
set ::env(SDC_VIEWS) 1
read_constraints
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tpg_slice_$corner -cell_name tpg_slice $views/tpg_slice_$corner.lib.tmp
file rename -force $views/tpg_slice_$corner.lib.tmp $views/tpg_slice_$corner.lib
puts "$level: wrote $views/tpg_slice_$corner.lib from $stage"
