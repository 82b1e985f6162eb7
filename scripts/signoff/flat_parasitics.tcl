# Parasitics of one level for flat timing

set odb $::env(CHECK_ODB)
set spef $::env(CHECK_SPEF)
set_thread_count $::env(THREADS)
read_db $odb

# Extract the routed layout and scale it to the corner, or estimate from placement
if {$::env(FLAT_ESTIMATE)} {
  foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $spef.tmp
  puts "flat_parasitics: estimated from placement in $odb"
} else {
  set scale $::env(FLAT_RC_SCALE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
  write_spef $spef.tmp
  puts "flat_parasitics: extracted from $odb, RC scaled by $scale"
}
if {![file exists $spef.tmp]} {
  error "flat_parasitics: no parasitics written for $odb"
}
file rename -force $spef.tmp $spef
puts "flat_parasitics: wrote $spef"
