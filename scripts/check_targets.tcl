# Floorplan and scan targets

source flow/common.tcl
source flow/scan.tcl
set failures 0
set checked 0

# Record one check
proc judge {ok message} {
  incr ::checked
  if {$ok} {
    puts "check_targets: pass $message"
  } else {
    incr ::failures
    puts "check_targets: FAIL $message"
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

read_physical
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_targets: $level from $::env(CHECK_ODB)"

# Routing layers of the flow
set top_layer [dict get {tpg_slice Metal5 tpg_top TopMetal1} $level]
judge [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "signal routing ends on $::env(MAX_ROUTING_LAYER), target $top_layer"

# Supply straps on the layers of the plan
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set strap_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set strap_layers [lsort [dict keys $strap_layers]]
if {$level eq "tpg_slice"} {
  set wanted {Metal1 Metal5 TopMetal1}
  set banned {TopMetal2}
} else {
  set wanted {TopMetal2}
  set banned {}
}
foreach layer $wanted {
  judge [expr {[lsearch -exact $strap_layers $layer] >= 0}] "supply straps on $layer (found: $strap_layers)"
}
foreach layer $banned {
  judge [expr {[lsearch -exact $strap_layers $layer] < 0}] "no supply straps on $layer"
}

# Every flop a scan flop
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(SCAN_FLOP_CELL)} {
    lappend flops $inst
  } elseif {$master eq $::env(FLOP_CELL)} {
    incr plain
  }
}
judge [expr {$plain == 0}] "every flop is $::env(SCAN_FLOP_CELL) ($plain plain flops, [llength $flops] scan flops)"

# Trace a net back through buffers to the port that drives it
proc driving_port {net} {
  for {set hops 0} {$hops < 16 && $net ne "NULL"} {incr hops} {
    lassign [net_source $net] kind source
    if {$kind eq "port"} {
      return $source
    }
    if {$kind ne "cell" || ![string match "sg13g2_buf_*" [[[$source getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return ""
}

# Every scan enable on scan_en, so that no flop captures its scan input in function
set sources {}
set wrong_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $::env(SCAN_FLOP_CELL) sg13g2_slgcp_1]} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    incr wrong_enable
    continue
  }
  set name [$net getName]
  if {![dict exists $sources $name]} {
    dict set sources $name [driving_port $net]
  }
  if {[dict get $sources $name] ne "scan_en"} {
    incr wrong_enable
  }
}
judge [expr {$wrong_enable == 0}] "every scan flop and clock gate takes SCE from scan_en ($wrong_enable do not)"

# Find the next scan stage on a net, through buffers and lockup latches
proc scan_load {net index depth} {
  foreach term [$net getBTerms] {
    if {[$term getName] eq "scan_out\[$index\]"} {
      return [list port $term]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] getName] eq $::env(SCAN_FLOP_CELL) && $pin eq "SCD"} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$index\]"} {
      return [list block $inst]
    }
  }
  if {$depth >= 6} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    set output ""
    if {[string match "sg13g2_buf_*" $master] && $pin eq "A"} {
      set output X
    } elseif {$master eq $::env(LOCKUP_CELL) && $pin eq "D"} {
      set output Q
    }
    if {$output ne ""} {
      set found [scan_load [[$inst findITerm $output] getNet] $index [expr {$depth + 1}]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

# Follow a scan chain from its input port to its output port
proc trace_chain {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set stages {}
  set clocks {}
  while {[llength $stages] < 100000} {
    lassign [scan_load $net $index 0] kind object
    switch $kind {
      port {
        return [list $stages $clocks [$object getName]]
      }
      flop {
        lappend stages $object
        dict set clocks [clock_port [$object findITerm CLK]] 1
        set net [[$object findITerm Q] getNet]
      }
      block {
        lappend stages $object
        set net [[$object findITerm "scan_out\[$index\]"] getNet]
      }
      default {
        return [list $stages $clocks "a dead end after [llength $stages] stages at net [$net getName]"]
      }
    }
  }
  return [list $stages $clocks "a loop"]
}

# Four chains on clk and one on clk_ring
set on_chains 0
for {set index 0} {$index < 5} {incr index} {
  lassign [trace_chain $index] chain clocks end
  set clocks [lsort [dict keys $clocks]]
  set wanted_clock [expr {$index < 4 ? "clk" : "clk_ring"}]
  judge [expr {$end eq "scan_out\[$index\]"}] "chain $index runs from scan_in\[$index\] to $end"
  judge [expr {$clocks eq $wanted_clock}] "chain $index flops clocked by {$clocks}, target $wanted_clock"
  set own 0
  set blocks {}
  set own_before_blocks 0
  foreach inst $chain {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getName]
      set own_before_blocks $own
    } else {
      incr own
    }
  }
  incr on_chains $own
  puts "check_targets: chain $index holds $own flops and blocks {$blocks}, $own_before_blocks flops ahead of the last block"
  if {$level eq "tpg_top"} {
    judge [expr {$blocks eq {u_slice0 u_slice1 u_slice2 u_slice3} && $own_before_blocks == 0}] \
      "chain $index passes slices 0 to 3, then the top's flops"
  }
}
judge [expr {$on_chains == [llength $flops]}] "every scan flop is on a chain ($on_chains of [llength $flops])"

# Pin sides
set die_width [um [$die dx]]
set die_height [um [$die dy]]
proc pin_side {term} {
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  if {$y >= [um [$::die yMax]] - 1.0} {
    return [list north $x]
  }
  if {$y <= [um [$::die yMin]] + 1.0} {
    return [list south $x]
  }
  if {$x <= [um [$::die xMin]] + 1.0} {
    return [list west $y]
  }
  return [list east $y]
}
set wrong {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  lassign [pin_side $term] side along
  if {$level eq "tpg_slice"} {
    set wanted north
    if {[regexp {^(code_|cfg_|grp_|det_req_|det_ret_)} $name] && $along < $die_width / 2} {
      lappend wrong "$name west of the centre"
    }
  } elseif {[regexp {^(code_|frame_|clk$|rst_n$)} $name]} {
    set wanted south
  } else {
    set wanted west
  }
  if {$side ne $wanted} {
    lappend wrong "$name on $side, target $wanted"
  }
}
judge [expr {[llength $wrong] == 0}] "pins on their edges ([llength $wrong] wrong: [lrange $wrong 0 5])"

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

if {$level eq "tpg_slice"} {
  # Size and utilization of the outline
  set core_width [um [$core dx]]
  set core_height [um [$core dy]]
  set aspect [expr {$core_width / $core_height}]
  judge [expr {$aspect >= 1.8 && $aspect <= 2.2}] [format "core %.2f x %.2f um, aspect %.2f, target near 2:1" $core_width $core_height $aspect]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
  # 47 to 55% on the placed database, before the clock tree and the repairs;
  # CHECK_UTILIZATION narrows the band for the routed one
  lassign [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : {47.0 55.0}}] low high
  judge [expr {$utilization >= $low && $utilization <= $high}] [format "utilization %.1f%%, target 52%% (%.1f to %.1f at this stage)" $utilization $low $high]

  # SRAMs stacked at the south-west, pins north, channels apart
  judge [expr {[llength $macros] == 4}] "four SRAMs ([llength $macros])"
  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    judge [expr {[$inst getOrient] eq "MX"}] "[$inst getName] orientation [$inst getOrient], target MX (pins north)"
    judge [expr {[um [expr {[$box xMin] - [$core xMin]}]] < 10.0}] "[$inst getName] on the west edge of the core"
    lappend boxes [list [$box yMin] [$box yMax]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  judge [expr {[um [expr {[lindex $boxes 0 0] - [$core yMin]}]] < 10.0}] "SRAM stack starts at the south edge of the core"
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set channel [um [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]}]]
    judge [expr {$channel >= 40.0}] [format "channel %d between SRAMs %.2f um, at least 40" $index $channel]
  }
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  judge [expr {$soft >= 3}] "soft placement blockages over the SRAM channels ($soft)"
} else {
  # Slices in their orientations around the strip and spine
  set wanted {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}
  set found {}
  foreach inst $macros {
    lappend found [$inst getName] [$inst getOrient]
  }
  judge [expr {$found eq $wanted}] "slice orientations {$found}, target {$wanted}"
  if {[llength $macros] == 4} {
    lassign $macros south_west south_east north_west north_east
    set gap [um [expr {[[$north_east getBBox] xMin] - [[$north_west getBBox] xMax]}]]
    judge [expr {$gap <= 50.0}] [format "channel between the north slices %.2f um, at most 50" $gap]
    set south [[$south_west getBBox] yMax]
    set north [[$north_west getBBox] yMin]
    judge [expr {$north > $south}] [format "strip of top logic %.2f um high between the rows" [um [expr {$north - $south}]]]
  }
}

puts "check_targets: $failures failed of $checked"
if {$failures} {
  exit 1
}
