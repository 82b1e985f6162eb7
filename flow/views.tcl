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

# Propagate the clocks once the tree is built, so that the model carries its insertion delay
if {$stage in {cts route final}} {
  set ::clock_tree_built 1
}

# Extract a routed stage, reading the SPEF again after the constraints for their loads
if {$stage in {route final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  scale_extracted $corner
  write_spef $views/tpg_slice_$corner.spef
  read_spef $views/tpg_slice_$corner.spef
  read_constraints
  read_spef $views/tpg_slice_$corner.spef
} else {
  read_constraints
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tpg_slice_$corner -cell_name tpg_slice $views/tpg_slice_$corner.lib.tmp
file rename -force $views/tpg_slice_$corner.lib.tmp $views/tpg_slice_$corner.lib
puts "$level: wrote $views/tpg_slice_$corner.lib from $stage"
