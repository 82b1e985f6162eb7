# SRAM channels

# The SRAMs block Metal1 to Metal4, so no wire crosses the stack upright.
# A net can only pass from one channel to the next around the stack's east
# end, and the global router does not find that detour by itself. Each tie
# cell is therefore moved beside its SRAM pin, and every net that reaches
# more than one band of the stack, clock nets too, is split by a buffer just
# east of the stack for each further band. The SRAM outputs are buffered
# beside their pins first, so that their long channel wires are split too,
# and SRAM inputs far from their driver get a repeater halfway.

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set stack_east [expr {[[[lindex $srams 0] getBBox] xMax] + $halo}]

# Find the band of a point: 0 below the first SRAM, K above the K-th, east beside the stack
proc band {x y} {
  if {$x >= $::stack_east} {
    return east
  }
  set index 0
  foreach sram $::srams {
    if {$y >= [[$sram getBBox] yMax]} {
      incr index
    }
  }
  return $index
}

# Find the band of a pin, where an SRAM pin counts in the band that it faces
proc pin_band {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    set sram [$inst getBBox]
    set y [expr {[$box yMax] - [$sram yMin] > [$sram yMax] - [$box yMin] ? [$sram yMax] : [$sram yMin] - 1}]
    return [band [$box xMin] $y]
  }
  lassign [$inst getLocation] x y
  return [band $x $y]
}

# Move each SRAM tie cell beside its pin
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list [lindex $::env(TIE_LO) 0] [lindex $::env(TIE_HI) 0]]} {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm} {
          lappend loads $load
        }
      }
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin [[lindex $loads 0] getBBox]
  set sram [[[lindex $loads 0] getInst] getBBox]
  set x [$pin xMin]
  if {[$pin yMax] - [$sram yMin] > [$sram yMax] - [$pin yMin]} {
    set y [expr {[$sram yMax] + $halo + round(2.0 * $dbu)}]
  } else {
    set y [expr {[$sram yMin] - $halo - round(6.0 * $dbu)}]
  }
  $inst setLocation $x $y
  incr moved
}
puts "$level: moved $moved SRAM tie cells beside their pins"

# Buffer each SRAM output beside its pin when its load is far
# The read data pins allow 0.06 pF, which about 250 um of channel wire uses up
# once coupling is counted, and repair on the global routes misses a few.
set reach [expr {round(150.0 * $dbu)}]
set read_buffers 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set far 0
    set loads {}
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      if {abs($x - [$pin xMin]) + abs($y - [$pin yMin]) > $reach} {
        set far 1
      }
      lappend loads [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
    if {!$far} {
      continue
    }
    set box [$sram getBBox]
    if {[$pin yMax] - [$box yMin] > [$box yMax] - [$pin yMin]} {
      set y [expr {[$box yMax] + $halo + round(2.0 * $dbu)}]
    } else {
      set y [expr {[$box yMin] - $halo - round(6.0 * $dbu)}]
    }
    set buffer [insert_buffer -buffer_cell $::env(CHANNEL_BUFFER) -net [$net getName] -load_pins $loads \
      -location [list [expr {[$pin xMin] / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name read_buffer -net_name read_net]
    [sta::sta_to_db_inst $buffer] rename read_buffer_$read_buffers
    incr read_buffers
  }
}
puts "$level: $read_buffers SRAM outputs buffered beside their pins"

# Split every net that spans bands, with one buffer at the east end of each band it leaves
set split 0
set clock_split 0
set buffers 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK} || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver_band ""
  set loads {}
  foreach iterm [$net getITerms] {
    set band [pin_band $iterm]
    if {[$iterm isOutputSignal]} {
      set driver_band $band
    } elseif {[$iterm isInputSignal] && $band ne "east"} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL"} {
        error "channels: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      dict lappend loads $band $pin
    }
  }
  set far [dict remove $loads $driver_band]
  if {$driver_band eq "" || [dict size $far] == 0 || ($driver_band eq "east" && [dict size $loads] < 2)} {
    continue
  }
  incr split
  if {$type eq "CLOCK"} {
    incr clock_split
  }
  dict for {band pins} $far {
    if {$band == 0} {
      error "channels: [$net getName] has loads below the first SRAM"
    }
    set x [expr {($stack_east + round(5.0 * $dbu)) / double($dbu)}]
    set y [expr {([[[lindex $srams [expr {$band - 1}]] getBBox] yMax] + $halo + round(6.0 * $dbu)) / double($dbu)}]
    set cell [expr {$type eq "CLOCK" ? $::env(CTS_ROOT_BUFFER) : $::env(CHANNEL_BUFFER)}]
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins \
      -location [list $x $y] -buffer_name channel_buffer -net_name channel_net]

    # Name the buffer and its net by count, since insert_buffer appends an id to both
    set inst [sta::sta_to_db_inst $buffer]
    $inst rename channel_buffer_$buffers
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] rename channel_net_$buffers
        [$iterm getNet] setSigType $type
      }
    }
    incr buffers
  }
}
puts "$level: split $split nets across the SRAM bands, $clock_split of them clock nets, with $buffers buffers"

# Repeat every SRAM input whose driver is far along the channel
# A channel wire of 790 um on Metal2 and Metal3 gave the far A_DIN pins a
# slew of 0.61 ns at maximum RC, over the macro's 0.6 ns, whatever the
# driver. A buffer halfway along the channel halves the wire behind each.
set reach [expr {round($::env(CHANNEL_REPEAT_REACH) * $dbu)}]
set repeaters 0
foreach sram $srams {
  set box [$sram getBBox]
  set far {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] in [list [lindex $::env(TIE_LO) 0] [lindex $::env(TIE_HI) 0]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set pin [$iterm getBBox]
    if {abs($dx - [$pin xMin]) + abs($dy - [$pin yMin]) > $reach} {
      dict lappend far [$net getName] $iterm
    }
  }
  dict for {name iterms} $far {
    set net [$block findNet $name]
    set loads {}
    set xs 0
    foreach iterm $iterms {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set xs [expr {$xs + [[$iterm getBBox] xMin]}]
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [[$other getInst] getLocation] dx dy
      }
    }
    set pin [[lindex $iterms 0] getBBox]
    if {[$pin yMax] - [$box yMin] > [$box yMax] - [$pin yMin]} {
      set y [expr {[$box yMax] + $halo + round(2.0 * $dbu)}]
    } else {
      set y [expr {[$box yMin] - $halo - round(6.0 * $dbu)}]
    }
    set x [expr {($dx + $xs / [llength $iterms]) / 2}]
    set buffer [insert_buffer -buffer_cell $::env(CHANNEL_BUFFER) -net $name -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name channel_repeater -net_name channel_repeat_net]
    [sta::sta_to_db_inst $buffer] rename channel_repeater_$repeaters
    incr repeaters
  }
}
puts "$level: $repeaters SRAM input nets repeated halfway along their channel"

global_connect
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  error "channels: $violations placement violations"
}
