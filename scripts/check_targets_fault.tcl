# Faulty copy for the target check

source flow/common.tcl
read_physical
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Turn one macro so that its pins face away from the logic
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts "check_targets_fault: turning [$inst getName] to R0"
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
write_db $::env(FAULT_ODB)
