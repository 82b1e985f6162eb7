# Faulty copy for the target check

source flow/common.tcl
read_physical
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# For the outline check, remove every third standard cell, so that the
# outline is far too large for what is left
if {[info exists ::env(FAULT_KIND)] && $::env(FAULT_KIND) eq "outline"} {
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [incr count] % 3 == 0} {
      odb::dbInst_destroy $inst
    }
  }
  puts "check_targets_fault: removed every third standard cell"
  write_db $::env(FAULT_ODB)
  exit
}

# Find the scan flop that a net feeds, through the buffers that placement
# put on the flops' outputs
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# For the scan order, move the top's first flop of chain 4 ahead of u_slice0
if {[info exists ::env(FAULT_KIND)] && $::env(FAULT_KIND) eq "scan_order"} {
  set slice_pin [[$block findInst u_slice0] findITerm "scan_in\[4\]"]
  set head [$slice_pin getNet]
  set tail [[[$block findInst u_slice3] findITerm "scan_out\[4\]"] getNet]
  set first [scan_load $tail]
  set second ""
  if {$first ne ""} {
    set second [scan_load [[$first findITerm Q] getNet]]
  }
  if {$first eq "" || $second eq ""} {
    error "check_targets_fault: no top flops behind u_slice3/scan_out\[4\]"
  }
  [$second findITerm SCD] disconnect
  [$second findITerm SCD] connect $tail
  [$first findITerm SCD] disconnect
  [$first findITerm SCD] connect $head
  $slice_pin disconnect
  $slice_pin connect [[$first findITerm Q] getNet]
  puts "check_targets_fault: [$first getName] moved ahead of u_slice0 on chain 4"
  write_db $::env(FAULT_ODB)
  exit
}

# Turn one macro so that its pins face away from the logic
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ne "R0"} {
    puts "check_targets_fault: turning [$inst getName] to R0"
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
write_db $::env(FAULT_ODB)
