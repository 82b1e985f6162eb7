# SRAM clock branch

# The SRAMs are taken off the clock tree and clocked from a branch of their
# own. Their read access of 5.15 ns at the slow corner binds the read path,
# while their inputs keep about a nanosecond of slack, so the branch is tapped
# from the register tree where it leads the registers' mean arrival by
# SRAM_CLOCK_LEAD. Its buffers stand just east of the stack, one in front of
# each channel, so that no clock wire has to cross an SRAM.

# Take the SRAM clock pins off the clock net
proc detach_sram_clocks {} {
  set ::sram_clocks {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
      set iterm [$inst findITerm A_CLK]
      lappend ::sram_clocks $iterm
      $iterm disconnect
    }
  }
  puts "$::level: [llength $::sram_clocks] SRAM clock pins taken off the tree"
}

# Find the slow-corner arrival of a rising clock edge at a pin, in ns
proc rise_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "sram_clock: no clock arrives at $pin_name"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Check that a clock net is reached from the clk port through buffers alone
proc ungated {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    foreach term [$net getBTerms] {
      return [expr {[$term getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# List the ungated clk nets with room for one more load, as {arrival net x y}
proc clock_taps {} {
  set taps {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match sram_clock* [$net getName]] || ![ungated $net]} {
      continue
    }
    set loads 0
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      } else {
        incr loads
      }
    }
    if {$loads >= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    if {$source eq ""} {
      set term [lindex [$net getBTerms] 0]
      set x [[$term getBBox] xMin]
      set y [[$term getBBox] yMin]
      set arrival [rise_arrival [$term getName]]
    } else {
      lassign [[$source getInst] getLocation] x y
      set arrival [rise_arrival "[[$source getInst] getName]/[[$source getMTerm] getName]"]
    }
    lappend taps [list $arrival $net $x $y]
  }
  return $taps
}

# Find the mean slow-corner arrival at the SRAM clock pins
proc sram_arrival {} {
  estimate_parasitics -placement
  set total 0.0
  foreach iterm $::sram_clocks {
    set total [expr {$total + [rise_arrival "[[$iterm getInst] getName]/A_CLK"]}]
  }
  return [expr {$total / [llength $::sram_clocks]}]
}

# Build the branch and move its tap until the SRAMs lead the registers by SRAM_CLOCK_LEAD
proc attach_sram_clocks {} {
  set dbu [$::block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
  set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
  set east 0
  set south 1e12
  set north 0
  foreach iterm $::sram_clocks {
    set box [[$iterm getInst] getBBox]
    set east [expr {max($east, [$box xMax] + $halo + round(5.0 * $dbu))}]
    set south [expr {min($south, [$box yMin])}]
    set north [expr {max($north, [$box yMax])}]
  }

  # Place the branch root beside the middle of the stack
  set root [odb::dbInst_create $::block $master sram_clock_root]
  set root_net [odb::dbNet_create $::block sram_clock_trunk]
  $root_net setSigType CLOCK
  [$root findITerm X] connect $root_net
  set root_x $east
  set root_y [expr {round(($south + $north) / 2)}]
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED

  # Place one buffer in front of each channel, on the side of the SRAM's pins
  set index 0
  foreach iterm $::sram_clocks {
    set pin [$iterm getBBox]
    set sram [[$iterm getInst] getBBox]
    if {[$pin yMax] - [$sram yMin] > [$sram yMax] - [$pin yMin]} {
      set y [expr {[$sram yMax] + $halo + round(2.0 * $dbu)}]
    } else {
      set y [expr {[$sram yMin] - $halo - round(6.0 * $dbu)}]
    }
    set buffer [odb::dbInst_create $::block $master sram_clock_buffer_$index]
    set net [odb::dbNet_create $::block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation $east $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  global_connect
  detailed_placement

  # Tap the register tree, first at its earliest net, then where the branch delay asks
  set registers [mean_clock_arrival clk slow]
  set target [expr {$registers - $::env(SRAM_CLOCK_LEAD)}]
  set taps [clock_taps]
  set tap [lindex [lsort -real -index 0 $taps] 0]
  for {set round 1} {1} {incr round} {
    [$root findITerm A] connect [lindex $tap 1]
    set arrival [sram_arrival]
    set error [expr {$arrival - $target}]
    puts [format "%s: SRAM clocks at %.3f ns from %s, target %.3f ns" $::level $arrival \
      [[lindex $tap 1] getName] $target]
    if {abs($error) < 0.05 || $round == 4} {
      break
    }
    set wanted [expr {[lindex $tap 0] - $error}]
    set best ""
    foreach candidate $taps {
      lassign $candidate time net x y
      set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
      set cost [expr {abs($time - $wanted) + 0.0002 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    [$root findITerm A] disconnect
    set tap $best
  }
  puts [format "%s: SRAM clocks lead the registers (%.3f ns) by %.3f ns" $::level $registers \
    [expr {$registers - $arrival}]]
}
