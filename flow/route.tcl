# Routing

source flow/common.tcl
source flow/corners.tcl
set start [clock seconds]
open_corners cts 1
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set antenna_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]

# Place an antenna cell near a point and join it to a net
proc add_antenna {name net x y} {
  set inst [odb::dbInst_create $::block $::antenna_master $name]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Clear the SRAM channels for routing
if {$level eq "tpg_slice"} {
  source flow/channels.tcl
}

# Guard the slices' pins with antenna cells
# The slice's abstract carries no antenna figures, so check_antennas sees
# neither the gates behind its inputs nor the wire inside it that reaches the
# top's gates. Put a diode beside every slice input, just outside the halo,
# and beside every top gate that a slice output drives.
if {$level eq "tpg_top"} {
  set offset [expr {round(($::env(SLICE_HALO) + 2.0) * $dbu)}]
  set count 0
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne $::env(SLICE_NAME)} {
      continue
    }
    set box [$slice getBBox]
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set distances [list [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north \
          [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east]
        switch [lindex [lsort -stride 2 -integer -index 0 $distances] 1] {
          south {set y [expr {[$box yMin] - $offset}]}
          north {set y [expr {[$box yMax] + $offset}]}
          west {set x [expr {[$box xMin] - $offset}]}
          east {set x [expr {[$box xMax] + $offset}]}
        }
        add_antenna antenna_slice_$count $net $x $y
        incr count
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set inst [$sink getInst]
          if {![$sink isInputSignal] || [[$inst getMaster] isBlock]} {
            continue
          }
          lassign [$inst getLocation] x y
          add_antenna antenna_slice_$count $net $x $y
          incr count
        }
      }
    }
  }
  puts "$level: $count antenna cells at the slices' pins"
  global_connect
  detailed_placement
  set violations [check_placement -verbose]
  if {$violations > 0} {
    error "route: $violations placement violations after the slice antenna cells"
  }
}

# Route globally with less room on Metal2 and Metal3
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
set step [clock seconds]
if {$::env(ROUTE_OVERFLOW_LIMIT) > 0} {
  # Leave a few overflowed cells to the detailed router, and count them
  file delete -force $build/reports/route_congestion.rpt
  global_route -congestion_iterations 50 -verbose -allow_congestion \
    -congestion_report_file $build/reports/route_congestion.rpt
  set overflowed 0
  if {[file exists $build/reports/route_congestion.rpt]} {
    set handle [open $build/reports/route_congestion.rpt]
    set overflowed [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  puts "$level: route_global $overflowed congested cells"
  if {$overflowed > $::env(ROUTE_OVERFLOW_LIMIT)} {
    write_db $build/route_failed.odb
    error "route: $overflowed congested cells on the global routes, more than $::env(ROUTE_OVERFLOW_LIMIT), see $build/reports/route_congestion.rpt"
  }
} elseif {[catch {global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/reports/route_congestion.rpt} message]} {
  write_db $build/route_failed.odb
  error "route: global routing failed, see $build/reports/route_congestion.rpt: $message"
}
elapsed $step "global route"
estimate_parasitics -global_routing
report_corners route_global

# Repair slew and timing on the global routes
# Let the repair go on where its buffers crowd a few cells, and count them after
set step [clock seconds]
global_route -start_incremental -allow_congestion
# Hold every net to Liberty's fanout limit, which repair_design reads only
# from the constraints, and keep a margin on slew and capacitance for the
# coupling that the global routes leave out
set_max_fanout $::env(CTS_CLUSTER_SIZE) [current_design]
repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)

# Keep every buffer, so that no net crosses the SRAM stack again, and repair
# hold with the wider margin that extraction takes from the global routes
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/route_congestion_repair.rpt
set congested 0
if {[file exists $build/reports/route_congestion_repair.rpt]} {
  set handle [open $build/reports/route_congestion_repair.rpt]
  set congested [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "$level: route_repair $congested congested cells after repair"
global_connect
estimate_parasitics -global_routing
report_corners route_repair
puts [format "%s: route_repair slew %d capacitance %d fanout %d violations" $level \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
elapsed $step "repair on global routes"

# Repair antennas on the global routes
set step [clock seconds]
repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) \
  -ratio_margin $::env(ANTENNA_MARGIN) -diode_only
global_connect
set violations [check_placement -verbose]
if {$violations > 0} {
  error "route: $violations placement violations after antenna repair"
}
set antennas [check_antennas -report_file $build/reports/route_antennas_global.rpt]
puts "$level: $antennas antenna nets left on the global routes"
elapsed $step "antenna repair"

# Route globally again where congestion is allowed
# The antenna repair's own global routes allow none, and the detailed router
# refuses the guides that they mark as congested (DRT-0352, run R22).
if {$::env(ROUTE_OVERFLOW_LIMIT) > 0} {
  set step [clock seconds]
  file delete -force $build/reports/route_congestion_antenna.rpt
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $build/reports/route_congestion_antenna.rpt
  set overflowed 0
  if {[file exists $build/reports/route_congestion_antenna.rpt]} {
    set handle [open $build/reports/route_congestion_antenna.rpt]
    set overflowed [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  puts "$level: route_antenna $overflowed congested cells"
  if {$overflowed > $::env(ROUTE_OVERFLOW_LIMIT)} {
    write_db $build/route_failed.odb
    error "route: $overflowed congested cells after antenna repair, more than $::env(ROUTE_OVERFLOW_LIMIT), see $build/reports/route_congestion_antenna.rpt"
  }
  set antennas [check_antennas]
  puts "$level: $antennas antenna nets on the new global routes"
  # Repair those too and route again, until the global routes leave none.
  # Run R23 left the 64 of them to the detailed router, which left 70 antenna
  # nets; their 75 diodes reopened 4,391 violations around them.
  set rounds 0
  while {$antennas > 0 && $rounds < $::env(ANTENNA_ITERATIONS)} {
    incr rounds
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN) -diode_only
    global_connect
    set violations [check_placement -verbose]
    if {$violations > 0} {
      error "route: $violations placement violations after antenna repair round $rounds"
    }
    file delete -force $build/reports/route_congestion_antenna.rpt
    global_route -congestion_iterations 50 -allow_congestion \
      -congestion_report_file $build/reports/route_congestion_antenna.rpt
    set overflowed 0
    if {[file exists $build/reports/route_congestion_antenna.rpt]} {
      set handle [open $build/reports/route_congestion_antenna.rpt]
      set overflowed [regexp -all -line {^violation type} [read $handle]]
      close $handle
    }
    if {$overflowed > $::env(ROUTE_OVERFLOW_LIMIT)} {
      write_db $build/route_failed.odb
      error "route: $overflowed congested cells after antenna repair round $rounds, more than $::env(ROUTE_OVERFLOW_LIMIT), see $build/reports/route_congestion_antenna.rpt"
    }
    set antennas [check_antennas]
    puts "$level: antenna round $rounds, $overflowed congested cells, $antennas antenna nets on the new global routes"
  }
  elapsed $step "global route after antenna repair"
}
write_db $build/route_global.odb

# Route in detail
set step [clock seconds]
file delete -force $build/reports/route_drc.rpt
set route_args [list -output_drc $build/reports/route_drc.rpt -output_maze $build/logs/route_maze.log \
  -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
elapsed $step "detailed route"

# Repair antennas that detailed routing left, and route again
set rounds 0
while {[set antennas [check_antennas]] > 0 && $rounds < 3} {
  puts "$level: $antennas antenna nets after detailed routing, repair round [incr rounds]"
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN) -diode_only
  global_connect
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]

# Route figures
if {![design_is_routed]} {
  error "route: some nets are not routed"
}
set drc [drt::detailed_route_num_drvs]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(ANTENNA_CELL)} {
    incr diodes
  }
}
set handle [open $build/reports/route.rpt w]
foreach {key value} [list router_violations $drc antenna_nets $antennas antenna_cells $diodes] {
  puts "$level: route $key $value"
  puts $handle "$key $value"
}
close $handle
# Leave the last few violations to the ECO stage, which reroutes their nets
set to_eco $::env(ROUTE_VIOLATIONS_TO_ECO)
if {$drc > $to_eco} {
  write_db $build/route_failed.odb
  error "route: $drc router violations left, see $build/reports/route_drc.rpt"
} elseif {$drc > 0} {
  puts "$level: route $drc router violations left to the eco stage, see $build/reports/route_drc.rpt"
}

report_stage route
save_stage route
elapsed $start route
