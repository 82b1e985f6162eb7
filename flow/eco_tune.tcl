# Clock tuning of the late change: one corner's latencies on the routed ECO database
#
# The routed database is extracted at one corner as its timing model is written (flow/views.tcl)
# and timed without derates, with the clocks from their ports. Each register named in
# ECO_TUNE_REGISTERS gets its clock arrival with the buffers as they are ("T base"), then with
# each buffer of ECO_TUNE_BUFFERS given each master of ECO_TUNE_MASTERS in turn, and with each
# set of masters that ECO_TUNE_TRIALS lists, one set a line ("buffer master ..."). A master
# swap keeps the extracted wires, so each trial is timed on the routed parasitics. Output lines:
# "T trial", then "A register arrival" for each register; "R clock low high" gives the closed
# slice's range of each clock at this corner, from its timing model.

source flow/common.tcl
source flow/clock_latency.tcl
set corner $::env(CORNER)
set output $::env(ECO_TUNE_OUTPUT)

read_timing $corner
read_db $::env(ECO_TUNE_DB)
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
set spef $output.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
scale_extracted $corner
write_spef $spef
read_spef $spef
read_constraints
read_spef $spef
set_clock_latency -source 0 [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc read_lines {path} {
  set handle [open $path]
  set lines [lsearch -all -inline -not [split [read $handle] "\n"] {}]
  close $handle
  return $lines
}
set registers [read_lines $::env(ECO_TUNE_REGISTERS)]
set buffers [read_lines $::env(ECO_TUNE_BUFFERS)]
if {[llength $registers] == 0 || [llength $buffers] == 0} {
  error "eco_tune: no register or no buffer to tune"
}
set block [ord::get_db_block]
set original {}
foreach name $buffers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_tune: no buffer $name in [file tail $::env(ECO_TUNE_DB)]"
  }
  dict set original $name [[$inst getMaster] getName]
}

set handle [open $output.tmp w]
foreach {clock range} [model_ranges $::env(ECO_CLOSED_VIEWS)/tpg_slice_$corner.lib] {
  puts $handle "R $clock $range"
}
proc measure {handle trial} {
  puts $handle "T $trial"
  foreach name $::registers {
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "eco_tune: $name has no clock arrival at the $::corner corner"
    }
    puts $handle "A $name $arrival"
  }
}
proc restore {} {
  dict for {name master} $::original {
    replace_cell $name $master
  }
}

measure $handle base
foreach name $buffers {
  foreach master $::env(ECO_TUNE_MASTERS) {
    if {$master eq [dict get $original $name]} {
      continue
    }
    replace_cell $name $master
    measure $handle "$name $master"
    replace_cell $name [dict get $original $name]
  }
}
if {[info exists ::env(ECO_TUNE_TRIALS)] && $::env(ECO_TUNE_TRIALS) ne ""} {
  foreach trial [read_lines $::env(ECO_TUNE_TRIALS)] {
    foreach {name master} $trial {
      replace_cell $name $master
    }
    measure $handle $trial
    restore
  }
}
close $handle
file rename -force $output.tmp $output
file delete $spef
puts "$level: eco_tune timed [llength $registers] registers at the $corner corner"
