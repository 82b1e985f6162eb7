# Scan chains

# Find a net's driving instance terminal, or an input port's name
proc net_source {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [list port [$term getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {}
}

# Trace a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set hops 0} {$hops < 32 && $net ne "NULL"} {incr hops} {
    lassign [net_source $net] kind source
    if {$kind eq "port"} {
      return $source
    }
    if {$kind ne "cell"} {
      return ""
    }
    set inst [$source getInst]
    set net NULL
    foreach input [$inst getITerms] {
      if {[[$input getMTerm] getName] in {CLK A} && [$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# Connect a port's net, making the net when the port has none
proc port_net {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $term connect $net
  }
  return $net
}

# Tie every scan flop's enable to scan_en
proc connect_scan_enable {flop_master} {
  set net [port_net scan_en]
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $flop_master} {
      continue
    }
    [$inst findITerm SCE] connect $net
    incr count
  }
  puts "$::level: scan_en drives $count scan flops"
}

# Tell a synchronizer's first stage by its register name
proc first_stage {inst} {
  return [regexp {\.stage1(\[\d+\])?_reg$} [$inst getName]]
}

# Put each synchronizer's second stage right behind its first, so that the
# first stage feeds nothing but the next flop
proc keep_synchronizers {flops} {
  foreach inst $flops {
    if {![first_stage $inst]} {
      continue
    }
    set partner ""
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        set partner [$load getInst]
      }
    }
    set at [lsearch -exact $flops $partner]
    if {$partner eq "" || $at < 0} {
      error "scan: no second stage for [$inst getName] on its clock"
    }
    set flops [lreplace $flops $at $at]
    set flops [linsert $flops [expr {[lsearch -exact $flops $inst] + 1}] $partner]
  }
  return $flops
}

# Order flops along bands that alternate in direction
proc snake_order {flops band} {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return [keep_synchronizers $ordered]
}

# Cut a sequence into chains of nearly equal length, never after a first stage
proc cut_chains {flops count} {
  set chains {}
  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set last [expr {($chain + 1) * [llength $flops] / $count - 1}]
    if {$last > $first && [first_stage [lindex $flops $last]]} {
      incr last
    }
    lappend chains [lrange $flops $first $last]
    set first [expr {$last + 1}]
  }
  return $chains
}

# Net that a chain starts from: the scan_in port of a slice, or at the top
# the last slice's scan_out pin, which the top's segment follows. With the
# top's flops after the slices, every slice pin keeps its RTL connection and
# only the top's scan_out ports change.
proc chain_source {chain} {
  if {$::level eq "tpg_slice"} {
    return [port_net "scan_in\[$chain\]"]
  }
  set net [[[$::block findInst u_slice3] findITerm "scan_out\[$chain\]"] getNet]
  set port [$::block findBTerm "scan_out\[$chain\]"]
  if {$net eq "NULL" || [$port getNet] ne $net} {
    error "scan: u_slice3/scan_out\[$chain\] does not drive the port scan_out\[$chain\]"
  }
  $port disconnect
  $port connect [odb::dbNet_create $::block scan_top_out_$chain]
  return $net
}

# Net that a chain's lockup latch drives: the scan_out port, whose tie from
# the slice's RTL is removed
proc chain_sink {chain} {
  set out [port_net "scan_out\[$chain\]"]
  if {$::level eq "tpg_top"} {
    return $out
  }
  foreach iterm [$out getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    set loads 0
    foreach other [$driver getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      }
    }
    if {[string match sg13g2_tie* [[$driver getMaster] getName]] && $loads == 0} {
      odb::dbInst_destroy $driver
    }
  }
  return $out
}

# Stitch the chains by location and end each on a lockup latch
#
# Chains 0 to 3 share the clk flops, chain 4 takes the clk_ring flops. Each
# chain starts at its source and ends on a latch that is open while its clock
# is low, which drives scan_out[k].
proc stitch_scan_chains {flop_master latch_master tie} {
  set db [ord::get_db]
  set band [expr {10 * [[[lindex [$::block getRows] 0] getSite] getHeight]}]

  # Sort the flops by clock
  set domains {clk {} clk_ring {}}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $flop_master} {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
      error "scan: [$inst getName] is clocked from '$port', neither clk nor clk_ring"
    }
    dict lappend domains $port $inst
  }
  set chains [cut_chains [snake_order [dict get $domains clk] $band] 4]
  lappend chains [snake_order [dict get $domains clk_ring] $band]

  # Link each chain from its input port to its lockup latch
  set latch [$db findMaster $latch_master]
  lassign $tie tie_name tie_port
  set tie_master [$db findMaster $tie_name]
  for {set chain 0} {$chain < 5} {incr chain} {
    set members [lindex $chains $chain]
    if {[llength $members] == 0} {
      error "scan: chain $chain has no flops"
    }
    set previous [chain_source $chain]
    set index 0
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $::block scan_link_${chain}_$index]
      }
      set previous [$output getNet]
      incr index
    }

    # Launch the chain's sink from a latch with its reset tied off
    set out [chain_sink $chain]
    set clock [expr {$chain < 4 ? "clk" : "clk_ring"}]
    set lockup [odb::dbInst_create $::block $latch scan_lockup_$chain]
    set high [odb::dbInst_create $::block $tie_master scan_lockup_tie_$chain]
    set high_net [odb::dbNet_create $::block scan_lockup_high_$chain]
    [$high findITerm $tie_port] connect $high_net
    [$lockup findITerm RESET_B] connect $high_net
    [$lockup findITerm D] connect $previous
    [$lockup findITerm GATE_N] connect [port_net $clock]
    [$lockup findITerm Q] connect $out

    # Start the latch and its tie beside the chain's last flop
    set box [[lindex $members end] getBBox]
    foreach inst [list $lockup $high] {
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
    }
    puts "$::level: scan chain $chain on $clock, [llength $members] flops"
  }
}
