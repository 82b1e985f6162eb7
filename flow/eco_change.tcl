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
# The clock hook-up of the new registers (ECO_CLOCK_HOOKUP): nearest, gated, tuned or model; all
# but nearest first time the closed slice's clock pins in a session of its own, and the tuned
# hook-up and the tuning step (ECO_CLOCK_TUNE) list the trees to tune (see Late change in the
# integration notes)
set hookup [list --hookup $::env(ECO_CLOCK_HOOKUP)]
if {$::env(ECO_CLOCK_HOOKUP) in {gated tuned model}} {
  exec env ECO_LATENCY_FILE=$work/latency.txt [info nameofexecutable] -no_init -no_splash -exit flow/eco_latency.tcl \
    >@ stdout 2>@ stderr
  lappend hookup --latency $work/latency.txt
}
if {$::env(ECO_CLOCK_TUNE) || $::env(ECO_CLOCK_HOOKUP) eq "tuned"} {
  lappend hookup --tune $work/tune.txt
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

# With the tuned hook-up, each copied leaf of a small tree from a port moves to the mean of
# its registers as legalized, since legalization spreads a crowded group of new registers
# far from the places that the hook-up planned (up to 140 um for the ring's count
# synchronizer in a trial, whose leaf then drove 0.128 pF), and the copies are legalized again
proc tune_buffers {} {
  set names {}
  if {[file exists $::work/tune.txt]} {
    set handle [open $::work/tune.txt]
    while {[gets $handle line] >= 0} {
      if {[lindex $line 0] eq "B"} {
        lappend names [lindex [split $line " "] 1]
      }
    }
    close $handle
  }
  return $names
}
if {$::env(ECO_CLOCK_HOOKUP) eq "tuned"} {
  set centred 0
  foreach name [tune_buffers] {
    set inst [find Inst $name]
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![regexp {^sg13g2_s?df} [[$load getMaster] getName]]} {
        set count -1
        break
      }
      set box [$load getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {$count > 0} {
      set master [$inst getMaster]
      $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr centred
    }
  }
  if {$centred > 0} {
    puts "$level: eco_change moves $centred copied leaves of small trees from a port to the mean of their registers"
    legalize
  }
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
proc route_in_detail {what} {
  set step [clock seconds]
  file delete -force $::build/reports/route_drc.rpt
  set route_args [list -output_drc $::build/reports/route_drc.rpt -output_maze $::build/logs/eco_change_maze.log \
    -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
  # Fenced only for the detailed router: in the global router the fences took
  # capacity from the edge's gcells, and closed nets there were rerouted
  fence_routes
  detailed_route {*}$route_args
  set rounds 0
  while {[set antennas [check_antennas]] > 0 && $rounds < 3} {
    puts "$::level: eco_change $antennas antenna nets after routing, repair round [incr rounds]"
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN) -diode_only
    global_connect
    detailed_route {*}$route_args
  }
  unfence_routes
  elapsed $step "eco_change $what"
  if {![design_is_routed]} {
    error "eco_change: some nets are not routed"
  }
  return $antennas
}
set antennas [route_in_detail "detailed route"]

# Clock tuning (ECO_CLOCK_TUNE): the copied buffers of the ring's clock are sized against
# their registers' latency, timed on this routed database at each corner as the timing models
# are (flow/eco_tune.tcl, one session a corner), so that the new registers lie inside the
# closed slice's range at every corner. Each round times every single swap, searches every
# set of masters by the sum of their changes, times the best sets together, takes the best
# timed set, and routes its buffers' nets again (flow/eco_tune.py).
proc tune_sessions {name singles trials} {
  set threads [expr {max(1, $::env(THREADS) / 3)}]
  set script {}
  foreach corner {slow typ fast} {
    append script "env CORNER=$corner THREADS=$threads ECO_TUNE_DB=$::work/tune.odb \
      ECO_TUNE_OUTPUT=$::work/tune_${name}_$corner.txt ECO_TUNE_REGISTERS=$::work/tune_registers.txt \
      ECO_TUNE_BUFFERS=$::work/tune_buffers.txt ECO_TUNE_MASTERS='$singles' ECO_TUNE_TRIALS='$trials' \
      [info nameofexecutable] -no_init -no_splash -exit flow/eco_tune.tcl > $::build/logs/eco_tune_${name}_$corner.log 2>&1 &
      pid_$corner=\$!\n"
  }
  append script "status=0; for p in \$pid_slow \$pid_typ \$pid_fast; do wait \$p || status=1; done; exit \$status\n"
  if {[catch {exec sh -c $script} message]} {
    error "eco_tune: a timing session failed ($message); see $::build/logs/eco_tune_${name}_*.log"
  }
  return [lmap corner {slow typ fast} {file join $::work tune_${name}_$corner.txt}]
}

proc tune_masters {buffers} {
  set handle [open $::work/tune_masters.txt w]
  foreach name $buffers {
    puts $handle "$name [[[find Inst $name] getMaster] getName]"
  }
  close $handle
}

if {$::env(ECO_CLOCK_TUNE)} {
  set buffers [tune_buffers]
  set registers {}
  set handle [open $work/tune.txt]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] in {N C}} {
      lappend registers [lindex [split $line " "] 1]
    }
  }
  close $handle
  foreach {file names} [list tune_buffers.txt $buffers tune_registers.txt $registers] {
    set handle [open $work/$file w]
    puts $handle [join $names "\n"]
    close $handle
  }
  set tune_python [list python3 flow/eco_tune.py --list $work/tune.txt --masters $work/tune_masters.txt \
    --candidates $::env(ECO_TUNE_MASTERS)]
  set tuned_rounds 0
  for {set round 1} {$round <= $::env(ECO_TUNE_ROUNDS)} {incr round} {
    write_db $work/tune.odb
    tune_masters $buffers
    set tables [tune_sessions single $::env(ECO_TUNE_MASTERS) ""]
    exec {*}$tune_python choose --tables {*}$tables --output $work/tune_trials.txt >@ stdout 2>@ stderr
    set tables [tune_sessions joint "" $work/tune_trials.txt]
    exec {*}$tune_python pick --tables {*}$tables --output $work/tune_choice.txt >@ stdout 2>@ stderr
    set choice {}
    set handle [open $work/tune_choice.txt]
    while {[gets $handle line] >= 0} {
      if {[llength $line] == 2} {
        lappend choice [lindex [split $line " "] 0] [lindex [split $line " "] 1]
      }
    }
    close $handle
    if {[llength $choice] == 0} {
      puts "$level: eco_tune round $round keeps the masters as routed"
      break
    }

    # Swap the masters, legalize the swapped buffers alone, and route their nets again
    incr tuned_rounds
    global_route -start_incremental
    set moved {}
    foreach inst [$block getInsts] {
      dict set moved [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
    }
    foreach {name master} $choice {
      set inst [find Inst $name]
      puts "$level: eco_tune round $round sizes $name from [[$inst getMaster] getName] to $master"
      $inst swapMaster [$db findMaster $master]
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $choice [$inst getName]] == 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    if {[set violations [check_placement -verbose]] > 0} {
      error "eco_tune: $violations placement violations"
    }
    global_connect
    set rewired {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $choice $name] && [lindex [dict get $moved $name] 1] eq [$inst getLocation]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          dict set rewired [$net getName] 1
        }
      }
    }
    # No congestion report file here: in a trial that gave one, the file was not written, and one
    # of this step's timing tables was found overwritten by a congestion report at that time
    global_route -end_incremental
    puts "$level: eco_tune round $round reroutes [dict size $rewired] nets"
    set antennas [route_in_detail "tuning round $round route"]
  }

  # Time the registers once more as routed, and print each new register's latency
  if {$tuned_rounds > 0} {
    write_db $work/tune.odb
    tune_masters $buffers
    set tables [tune_sessions final "" ""]
    exec {*}$tune_python pick --tables {*}$tables --output $work/tune_final.txt >@ stdout 2>@ stderr
  }
  file delete $work/tune.odb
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
save_stage route
elapsed $start eco_change
