# Flat figures of the top's model arcs

set corner $::env(CORNER)
set figures $::env(MODEL_CHECK_FIGURES)
puts "model_check: $corner flat session, outputs loaded with $::env(MODEL_CHECK_LOAD) pF"

# Load the flat top without its port budgets
set flat_dropped {set_input_delay set_output_delay}
set flat_output_load $::env(MODEL_CHECK_LOAD)
source flow/flat_top.tcl

# Time as the model is written, without derates, uncertainty or source latency
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the worst check of each input against a clock edge
# The model counts a check from the clock pin, so a setup figure is the
# capture edge's time less the slack. Under the reset bound, which ignores
# clock latency, it is the arrival less the capture latency, plus the margin.
proc write_check {handle kind port rf clock delay} {
  set period [get_property [get_clocks $clock] period]
  set ends [find_timing_paths -path_delay $delay -${rf}_from $port -rise_to [get_clocks $clock] -group_path_count 1]

  # Take every endpoint under the bound, whose worst slack need not be the worst figure
  set bounded 0
  foreach end $ends {
    if {[$end is_path_delay]} {
      set bounded 1
    }
  }
  if {$bounded} {
    set ends [find_timing_paths -path_delay $delay -${rf}_from $port -rise_to [get_clocks $clock] \
      -group_path_count 100000 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    if {[get_property [$end pin] is_port]} {
      continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    if {[$end is_path_delay]} {
      set value [expr {[sta::time_sta_ui [$end data_arrival_time]] - [sta::time_sta_ui [$end target_clk_delay]] \
        + [sta::time_sta_ui [$end margin]]}]
    } elseif {$kind eq "setup"} {
      set value [expr {$period - $slack}]
    } else {
      set value [expr {-$slack}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst ne ""} {
    puts $handle [format "%s %s %s %s %.5f" $kind $port $rf $clock $worst]
  }
}

# Write the latest and earliest clock-to-output of each output and launch edge
proc write_output {handle port edge rf clock} {
  set launch [expr {$edge eq "rise" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
  foreach {kind delay} {max_output max min_output min} {
    set ends [find_timing_paths -path_delay $delay -${edge}_from [get_clocks $clock] -${rf}_to $port]
    if {[llength $ends] == 1} {
      set arrival [sta::time_sta_ui [[[lindex $ends 0] path] arrival]]
      puts $handle [format "%s %s %s %s %s %.5f" $kind $port $edge $rf $clock [expr {$arrival - $launch}]]
    }
  }
}

# Take out the cut to the scan outputs
# The model keeps their clock-to-output arcs and leaves the cut to the
# constraints that the chip reads with it.
unset_path_exceptions -to [get_ports scan_out*]

# Time every port against each clock in turn
set handle [open $figures.tmp w]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set start [clock seconds]
foreach clock {clk clk_ring} {
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach {kind delay} {setup max hold min} {
        write_check $handle $kind $name $rf $clock $delay
      }
    }
  }
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach rf {rise fall} {
        write_output $handle [get_full_name $port] $edge $rf $clock
      }
    }
  }
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
  puts "model_check: $corner ports timed against $clock, [expr {[clock seconds] - $start}] s"
}

# Write the clock latencies from the clock pins to the sinks of both levels
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set report [sta::redirect_string_end]
set clock ""
foreach line [split $report "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
  } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> rf]} {
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
    puts $handle [format "min_tree %s %s %.5f" $clock $rf $early]
    puts $handle [format "max_tree %s %s %.5f" $clock $rf $late]
  }
}
close $handle
file rename -force $figures.tmp $figures
puts "model_check: $corner wrote [file tail $figures]"
