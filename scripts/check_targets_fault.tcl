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
