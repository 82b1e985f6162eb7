# Clock latency of registers

# Read a register's clock and clock arrival from its launching paths, at one corner and side.
# A path under set_max_delay -ignore_clock_latency starts at 0, so only a path that
# expands its clock counts.
proc clock_arrival {name corner side} {
  sta::redirect_string_begin
  report_checks -from [get_pins $name/CLK] -path_delay $side -scenes $corner -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  set pin "[string map {\\ {}} $name]/CLK ("
  foreach path [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
    if {![regexp -line {^\s*\S+\s+\S+\s+clock (\S+) \((rise|fall) edge\)} $path -> clock]} {
      continue
    }
    foreach line [split $path "\n"] {
      if {[string first $pin [string map {\\ {}} $line]] >= 0} {
        return [list $clock [lindex $line 1]]
      }
    }
  }
  error "clock_latency: no path with a clock arrival at $name/CLK at the $corner corner ($side)"
}

# Read a clock pin's min_clock_tree_path and max_clock_tree_path from a timing model
proc tree_range {lib pin} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    error "clock_latency: no pin $pin in $lib"
  }
  set range {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$at < 0 || ![regexp -start $at {values\("([-0-9.eE]+)"\)} $text -> value]} {
      error "clock_latency: no ${kind}_clock_tree_path of $pin in $lib"
    }
    lappend range $value
  }
  return $range
}

# List the registers that an ECO's edits created
proc new_registers {edits} {
  set names {}
  set handle [open $edits]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "inst" && [regexp {^sg13g2_s?df} [lindex $line 2]]} {
      lappend names [lindex [split $line " "] 1]
    }
  }
  close $handle
  return $names
}

# Range of each clock's tree in a timing model
proc model_ranges {lib} {
  set ranges {}
  foreach clock {clk clk_ring} {
    dict set ranges $clock [tree_range $lib $clock]
  }
  return $ranges
}

# Range of each clock's latency over one register of every leaf net in the session
proc session_ranges {corner skip} {
  set ranges {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] ||
          [dict exists $skip $name]} {
        continue
      }
      lassign [clock_arrival $name $corner min] clock early
      lassign [clock_arrival $name $corner max] clock late
      if {[dict exists $ranges $clock]} {
        lassign [dict get $ranges $clock] low high
        dict set ranges $clock [list [expr {min($low, $early)}] [expr {max($high, $late)}]]
      } else {
        dict set ranges $clock [list $early $late]
      }
      break
    }
  }
  return $ranges
}

# Report each new register's clock latency against a range of its clock by corner
proc report_new_clocks {names ranges tag file} {
  set handle [open $file w]
  set outside 0
  dict for {corner range} $ranges {
    foreach name $names {
      lassign [clock_arrival $name $corner min] clock early
      lassign [clock_arrival $name $corner max] late_clock late
      if {![dict exists $range $clock] || $late_clock ne $clock} {
        error "clock_latency: $name is clocked by '$clock' and '$late_clock', not by clk or clk_ring"
      }
      lassign [dict get $range $clock] low high
      set verdict inside
      if {$early < $low || $late > $high} {
        set verdict OUTSIDE
        incr outside
      }
      set line [format "%s %-8s %-5s early %.3f late %.3f range %.3f to %.3f %s" [string map {\\ {}} $name] \
        $clock $corner $early $late $low $high $verdict]
      puts "$::level: $tag clock $line"
      puts $handle $line
    }
  }
  set line "[llength $names] registers at [dict size $ranges] corners, $outside latencies outside the range"
  puts "$::level: $tag clock $line"
  puts $handle $line
  close $handle
  return $outside
}
