# Clock arrival of the closed slice's clock pins, for the ECO's clock hook-up

# The closed database is timed at the slow corner on the closed slice's own
# extraction, without derates and with the clocks from their ports, as its
# timing models count the clock-tree paths. Each clock pin of a register,
# latch, clock gate, macro or clock buffer on a clock net gets a line
# "A instance pin arrival"; the clock wires' resistance and capacitance per
# um at that corner give a line "W r c" (kohm and pF).

source flow/common.tcl
set output $::env(ECO_LATENCY_FILE)
set spef $::env(ECO_CLOSED_VIEWS)/tpg_slice_slow.spef

read_timing slow
read_db $build/start.odb
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
read_spef $spef
read_constraints
read_spef $spef
set_clock_latency -source 0 [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# The estimated clock wire of the slow corner, as the flow sets it
set wire {}
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_wire_rc\s+-clock\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> r c]} {
    set scale [rc_scale slow]
    set wire [list [expr {$r * $scale}] [expr {$c * $scale * $::env(EST_CAP_SCALE_SLOW)}]]
  }
}
close $handle
if {$wire eq ""} {
  error "eco_latency: no set_wire_rc -clock in $::env(PLATFORM_DIR)/setRC.tcl"
}

set handle [open $output.tmp w]
puts $handle "W $wire"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    set name [$inst getName]
    set pin_name [[$iterm getMTerm] getName]
    set pin [get_pins -quiet "$name/$pin_name"]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      puts $handle "A $name $pin_name $arrival"
      incr count
    }
  }
}
close $handle
if {$count == 0} {
  error "eco_latency: no clock pin has an arrival"
}
file rename -force $output.tmp $output
puts "$level: eco_latency wrote the clock arrival of $count pins to $output"
