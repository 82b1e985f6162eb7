# Timing ECO on the routed database

source flow/common.tcl
source flow/corners.tcl
set start [clock seconds]

# Extraction changes the database's wires, which detailed routing then
# refuses (DRT-1010), so the wires are extracted in a session of their own
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : "eco"}]
set from [expr {$round eq "rules" ? "eco" : "route"}]
if {$::env(ECO_STEP) eq "extract"} {
  read_db $build/$from.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  scale_extracted slow
  write_spef $build/${round}_slow.spef
  scale_extracted fast
  write_spef $build/${round}_fast.spef
  elapsed $start "$round extraction of $from.odb"
  exit
}

# The rules round starts from the first round's routed result, on its own extraction
open_corners $from 1
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build/${round}_$corner.spef
}
report_corners ${round}_before

# Count what misses the stage's margins
proc misses {} {
  set count 0
  foreach corner {slow fast} {
    foreach {side margin} [list max $::env(ECO_SETUP_MARGIN) min $::env(ECO_HOLD_MARGIN)] {
      foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        if {[get_property $path_end slack] < $margin} {
          incr count
        }
      }
    }
  }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  return $count
}

# Find the nets of the router's violations that the route stage left
set drc_nets {}
if {$round eq "eco" && [file exists $build/reports/route_drc.rpt]} {
  set handle [open $build/reports/route_drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach source [lrange $line 1 end] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set drc_nets $name $net
          }
        }
      }
    }
  }
  close $handle
}
puts "$level: eco [dict size $drc_nets] nets with router violations"

# Clock taps of the level, if any (see below)
set taps [expr {[info exists ::env(ECO_CLOCK_TAPS)] ? $::env(ECO_CLOCK_TAPS) : ""}]

# A second round repairs only the slew and load limits that the first round's
# new nets break once routed, since the repair sized them on estimated wires
if {$round eq "rules"} {
  set before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "$level: rules $before slew or load limits broken after the eco's routing"
  if {$before == 0} {
    elapsed $start rules
    exit
  }
} else {
  set before [misses]
  puts "$level: eco $before corner checks or design rules inside the margins"
  if {$before == 0 && [dict size $drc_nets] == 0 && $taps eq ""} {
    save_stage eco
    elapsed $start eco
    exit
  }
}

# Remember every cell's master and place
set was {}
foreach inst [$block getInsts] {
  dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair in place, tracking the changes for the global router
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -start_incremental

# Move each listed clock gate's clock pin up its chain of the tree's delay
# buffers (ECO_CLOCK_TAPS: pairs of gate instance and number of buffers
# skipped), so that its registers take the clock earlier; the old and the new
# clock net are routed again with the repair's nets
set tap_nets {}
if {$round eq "eco"} {
  foreach {gate skip} $taps {
    set inst [$block findInst [string map {[ \\[ ] \\]} $gate]]
    if {$inst eq "NULL"} {
      error "eco: clock tap: no instance $gate"
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [set old [$iterm getNet]] eq "NULL"} {
      error "eco: clock tap: $gate has no connected CLK pin"
    }
    set net $old
    for {set i 0} {$i < $skip} {incr i} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
        error "eco: clock tap: $gate: the driver of [$net getName] is not a delay buffer of the tree"
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict set tap_nets [$old getName] $old
    dict set tap_nets [$net getName] $net
    set pin [get_pins $gate/CLK]
    disconnect_pin [$old getName] $pin
    connect_pin [$net getName] $pin
    puts "$level: eco clock tap $gate from [$old getName] to [$net getName], $skip delay buffers skipped"
  }
  if {[dict size $tap_nets] > 0} {
    report_corners ${round}_taps
  }
}
set_max_fanout $::env(CTS_CLUSTER_SIZE) [current_design]
# Keep a margin where the level asks for one, since the nets that the repair
# changes are timed on estimates until they are routed and extracted
if {$::env(ECO_REPAIR_MARGIN) > 0} {
  repair_design -slew_margin $::env(ECO_REPAIR_MARGIN) -cap_margin $::env(ECO_REPAIR_MARGIN)
} else {
  repair_design
}
if {$round eq "eco"} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
}

# Legalize only the new and the resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $was $name] || [lindex [dict get $was $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
set violations [check_placement -verbose]
if {$violations > 0} {
  error "eco: $violations placement violations"
}
global_connect

# Remove the wires of every net that a new, resized or moved cell touches
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $was $name] && [dict get $was $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
set nets [dict merge $nets $drc_nets $tap_nets]
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$level: $round changed [llength $changed] cells and reroutes [dict size $nets] nets"
global_route -end_incremental -congestion_report_file $build/reports/${round}_congestion.rpt

# Route the changed nets in detail, then repair antennas as the route stage does
set route_start [clock seconds]
set route_args [list -output_drc $build/reports/${round}_drc.rpt -output_maze $build/logs/${round}_maze.log \
  -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
# Fenced only for the detailed router: in the global router the fences took
# capacity from the edge's gcells, and closed nets there were rerouted
fence_routes
detailed_route {*}$route_args
set rounds 0
while {[set antennas [check_antennas]] > 0 && $rounds < 3} {
  puts "$level: $antennas antenna nets after the $round routing, repair round [incr rounds]"
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN) -diode_only
  global_connect
  detailed_route {*}$route_args
}
elapsed $route_start "$round detailed route"
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
set drc [drt::detailed_route_num_drvs]
# Keep a database with a few violations, so that the rest of the flow and
# sign-off can run on it; sign-off's routing and DRC checks then list them
set to_keep $::env(ROUTE_VIOLATIONS_TO_ECO)
if {$drc > $to_keep} {
  write_db $build/${round}_failed.odb
  error "eco: $drc router violations left, see $build/reports/${round}_drc.rpt"
} elseif {$drc > 0} {
  puts "$level: WARNING $round left $drc router violations, see $build/reports/${round}_drc.rpt"
}

# The finish stage extracts and times the result
unfence_routes
report_stage $round
save_stage eco
elapsed $start $round
