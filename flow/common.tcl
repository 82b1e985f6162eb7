# Shared stage setup

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
puts "$level: [thread_count] threads"

# Read technology, cells and macros
proc read_physical {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  if {$::level eq "tpg_top"} {
    read_lef $::env(SLICE_LEF)
  }
}

# Read the Liberty of one corner
proc read_timing {corner} {
  set ::timing_corner $corner
  set name [string toupper $corner]
  foreach lib $::env(LIB_$name) {
    read_liberty $lib
  }
  if {$::level eq "tpg_top"} {
    read_liberty $::env(SLICE_LIB_$name)
  }
}

# Read the constraints of the mode and the wire model
proc read_constraints {} {
  puts "$::level: constraints $::env(SDC), mode $::env(SDC_MODE)"
  read_sdc $::env(SDC)
  if {$::env(FLOW_MAX_TRANSITION) ne ""} {
    set_max_transition $::env(FLOW_MAX_TRANSITION) [current_design]
  }
  set_corner_rc
}

# Set the wire model of each loaded corner
#
# Sign-off times the slow corner with maximum RC and the fast corner with
# minimum RC, each about 11% from the extraction rules' nominal values. The
# platform's layer values are nominal, so each corner's resistance and
# capacitance are scaled by its factor (RC_SCALE_SLOW, RC_SCALE_FAST), and
# the flow repairs against the wires that sign-off times.
proc rc_scale {corner} {
  switch $corner {
    slow {return $::env(RC_SCALE_SLOW)}
    fast {return $::env(RC_SCALE_FAST)}
    default {return 1.0}
  }
}

proc set_corner_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $handle] "\n"]
  close $handle
  if {[info exists ::corner_names]} {
    set corners $::corner_names
  } else {
    set corners [list $::timing_corner]
  }
  foreach corner $corners {
    set scale [rc_scale $corner]
    set cap_scale [expr {$corner eq "slow" ? $scale * $::env(EST_CAP_SCALE_SLOW) : $scale}]
    set option [expr {[info exists ::corner_names] ? [list -corner $corner] : {}}]
    set scaled 0
    foreach line $lines {
      if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
        set_layer_rc -layer $layer -resistance [expr {$r * $scale}] -capacitance [expr {$c * $cap_scale}] {*}$option
        incr scaled
      } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind r c]} {
        set_wire_rc $kind -resistance [expr {$r * $scale}] -capacitance [expr {$c * $cap_scale}] {*}$option
        incr scaled
      }
    }
    if {$scaled != 7} {
      error "rc: expected 7 layer and wire values in setRC.tcl, read $scaled"
    }
    puts "$::level: $corner corner wires at RC x $scale, estimated capacitance x [format %.3f $cap_scale]"
  }
}

# Scale extracted parasitics from the nominal rules to a corner
# adjust_rc scales the values as extracted, not as last adjusted, so each
# corner's factor is its own scale of the nominal rules. (A factor taken
# relative to the slow corner gave the fast SPEF 0.786 of nominal, not 0.88.)
proc scale_extracted {corner} {
  set factor [rc_scale $corner]
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
}

# Open a checkpoint of this level at the slow corner
proc open_stage {name} {
  read_timing slow
  read_db $::build/$name.odb
  read_constraints
  set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2-$::env(MAX_ROUTING_LAYER) 0.3
}

# Write a checkpoint so that a failed stage leaves none
proc save_stage {name} {
  write_db $::build/$name.odb.tmp
  file rename -force $::build/$name.odb.tmp $::build/$name.odb
  puts "$::level: wrote $::build/$name.odb"
}

# Print the run time of a step
proc elapsed {start what} {
  puts [format "%s: %s took %d s" $::level $what [expr {[clock seconds] - $start}]]
}

# Count cells and area, macros apart, over the core
proc area_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set scale [expr {[$block getDbUnitsPerMicron] ** 2 / 1e6}]
  set cell_area [expr {$cell_area / $scale}]
  set macro_area [expr {$macro_area / $scale}]
  set core_area [expr {$core_area / $scale}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  return [list cells $cells cell_area_um2 [format %.0f $cell_area] \
    macro_area_um2 [format %.0f $macro_area] core_area_um2 [format %.0f $core_area] \
    utilization_pct [format %.1f $utilization]]
}

# Report slack, area and the worst paths of the stage
proc report_stage {name} {
  set file $::build/reports/$name.rpt
  set figures [area_figures]
  lappend figures wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  set handle [open $file w]
  dict for {key value} $figures {
    puts "$::level: $name $key $value"
    puts $handle "$key $value"
  }
  close $handle
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout slew cap} -digits 3 >> $file
}

# List the worst endpoints with their start and logic depth
proc report_worst_paths {file count} {
  set handle [open $file w]
  puts $handle [format "%8s %6s  %s -> %s" slack depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
    }
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set depth [expr {[llength $cells] - ([get_property $start_pin is_port] ? 0 : 1) - ([get_property $end_pin is_port] ? 0 : 1)}]
    puts $handle [format "%8.3f %6d  %s -> %s" [get_property $path_end slack] $depth \
      [get_full_name $start_pin] [get_full_name $end_pin]]
  }
  close $handle
  puts "$::level: worst paths in $file"
}

# Keep an ECO's routes inside the area that the closed block's abstract
# occupies, so that the abstract of the changed block stays the same.
# ROUTE_INSIDE_LEF names the closed abstract; on each layer of its
# obstructions, routing obstructions cover the die outside their box, set back
# by the layer's minimum spacing, so that no new shape reaches past the box.
# They are taken out again before the database is saved. Unset, nothing is done.
proc fence_routes {} {
  set ::route_fences {}
  if {![info exists ::env(ROUTE_INSIDE_LEF)] || $::env(ROUTE_INSIDE_LEF) eq ""} {
    return
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set units [$block getDbUnitsPerMicron]
  set handle [open $::env(ROUTE_INSIDE_LEF)]
  set in_obs 0
  set layer ""
  set boxes {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
      if {[dict exists $boxes $layer]} {
        lassign [dict get $boxes $layer] a b c d
        set box [list [expr {min($a, [lindex $box 0])}] [expr {min($b, [lindex $box 1])}] \
          [expr {max($c, [lindex $box 2])}] [expr {max($d, [lindex $box 3])}]]
      }
      dict set boxes $layer $box
    }
  }
  close $handle
  if {[dict size $boxes] == 0} {
    error "fence_routes: no obstruction read from $::env(ROUTE_INSIDE_LEF)"
  }
  set die [$block getDieArea]
  set dx1 [$die xMin]
  set dy1 [$die yMin]
  set dx2 [$die xMax]
  set dy2 [$die yMax]
  dict for {name box} $boxes {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "fence_routes: layer $name of $::env(ROUTE_INSIDE_LEF) is not in the technology"
    }
    lassign $box x1 y1 x2 y2
    set space [$layer getSpacing]
    foreach rect [list [list $dx1 $dy1 [expr {$x1 - $space}] $dy2] [list [expr {$x2 + $space}] $dy1 $dx2 $dy2] \
        [list $dx1 $dy1 $dx2 [expr {$y1 - $space}]] [list $dx1 [expr {$y2 + $space}] $dx2 $dy2]] {
      lassign $rect a b c d
      if {$c > $a && $d > $b} {
        # The router spaces wires from an obstruction by its design-rule width,
        # which is its own width unless set: at the layer's minimum width, the
        # closed wires along the box's edge stay clear of it and are not rerouted
        set obstruction [odb::dbObstruction_create $block $layer $a $b $c $d]
        $obstruction setEffectiveWidth [$layer getWidth]
        lappend ::route_fences $obstruction
      }
    }
  }
  puts "$::level: [llength $::route_fences] routing obstructions keep the routes inside the obstructions of\
    [file tail $::env(ROUTE_INSIDE_LEF)] on [dict size $boxes] layers"
}

proc unfence_routes {} {
  if {![info exists ::route_fences]} {
    return
  }
  foreach obstruction $::route_fences {
    odb::dbObstruction_destroy $obstruction
  }
  if {[llength $::route_fences] > 0} {
    puts "$::level: [llength $::route_fences] routing obstructions taken out"
  }
  set ::route_fences {}
}
