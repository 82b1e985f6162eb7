# Second timing ECO, on the first ECO stage's routed result
#
# The first ECO stage sizes its new buffers on nets that it cannot time
# until they are routed, and its second round repairs only the slew and load
# limits that those routes break. This stage extracts that result, repairs
# what is then inside its own margins (ECO2_SETUP_MARGIN, ECO2_HOLD_MARGIN)
# and the flow's slew and load limits, and routes the changed nets again, as
# the first stage does. With nothing inside the margins it writes the
# database unchanged.

source flow/common.tcl
source flow/corners.tcl
set start [clock seconds]

# Extraction in a session of its own, as in the first ECO stage (DRT-1010)
if {$::env(ECO_STEP) eq "extract"} {
  read_db $build/eco.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  scale_extracted slow
  write_spef $build/eco2_slow.spef
  scale_extracted fast
  write_spef $build/eco2_fast.spef
  elapsed $start "eco2 extraction of eco.odb"
  exit
}

open_corners eco 1
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco2_$corner.spef
}
report_corners eco2_before

# Count what misses the stage's margins
set before 0
foreach corner {slow fast} {
  foreach {side margin} [list max $::env(ECO2_SETUP_MARGIN) min $::env(ECO2_HOLD_MARGIN)] {
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $margin] {
      if {[get_property $path_end slack] < $margin} {
        incr before
      }
    }
  }
}
set rules [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "$level: eco2 $before endpoint checks inside the margins, $rules slew or load limits broken"
if {$before == 0 && $rules == 0} {
  save_stage eco2
  elapsed $start eco2
  exit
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
set_max_fanout $::env(CTS_CLUSTER_SIZE) [current_design]
repair_design
repair_timing -setup -setup_margin $::env(ECO2_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO2_HOLD_MARGIN) -setup_margin $::env(ECO2_SETUP_MARGIN)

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
  error "eco2: $violations placement violations"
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
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$level: eco2 changed [llength $changed] cells and reroutes [dict size $nets] nets"
global_route -end_incremental -congestion_report_file $build/reports/eco2_congestion.rpt

# Route the changed nets in detail, then repair antennas as the route stage does
set route_start [clock seconds]
set route_args [list -output_drc $build/reports/eco2_drc.rpt -output_maze $build/logs/eco2_maze.log \
  -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
fence_routes
detailed_route {*}$route_args
set rounds 0
while {[set antennas [check_antennas]] > 0 && $rounds < 3} {
  puts "$level: $antennas antenna nets after the eco2 routing, repair round [incr rounds]"
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN) -diode_only
  global_connect
  detailed_route {*}$route_args
}
elapsed $route_start "eco2 detailed route"
if {![design_is_routed]} {
  error "eco2: some nets are not routed"
}
set drc [drt::detailed_route_num_drvs]
set to_keep $::env(ROUTE_VIOLATIONS_TO_ECO)
if {$drc > $to_keep} {
  write_db $build/eco2_failed.odb
  error "eco2: $drc router violations left, see $build/reports/eco2_drc.rpt"
} elseif {$drc > 0} {
  puts "$level: WARNING eco2 left $drc router violations, see $build/reports/eco2_drc.rpt"
}
unfence_routes
report_stage eco2
save_stage eco2
elapsed $start eco2
