# Floorplan

source flow/common.tcl
source flow/scan.tcl
set start [clock seconds]

# Read the netlist
read_physical
read_timing slow
read_verilog $build/synth.v
link_design $level
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Convert between database units and microns
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Snap a coordinate down to a pitch
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Find instances by master name
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Free stretches of an edge between FROM and TO, in microns along it
#
# At the top the TopMetal1 straps reach the die's edge, and the via stacks
# that join them to the edge row's rail have pads on every lower layer. Pins
# on the north and south edges keep out of those columns by the clearance.
# The grid's offset places each strap's centre line, not its edge.
proc free_stretches {edge from to} {
  if {$::level ne "tpg_top" || $edge ni {north south}} {
    return [list [list $from $to]]
  }
  set clearance $::env(PIN_STRAP_CLEARANCE)
  set column [expr {($::env(TM1_WIDTH) + $::env(TM1_SPACING))}]
  set stretches {}
  set start $from
  set half [expr {$::env(TM1_WIDTH) / 2.0}]
  for {set index 0} {$::env(TM1_OFFSET) + $index * $column - $half < $to} {incr index} {
    set low [expr {$::env(TM1_OFFSET) + $index * $column - $half - $clearance}]
    set high [expr {$::env(TM1_OFFSET) + $index * $column + $half + $clearance}]
    if {$high <= $start} {
      continue
    }
    if {$low > $start} {
      lappend stretches [list $start $low]
    }
    set start $high
  }
  if {$start < $to} {
    lappend stretches [list $start $to]
  }
  return $stretches
}

# Position of the free stretches' point at a distance along their joined length
proc along_stretches {stretches distance} {
  foreach stretch $stretches {
    lassign $stretch low high
    if {$distance <= $high - $low} {
      return [list [expr {$low + $distance}] $low]
    }
    set distance [expr {$distance - ($high - $low)}]
  }
  lassign [lindex $stretches end] low high
  return [list $high $low]
}

# Place the pins of a pin order file
#
# A line "side EDGE FROM TO LAYER..." opens a group. Its pins are spread
# evenly along EDGE between FROM and TO, in microns from the centre of the
# edge (negative to the west or south), and take the layers in turn. A bus
# written name[A:B] stands for its bits from A to B in that order.
proc place_pin_file {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle

  # Read the groups
  set groups {}
  set listed {}
  foreach line [split $text "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[lindex $line 0] eq "side"} {
      lappend groups [list [lrange $line 1 3] [lrange $line 4 end] {}]
      continue
    }
    if {[llength $groups] == 0} {
      error "pins: $file lists $line before any side"
    }
    set names $line
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus from to]} {
      set step [expr {$to >= $from ? 1 : -1}]
      set names {}
      for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    }
    set group [lindex $groups end]
    lset groups end 2 [concat [lindex $group 2] $names]
    lappend listed {*}$names
  }

  # Check the list against the ports
  set ports {}
  foreach term [$::block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend ports [$term getName]
  }
  set missing {}
  foreach port $ports {
    if {[lsearch -exact $listed $port] < 0} {
      lappend missing $port
    }
  }
  set unknown {}
  foreach name $listed {
    if {[lsearch -exact $ports $name] < 0} {
      lappend unknown $name
    }
  }
  if {[llength $missing] || [llength $unknown] || [llength $listed] != [llength [lsort -unique $listed]]} {
    error "pins: $file does not match the ports: missing {$missing}, unknown {$unknown}"
  }

  # Spread each group along its edge
  set die [$::block getDieArea]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set tech [ord::get_db_tech]
  foreach group $groups {
    lassign [lindex $group 0] edge from to
    set layers [lindex $group 1]
    set names [lindex $group 2]
    set count [llength $names]
    set centre [expr {$edge in {north south} ? $die_width / 2 : $die_height / 2}]
    set stretches [free_stretches $edge [expr {$centre + $from}] [expr {$centre + $to}]]
    set free 0.0
    foreach stretch $stretches {
      set free [expr {$free + [lindex $stretch 1] - [lindex $stretch 0]}]
    }
    set spacing [expr {$free / $count}]
    set used {}
    for {set index 0} {$index < $count} {incr index} {
      set name [lindex $names $index]
      set layer [lindex $layers [expr {$index % [llength $layers]}]]
      set pitch [um [[$tech findLayer $layer] getPitch]]
      lassign [along_stretches $stretches [expr {($index + 0.5) * $spacing}]] point low
      set along [snap $point $pitch]
      if {$along < $low && $low > $centre + $from} {
        set along [expr {$along + $pitch}]
      }
      if {[dict exists $used $layer $along]} {
        error "pins: $name and [dict get $used $layer $along] share a track on $layer, widen the group"
      }
      dict set used $layer $along $name
      switch $edge {
        north {set location [list $along $die_height]; set size {0.20 0.80}}
        south {set location [list $along 0]; set size {0.20 0.80}}
        west {set location [list 0 $along]; set size {0.80 0.20}}
        east {set location [list $die_width $along]; set size {0.80 0.20}}
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
        -force_to_die_boundary -placed_status
    }
    puts [format "%s: placed %d pins on the %s edge from %s to %s um, %.1f um of it free of straps" \
      $::level $count $edge $from $to $free]
  }
}

# Size the die and the core
if {$level eq "tpg_slice"} {
  set die_width $::env(DIE_WIDTH)
  set die_height $::env(DIE_HEIGHT)
  set core [list $::env(CORE_MARGIN_X) $::env(CORE_MARGIN_Y) \
    [expr {$die_width - $::env(CORE_MARGIN_X)}] [expr {$die_height - $::env(CORE_MARGIN_Y)}]]
} else {
  set slice [[ord::get_db] findMaster $::env(SLICE_NAME)]
  set slice_width [um [$slice getWidth]]
  set slice_height [um [$slice getHeight]]
  set die_width [expr {2 * $slice_width + $::env(SPINE_WIDTH)}]
  set die_height [expr {2 * $slice_height + $::env(STRIP_HEIGHT)}]
  set core [list 0 0 $die_width $die_height]
}
puts "$level: die $die_width x $die_height um"
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $::env(SITE)

# Lay tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_X) -y_offset 0 -y_pitch $::env(TRACK_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Remove the buffers that ABC inserted
remove_buffers

# Stack the SRAMs at the south-west, pins to the north
if {$level eq "tpg_slice"} {
  set core_box [$block getCoreArea]
  set x [um [$core_box xMin]]
  set y [um [$core_box yMin]]
  set channel $::env(SRAM_CHANNEL)
  set halo $::env(SRAM_HALO)
  set srams [instances_of $::env(SRAM_NAME)]
  if {[llength $srams] != 4} {
    error "floorplan: expected 4 SRAMs, found [llength $srams]"
  }
  set sram_width [um [[[lindex $srams 0] getMaster] getWidth]]
  set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
  set previous_top {}
  foreach sram $srams {
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation MX
    $sram setPlacementStatus FIRM
    puts "$level: [$sram getName] at $x $y MX"

    # Keep the global placer out of the channel below this SRAM
    if {$previous_top ne ""} {
      create_blockage -region [list $x [expr {$previous_top + $halo}] \
        [expr {$x + $sram_width + $halo}] [expr {$y - $halo}]] -soft
    }
    set previous_top [expr {$y + $sram_height}]
    set y [expr {$y + $sram_height + $channel}]
  }
  set macro_halo $halo
}

# Place the four slices around the strip and the spine
if {$level eq "tpg_top"} {
  set north_y [expr {$slice_height + $::env(STRIP_HEIGHT)}]
  set east_x [expr {$slice_width + $::env(SPINE_WIDTH)}]
  set gap $::env(NORTH_GAP)
  set placements [list \
    u_slice0 [list 0 0] R0 \
    u_slice1 [list $east_x 0] MY \
    u_slice2 [list [expr {$die_width / 2 - $gap / 2 - $slice_width}] $north_y] MX \
    u_slice3 [list [expr {$die_width / 2 + $gap / 2}] $north_y] R180]
  set slices [instances_of $::env(SLICE_NAME)]
  if {[llength $slices] != 4} {
    error "floorplan: expected 4 slices, found [llength $slices]"
  }
  foreach {name location orientation} $placements {
    if {[$block findInst $name] eq "NULL"} {
      error "floorplan: no slice instance $name"
    }
    place_macro -macro_name $name -location $location -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "%s: %s at %.2f %.2f %s" $level $name {*}$location $orientation]
  }
  set macro_halo $::env(SLICE_HALO)
}

# Remove rows under the macros and their halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the gap between the north slices, and the columns between them and the
# die's edges, free of logic and rails. Nothing of the top's belongs there,
# and a column narrower than a pair of TopMetal1 straps would hold rails that
# no strap reaches.
if {$level eq "tpg_top"} {
  set gap_low [expr {round(($die_width - $gap) / 2 * $dbu)}]
  set gap_high [expr {round(($die_width + $gap) / 2 * $dbu)}]
  set west_end [expr {round(($die_width / 2 - $gap / 2 - $slice_width) * $dbu)}]
  set east_end [expr {round(($die_width / 2 + $gap / 2 + $slice_width) * $dbu)}]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($north_y * $dbu)} {
      continue
    }
    if {([$box xMin] >= $gap_low && [$box xMax] <= $gap_high) || [$box xMax] <= $west_end \
        || [$box xMin] >= $east_end} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "$level: $removed row segments removed from the north gap and the end columns"
}

# Keep the global placer near the junction of strip and spine, where the
# four slice buses, the spine and the sorter meet
if {$level eq "tpg_top"} {
  set window $::env(STRIP_WINDOW)
  set west_edge [expr {($die_width - $window) / 2}]
  set east_edge [expr {($die_width + $window) / 2}]
  create_blockage -region [list 0 $slice_height $west_edge $north_y] -soft
  create_blockage -region [list $east_edge $slice_height $die_width $north_y] -soft
  create_blockage -region [list 0 $north_y [expr {$die_width / 2 - $gap / 2 - $slice_width}] $die_height] -soft
  create_blockage -region [list [expr {$die_width / 2 + $gap / 2 + $slice_width}] $north_y $die_width $die_height] -soft
  puts [format "%s: logic kept to the central %.2f um of the strip" $level $window]
}

# Place the pins in their order
place_pin_file $::env(PIN_FILE)

# Give every tie load its own tie cell
foreach tie [list $::env(TIE_LO) $::env(TIE_HI)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}

# Replace flops with scan flops before the grid, which scan_replace does not survive
scan_replace
set plain [llength [instances_of $::env(FLOP_CELL)]]
set scan [llength [instances_of $::env(SCAN_FLOP_CELL)]]
puts "$level: $scan scan flops, $plain plain flops left"
if {$plain > 0} {
  error "floorplan: $plain flops were not replaced by scan flops"
}
connect_scan_enable $::env(SCAN_FLOP_CELL)

# Join every supply pin to VDD or VSS
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

report_stage floorplan
save_stage floorplan
elapsed $start floorplan
