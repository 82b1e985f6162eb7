# Hand-off views

source flow/common.tcl
set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUTPUT)
set database $build/final.odb
puts "$level: handoff $view from $database"

# Check that a written view holds what it must, then put it in place
proc finish_view {file pattern} {
  set handle [open $file.tmp]
  set text [read $handle]
  close $handle
  if {![regexp -line -- $pattern $text]} {
    error "handoff: $file.tmp has no line matching '$pattern'"
  }
  file rename -force $file.tmp $file
  puts "$::level: wrote $file, [file size $file] bytes"
}

# Write the abstract
if {$view eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $output.tmp
  finish_view $output "^MACRO $level\$"
  exit
}

# Compare the total capacitance of a SPEF with nominal, against the corner's scale
proc corner_scale {file nominal corner} {
  set handle [open $file]
  set total 0.0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*D_NET \S+ (\S+)} $line -> capacitance]} {
      set total [expr {$total + $capacitance}]
    }
  }
  close $handle
  set ratio [expr {$total / $nominal}]
  return [list $ratio [expr {abs($ratio / [rc_scale $corner] - 1.0) < 0.001}]]
}

# Write a SPEF without its date, so that the same database gives the same bytes
proc write_spef_without_date {file} {
  write_spef $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -line {^\*DATE .*$} $text {*DATE ""} text
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# Extract the routed wires at nominal RC, then scale them to each corner
# Every corner is scaled from nominal, because adjust_rc scales the extracted
# values each time and not the values that it scaled last.
if {$view eq "extract"} {
  read_timing typ
  read_db $database
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef_without_date $output.tmp
  finish_view $output {^\*D_NET }
  set nominal [lindex [corner_scale $output 1.0 typ] 0]
  foreach corner {slow fast} {
    set spef $::env(HANDOFF_SPEF_[string toupper $corner])
    scale_extracted $corner
    write_spef_without_date $spef.tmp
    lassign [corner_scale $spef.tmp $nominal $corner] ratio scaled
    if {!$scaled} {
      error "handoff: $spef.tmp holds [format %.4f $ratio] of the nominal capacitance, not [rc_scale $corner]"
    }
    finish_view $spef {^\*D_NET }
    puts [format "%s: %s corner at %.4f of the nominal capacitance" $level $corner $ratio]

    # Check the released SPEF of the corner the same way, for the log only
    set released $build/final_$corner.spef
    if {[file exists $released]} {
      lassign [corner_scale $released $nominal $corner] ratio scaled
      puts [format "%s: released %s at %.4f of the nominal capacitance, %s" $level [file tail $released] \
        $ratio [expr {$scaled ? "as its corner needs" : "NOT [rc_scale $corner] as its corner needs"}]]
    }
  }
  exit
}

# Read the level's SDC without a driving cell on the clock ports.
# write_timing_model counts a clock port's driving cell into every arc of the
# model. The slice's SDC leaves it out under SDC_VIEWS, but the top's gives
# one to every input, so the command is wrapped while the file is read.
proc read_sdc_without_clock_drive {file} {
  set ::env(SDC_VIEWS) 1
  rename ::set_driving_cell ::handoff_set_driving_cell
  proc ::set_driving_cell {args} {
    set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] in $data_inputs} {
        lappend ports $port
      }
    }
    ::handoff_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
  try {
    read_sdc $file
  } finally {
    rename ::set_driving_cell {}
    rename ::handoff_set_driving_cell ::set_driving_cell
  }
}

# Write the timing model of one corner, with the clocks propagated
# The SPEF is read before the constraints, so that the port budgets count from
# the extracted clock arrival, and again after them, because a set_load is
# timed wrongly until the SPEF is read once more.
if {$view eq "lib"} {
  set corner $::env(CORNER)
  set spef $::env(HANDOFF_SPEF_[string toupper $corner])
  read_timing $corner
  read_db $database
  set ::clock_tree_built 1
  read_spef $spef
  puts "$level: constraints $::env(SDC), mode $::env(SDC_MODE), no driving cell on the clocks"
  read_sdc_without_clock_drive $::env(SDC)
  read_spef $spef
  report_parasitic_annotation
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${level}_$corner -cell_name $level $output.tmp
  finish_view $output "^\\s*cell\\s*\\(\"?$level\"?\\)"

  # Report the latencies only after the model is written. A timing update ahead
  # of write_timing_model made the clock-to-output arcs of R15's slice about
  # 50 ps longer than in the flow's own views, which are written without one.
  report_clock_latency -digits 3
  exit
}

# Write the constraints of one mode as the timer reads them
# The three corners are loaded together, so that each port budget names the
# register nearest the mean clock arrival at every corner.
if {$view eq "sdc"} {
  set corners {slow typ fast}
  define_corners {*}$corners
  foreach corner $corners {
    set name [string toupper $corner]
    foreach lib $::env(LIB_$name) {
      read_liberty -corner $corner $lib
    }
    if {$level eq "tpg_top"} {
      read_liberty -corner $corner $::env(SLICE_LIB_$name)
    }
  }
  read_db $database
  set ::clock_tree_built 1
  foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_[string toupper $corner])
  }
  puts "$level: constraints $::env(SDC), mode $::env(SDC_MODE)"
  read_sdc $::env(SDC)
  foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_[string toupper $corner])
  }
  write_sdc -no_timestamp $output.tmp

  # State the units of the kit's Liberty files, which write_sdc leaves out
  set handle [open $output.tmp]
  set text [read $handle]
  close $handle
  set handle [open $output.tmp w]
  puts $handle "set_units -time ns -capacitance pF"
  puts -nonewline $handle $text
  close $handle
  finish_view $output {^set_propagated_clock }
  exit
}

error "handoff: unknown view '$view' (lef, extract, lib or sdc)"
