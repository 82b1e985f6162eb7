# Functional ECO of the closed slice

source flow/common.tcl
source flow/corners.tcl
set start [clock seconds]
set work $build/eco_change
file mkdir $work

# Open the copy of the closed database
read_corners
read_db $build/start.odb
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER)
write_def $work/start.def

# Take out the fill, which the finish stage puts back
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "$level: eco_change removed $fill fill cells"
set closed {}
foreach inst [$block getInsts] {
  dict set closed [$inst getName] [[$inst getMaster] getName]
}

# Track every edit for the global router
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -start_incremental

# Write the database's signal netlist and placement
set handle [open $work/database.txt w]
puts $handle "D [$block getDbUnitsPerMicron]"
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    puts $handle "M [$master getName] [$master getWidth] [$master getHeight]"
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        puts $handle "T [$master getName] [$mterm getName] [$mterm getIoType]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    puts $handle "N [$net getName] [$net getSigType]"
  }
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $handle "I [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]"
  set block_master [[$inst getMaster] isBlock]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      # Give a macro's pins their own places, far from the macro's centre
      if {$block_master} {
        set box [$iterm getBBox]
        puts $handle "P [[$iterm getMTerm] getName] [$net getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]"
      } else {
        puts $handle "P [[$iterm getMTerm] getName] [$net getName]"
      }
    }
  }
}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    set box [$term getBBox]
    puts $handle "B [$term getName] [$net getName] [$term getIoType] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]"
  }
}
close $handle

# Plan the change from the patched netlist
set patched $build/synth.v
exec env TMPDIR=/tmp yosys -q -l $work/yosys.log -p "[join [lmap lib $::env(LIB_SLOW) {list read_liberty -lib $lib}] {; }]; \
  read_verilog $patched; hierarchy -check -top $level; write_json $work/patched.json" >@ stdout
# The clock hook-up of the new registers: nearest, as released in 1.1, or model, which first
# times the closed slice's clock pins in a session of its own (see Late change in the
# integration notes)
set hookup [list --hookup $::env(ECO_CLOCK_HOOKUP)]
if {$::env(ECO_CLOCK_HOOKUP) in {gated model}} {
  exec env ECO_LATENCY_FILE=$work/latency.txt [info nameofexecutable] -no_init -no_splash -exit flow/eco_latency.tcl \
    >@ stdout 2>@ stderr
  lappend hookup --latency $work/latency.txt
}
exec python3 flow/eco_change.py --database $work/database.txt --patched $work/patched.json \
  --registers $::env(ECO_REGISTERS) --liberty [lindex $::env(LIB_SLOW) 0] {*}$hookup \
  --edits $work/edits.txt --top $level >@ stdout 2>@ stderr

# Apply the edits
proc find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    error "eco_change: no [string tolower $kind] $name in the database"
  }
  return $object
}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

set touched {}
set created {}
set removed 0
set handle [open $work/edits.txt]
while {[gets $handle line] >= 0} {
  lassign [split $line " "] operation name first second third
  switch $operation {
    net {
      set net [odb::dbNet_create $block $name]
      $net setSigType $first
      touch $net
    }
    inst {
      set master [$db findMaster $first]
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $second $third
      $inst setPlacementStatus PLACED
      dict set created $name [list $second $third]
    }
    connect {
      set iterm [[find Inst $name] findITerm $first]
      touch [$iterm getNet]
      $iterm disconnect
      set net [find Net $second]
      $iterm connect $net
      touch $net
    }
    remove {
      set inst [find Inst $name]
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    drop {
      odb::dbNet_destroy [find Net $name]
      dict unset touched $name
    }
    default {
      error "eco_change: unknown edit '$line'"
    }
  }
}
close $handle
puts "$level: eco_change created [dict size $created] cells, removed $removed"

# Check that every new cell has all its inputs and every touched net a driver
foreach name [dict keys $created] {
  foreach iterm [[find Inst $name] getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      error "eco_change: pin [[$iterm getMTerm] getName] of $name is not connected"
    }
  }
}
dict for {name flag} $touched {
  set net [find Net $name]
  set drivers 0
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "eco_change: net $name has $drivers drivers after the change"
  }
}

# Legalize the new cells, every cell of the closed database held where it is
proc legalize {} {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::closed $name] &&
        [dict get $::closed $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set violations [check_placement -verbose]
  if {$violations > 0} {
    error "eco_change: $violations placement violations"
  }
  global_connect
}
legalize

# Report how far legalization moved the new cells
set farthest 0.0
set total 0.0
dict for {name point} $created {
  lassign [[find Inst $name] getLocation] x y
  set distance [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / double([$block getDbUnitsPerMicron])}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name $name
  }
  set total [expr {$total + $distance}]
}
if {[dict size $created] > 0} {
  puts [format "%s: eco_change legalization moved the new cells %.1f um on average, %.1f um at most (%s)" $level \
    [expr {$total / [dict size $created]}] $farthest $farthest_name]
}

# Remove the wires of every net whose pins changed, then route them globally
dict for {name flag} $touched {
  set wire [[find Net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$level: eco_change reroutes [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $build/reports/eco_change_congestion.rpt

# Repair the new logic on the global routes, which go round the SRAMs, so that long new
# nets are buffered before they are routed. Every untouched net, and every cell that no
# touched net reaches, is held, since the global routes of untouched nets are read back
# from the database and may not reach all their pins (RSZ-0074). Pin swaps and clones
# are left out, because they would rewire held nets, which stops the resizer (ODB-0372).
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE)
set was {}
foreach inst [$block getInsts] {
  dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  set reached [expr {![dict exists $closed [$inst getName]]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
      set reached 1
    }
  }
  $inst setDoNotTouch [expr {!$reached}]
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {![$net isSpecial] && ![dict exists $touched [$net getName]]}]
}
estimate_parasitics -global_routing
report_corners eco_change_global
global_route -start_incremental
set_max_fanout $::env(CTS_CLUSTER_SIZE) [current_design]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
legalize

# Remove the wires of every net that a new, resized or moved cell touches
set repaired 0
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $was $name] && [dict get $was $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr repaired
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set rewired [$net getName] 1
    }
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_change_repair_congestion.rpt
estimate_parasitics -global_routing
report_corners eco_change_repair
puts "$level: eco_change repair added or changed $repaired cells and reroutes [dict size $rewired] more nets"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 > $build/reports/eco_change_paths.rpt

# Report the new registers' clock latency on the global routes, against one register of each closed leaf
source flow/clock_latency.tcl
set registers {}
foreach name [dict keys $created] {
  if {[regexp {^sg13g2_s?df} [[[find Inst $name] getMaster] getName]]} {
    lappend registers $name
  }
}
set ranges {}
foreach corner {slow fast} {
  dict set ranges $corner [session_ranges $corner $created]
}
report_new_clocks $registers $ranges eco_change $build/reports/eco_change_clock.rpt

# Route in detail, then repair antennas as the route stage does
set step [clock seconds]
file delete -force $build/reports/route_drc.rpt
set route_args [list -output_drc $build/reports/route_drc.rpt -output_maze $build/logs/eco_change_maze.log \
  -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
# Fenced only for the detailed router: in the global router the fences took
# capacity from the edge's gcells, and closed nets there were rerouted
fence_routes
detailed_route {*}$route_args
set rounds 0
while {[set antennas [check_antennas]] > 0 && $rounds < 3} {
  puts "$level: eco_change $antennas antenna nets after routing, repair round [incr rounds]"
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN) -diode_only
  global_connect
  detailed_route {*}$route_args
}
elapsed $step "eco_change detailed route"
if {![design_is_routed]} {
  error "eco_change: some nets are not routed"
}

# Leave the router's last violations to the timing ECO, which reroutes their nets
set drc [drt::detailed_route_num_drvs]
set handle [open $build/reports/eco_change.rpt w]
foreach {key value} [list fill_removed $fill cells_created [dict size $created] cells_removed $removed \
    cells_repaired $repaired nets_rerouted [expr {[dict size $touched] + [dict size $rewired]}] \
    router_violations $drc antenna_nets $antennas] {
  puts "$level: eco_change $key $value"
  puts $handle "$key $value"
}
close $handle
unfence_routes
save_stage route
elapsed $start eco_change
