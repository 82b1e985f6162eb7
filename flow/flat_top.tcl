# Flat top with its slices

# Read the cells and SRAMs of the corner
foreach lib $::env(LIB_[string toupper $::env(CORNER)]) {
  read_liberty $lib
}

# Link the top through the slice's netlist
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design tpg_top
set slices [get_cells u_slice*]
if {[llength $slices] != 4} {
  error "flat_top: [llength $slices] slice instances, expected 4"
}

# Annotate the top and every slice instance
proc read_parasitics {slices} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  }
}
read_parasitics $slices

# Read the SDC without a driving cell on the clock ports, and without the
# commands named in dropped
# write_timing_model counts a clock port's driving cell into every arc of the
# model, and the top's SDC gives one to every input, so the command is
# wrapped while the file is read.
proc read_sdc_without_clock_drive {file {dropped {}}} {
  rename ::set_driving_cell ::flat_set_driving_cell
  proc ::set_driving_cell {args} {
    set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] in $data_inputs} {
        lappend ports $port
      }
    }
    ::flat_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
  foreach command $dropped {
    rename ::$command ::flat_$command
    proc ::$command {args} {}
  }
  try {
    read_sdc $file
  } finally {
    rename ::set_driving_cell {}
    rename ::flat_set_driving_cell ::set_driving_cell
    foreach command $dropped {
      rename ::$command {}
      rename ::flat_$command ::$command
    }
  }
}
set clock_tree_built 1
puts "flat_top: constraints $::env(SDC), mode $::env(SDC_MODE), no driving cell on the clocks"
read_sdc_without_clock_drive $::env(SDC) $flat_dropped
if {[info exists flat_output_load]} {
  set_load $flat_output_load [all_outputs]
}

# Bound the slices' own crossings into clk_ring as their SDC does
set_max_delay 7.485 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]

# Cut scan_en into the slices in the merged mode, as the SDC does
# The SDC's cut ends on the slices' scan_en pins, which are no endpoints once
# the slices are flat, so it is stated here through them.
if {$::env(SDC_MODE) eq "merged"} {
  set_false_path -from [get_ports scan_en] -through [get_pins {u_slice*/scan_en}]
}

# Time once, then read the parasitics again for the loads that the SDC sets
sta::worst_slack_cmd max
read_parasitics $slices
report_parasitic_annotation
